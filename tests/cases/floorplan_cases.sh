#!/bin/sh
# Floorplan check against generated bad inputs

# Take a good placed design (.odb, or .def with CASE_LEFS naming the views) and the flow configuration
good=$1
if [ ! -f "$good" ]; then
  echo "No placed design: $good"
  exit 2
fi
config=${2:-flow/config.mk}
out=${CASE_OUT:-build/floorplan_cases}
mkdir -p "$out"
status=0

# Make one bad copy and expect the check to fail it on one item
# A case that writes a .lef is an abstract, checked beside the good design
run_case() {
  name=$1
  expected=$2
  kind=$3
  echo "Case $name: expecting FAIL on $expected"
  if ! CASE_INPUT="$good" CASE_OUTPUT="$out/$name.$kind" CASE_LEFS="$CASE_LEFS" \
      openroad -exit -no_init -threads 4 "tests/cases/$name.tcl" > "$out/$name.make.log" 2>&1; then
    echo "  could not make the case, see $out/$name.make.log"
    status=1
    return
  fi
  if [ "$kind" = lef ]; then
    design=$good
    abstract=$out/$name.lef
  else
    design=$out/$name.def
    abstract=none
  fi
  CHECK_DESIGN="$design" CHECK_CONFIG="$config" CHECK_ABSTRACT="$abstract" \
    openroad -exit -no_init -threads 4 checks/floorplan_check.tcl > "$out/$name.log" 2>&1
  result=$?
  grep "FAIL" "$out/$name.log" | sed 's/^/  /'
  if [ "$result" -eq 1 ] && grep -q "FAIL  $expected" "$out/$name.log"; then
    echo "  check exited $result as expected"
  else
    echo "  check exited $result without failing $expected"
    status=1
  fi
}

run_case flipped_macro "orientation map_a_bank2" def
run_case clock_beside_reserved_track "metal5_clearance" def
run_case stock_abstract "abstract_tracks" lef
run_case unshared_ties "tie_sharing" def
run_case tall_die "die_aspect" def
exit $status
