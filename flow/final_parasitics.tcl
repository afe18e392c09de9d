set corner $::env(CORNERS)
set mode $::env(TIMING_MODE)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set stem $::env(TIMING_STEM)
read_def $::env(RESULTS_DIR)/$stem.def
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $::env(CLOCK_REPAIR_SDC)
} else {
  read_sdc $::env(SHIFT_REPAIR_SDC)
}
set_propagated_clock [all_clocks]

# parasitics of this corner
# the rules hold one model, so both corners are extracted alike and differ by their libraries alone
set spef $::env(RESULTS_DIR)/${stem}_$corner.spef
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef $spef

# timing
puts "mode $mode, corner $corner"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_clock_latency -digits 3
set report $::env(REPORTS_DIR)/${stem}_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -format end > $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -digits 3 >> $report
report_checks -path_delay min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
