set project [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(CLEAR_CORNER)

# one corner in this session
source [file dirname [info script]]/kit_views.tcl
read_kit_views both $corner
read_def $::env(LAYOUT_DEF)
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)
puts "clear path: corner $corner, parasitics [file tail $::env(LAYOUT_SPEF)]"

# The timer leaves the clear and preset arcs out by default, so the core reset reaches the output port
# only with them turned on.
set sta_preset_clear_arcs_enabled 1

# launch register and reset net
set launch [get_cells -quiet {u_core.u_regs.ctrl_core_reset*}]
if {[llength $launch] != 1} {
  puts "clear path: FAIL, [llength $launch] cells named u_core.u_regs.ctrl_core_reset*, expected one register"
  exit 1
}
set launch_clock [get_pins -of_objects $launch -filter "is_register_clock == 1"]
set reset_pin [get_pins -quiet u_core.u_core_reset_sync.u_test_bypass.u_cell/X]
if {[llength $launch_clock] != 1 || [llength $reset_pin] != 1} {
  puts "clear path: FAIL, no clock pin on [get_full_name $launch] or no core reset output"
  exit 1
}

# every port pin of the boundary registers, at setup and hold
set failures 0
set ports [get_ports {out_data* out_valid out_frame}]
if {[llength $ports] != 10} {
  puts "clear path: FAIL, [llength $ports] port pins, expected 10"
  incr failures
}
set worst {}
foreach port $ports {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -from $launch_clock -through $reset_pin -to $port]
    if {[llength $paths] == 0} {
      puts "clear path: FAIL, no $delay path to [get_full_name $port]"
      incr failures
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![string is double -strict $slack]} {
      puts "clear path: FAIL, $delay slack to [get_full_name $port] reads '$slack'"
      incr failures
      continue
    }
    puts [format "clear path: %-12s %s slack %8.3f ns" [get_full_name $port] $delay $slack]
    if {$slack < 0} {
      incr failures
    }
    if {![dict exists $worst $delay] || $slack < [lindex [dict get $worst $delay] 0]} {
      dict set worst $delay [list $slack $port]
    }
  }
}

# worst paths in full
# The constraints pair the launch with the next rising edge of out_clk two core periods later for setup, and
# with the same edge for hold, so the edges that each report names are held to those relations.
set period [get_property [get_clocks clk_core] period]
foreach delay {max min} relation [list [expr {2 * $period}] 0.0] {
  if {![dict exists $worst $delay]} {
    continue
  }
  lassign [dict get $worst $delay] slack port
  puts [format "clear path: worst %s slack %.3f ns at %s" $delay $slack [get_full_name $port]]
  close [file tempfile report_file]
  report_checks -path_delay $delay -from $launch_clock -through $reset_pin -to $port -format full_clock_expanded \
    -digits 3 > $report_file
  set stream [open $report_file]
  set report [read $stream]
  close $stream
  file delete $report_file
  puts $report
  if {![regexp {\n\s*\S+\s+(\S+)\s+clock clk_core \(rise edge\)} $report -> launch_edge]
      || ![regexp {\n\s*\S+\s+(\S+)\s+clock clk_out \(rise edge\)} $report -> capture_edge]} {
    puts "clear path: FAIL, no clk_core launch edge or clk_out capture edge in the $delay report"
    incr failures
    continue
  }
  set edges [expr {$capture_edge - $launch_edge}]
  puts [format "clear path: %s launch at %.3f ns, capture at %.3f ns, %.3f ns apart" $delay $launch_edge \
    $capture_edge $edges]
  if {abs($edges - $relation) > 0.001} {
    puts [format "clear path: FAIL, %s edges %.3f ns apart, expected %.3f" $delay $edges $relation]
    incr failures
  }
}

if {$failures > 0} {
  puts "clear path: FAIL at the $corner corner, $failures misses"
  exit 1
}
puts "clear path: PASS at the $corner corner"
exit 0
