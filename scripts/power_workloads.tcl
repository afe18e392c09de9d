set project [file dirname [file dirname [file normalize [info script]]]]
set workload $::env(POWER_WORKLOAD)

# typical corner
source [file dirname [info script]]/kit_views.tcl
read_kit_views both typ

# layout and constraints
read_def $::env(LAYOUT_DEF)
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]

# parasitics
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
  set parasitics "extracted, [file tail $::env(LAYOUT_SPEF)]"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, no SPEF given"
}

# activity
source [file dirname [info script]]/activity_reader.tcl
set scope som_tb/dut
if {[catch {read_activity $::env(POWER_ACTIVITY) $scope} activity]} {
  puts "power: FAIL $activity"
  exit 1
}
set nets_read [dict get $activity nets_read]
set pins_annotated [dict size [dict get $activity annotated]]
set pin_count [llength [get_pins -hierarchical *]]
set coverage [expr {100.0 * $pins_annotated / $pin_count}]

# power by group
set report_dir [file dirname $::env(POWER_RESULT)]
report_power -digits 5 > $report_dir/power_$workload.rpt
report_power -digits 5 -format json > $report_dir/power_$workload.json
package require json
set stream [open $report_dir/power_$workload.json]
set groups [json::json2dict [read $stream]]
close $stream
set total [expr {[dict get $groups Total total] * 1e3}]
set macro [expr {[dict get $groups Macro total] * 1e3}]
set pad [expr {[dict get $groups Pad total] * 1e3}]
set cells [expr {$total - $macro - $pad}]

set stream [open $::env(POWER_RESULT) w]
puts $stream "workload $workload"
puts $stream "layout [file tail $::env(LAYOUT_DEF)]"
puts $stream "parasitics $parasitics"
puts $stream [format "window_ns %.1f" [dict get $activity window_ns]]
puts $stream "nets $nets_read of $nets_read"
puts $stream [format "annotated_pct %.1f" $coverage]
puts $stream [format "total_mw %.4f" $total]
puts $stream [format "macro_mw %.4f" $macro]
puts $stream [format "pad_mw %.4f" $pad]
puts $stream [format "cells_mw %.4f" $cells]
close $stream
puts [format "power: %s standard cells %.3f mW (total %.3f, macros %.3f, pads %.3f),\
  %d of %d nets matched, %.1f%% of pins annotated" $workload $cells $total $macro $pad \
  $nets_read $nets_read $coverage]
