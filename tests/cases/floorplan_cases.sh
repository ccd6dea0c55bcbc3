#!/bin/sh
# Floorplan check against generated bad inputs and a good one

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

# Make one good copy and expect the check to pass it with the given line
# CASE_FEEDS names the grid's feed points, without which the feed point item fails.
run_pass_case() {
  name=$1
  expected=$2
  echo "Case $name: expecting PASS with '$expected'"
  if ! CASE_INPUT="$good" CASE_OUTPUT="$out/$name.def" CASE_LEFS="$CASE_LEFS" \
      openroad -exit -no_init -threads 4 "tests/cases/$name.tcl" > "$out/$name.make.log" 2>&1; then
    echo "  could not make the case, see $out/$name.make.log"
    status=1
    return
  fi
  env CHECK_DESIGN="$out/$name.def" CHECK_CONFIG="$config" CHECK_ABSTRACT=none ${CASE_FEEDS:+CHECK_FEEDS=$CASE_FEEDS} \
    openroad -exit -no_init -threads 4 checks/floorplan_check.tcl > "$out/$name.log" 2>&1
  result=$?
  grep "FAIL\|spare flops" "$out/$name.log" | sed 's/^/  /'
  if [ "$result" -eq 0 ] && grep -qF "$expected" "$out/$name.log"; then
    echo "  check exited $result as expected"
  else
    echo "  check exited $result without '$expected'"
    status=1
  fi
}

run_case flipped_macro "orientation map_a_bank2" def
run_case clock_beside_reserved_track "metal5_clearance" def
run_case stock_abstract "abstract_tracks" lef
run_case unshared_ties "tie_sharing" def
run_case tall_die "die_aspect" def
run_case loose_scan_flop "scan_chains" def
run_pass_case spare_scan_flop "1 spare flops skipped"
exit $status
