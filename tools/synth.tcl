# Synthesis script

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir [file dirname $netlist] $reports

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, standard cells first since they give the units
foreach liberty $::env(SYNTH_LIBERTY) {
    read_liberty $liberty
}

# Read the technology and cell views, so that wires come from the process and no wire-load model is used
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEF) {
    read_lef $lef
}

# Keep scan flops, clock gates and hold, fill and probe cells out of mapping
# Flops become scan flops after the floorplan, and only the clock gates that the RTL instantiates are wanted.
set_dont_use $::env(SYNTH_DONT_USE)

# Read the RTL, with the grade's defines
foreach define $::env(SYNTH_DEFINES) {
    read_rtl -define $define
}
read_rtl -top $top {*}$::env(SYNTH_SOURCES)

# Keep every register of the RTL, in its own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the instantiated clock gates as they are
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "Keeping [llength $clock_gates] clock gates"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Synthesize, with the inner stages kept for the equivalence check
synthesize -stages $::env(SYNTH_STAGES)

# Write the netlist and reports
write_netlist $netlist
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 10 > $reports/paths.txt
report_check_types > $reports/design_rules.txt
report_self_check > $reports/self_check.txt
