# LIBRARIES
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
set_thread_count $thread_count
read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}]
foreach module $blackboxes {
    read_rtl -blackbox $module
}
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
set_reset_inputs $::env(SYNTH_RESETS)

# REGISTERS
# Registers keep their RTL names and polarity, equal and constant ones included, so that the equivalence and RTL
# checks pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -effort $::env(SYNTH_EFFORT)

# REPORTS
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_checks.txt
report_results

# NETLIST
write_netlist $::env(SYNTH_NETLIST)
