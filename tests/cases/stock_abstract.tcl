# Bad abstract: every layer blocked whole

# Write the flow's stock abstract of a placed design, which covers all of
# Metal5 and so closes the reserved tracks. The floorplan check must fail it
# on the abstract's tracks. Generated, not committed.
if { [file extension $::env(CASE_INPUT)] == ".odb" } {
  read_db $::env(CASE_INPUT)
} else {
  foreach lef $::env(CASE_LEFS) {
    read_lef $lef
  }
  read_def $::env(CASE_INPUT)
}
write_abstract_lef -bloat_occupied_layers $::env(CASE_OUTPUT)
