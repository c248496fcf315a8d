# SETTINGS FROM THE MAKE INCLUDE
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set report_dir $::env(SYNTH_REPORTS)
file mkdir $out_dir $report_dir

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first library sets the units, so the standard cells come ahead of the macros.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use -quiet $::env(SYNTH_DONT_USE)

# DESIGN RULES AND REGISTERS
# Registers keep their names and stay even where equal or constant, so that
# the sign-off check can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
set rtl_options [list -top $top]
foreach include $::env(SYNTH_INCLUDE) {
  lappend rtl_options -include $include
}
foreach parameter $::env(SYNTH_PARAMS) {
  lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# CONSTRAINTS
set sdc_options {}
foreach folder $::env(SYNTH_SDC_DIRS) {
  lappend sdc_options -read_dir $folder
}
read_sdc {*}$sdc_options $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/synth.v
write_register_record -flat $report_dir/synth_registers.tsv
report_results > $report_dir/synth_results.rpt
report_cell_usage -flat > $report_dir/synth_cells.rpt
report_estimate -path_count 4 > $report_dir/synth_estimate.rpt
report_checks -path_count 20 > $report_dir/synth_paths.rpt
