set project [file dirname [file dirname [file normalize [info script]]]]

# slow corner
source [file dirname [info script]]/kit_views.tcl
read_kit_views both slow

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

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# clock sinks
# Clock gates are left out because the tree continues behind them. Both clock pins of every SRAM are added
# by name, because the timing graph does not mark A_BIST_CLK as a register clock.
set sinks {}
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match sg13g2_*lgcp* $cell]} {
    continue
  }
  if {"clk_core" in [clock_names $pin] && ![string match RM_IHPSG13_* $cell]} {
    lappend sinks $pin
  }
}
set register_count [llength $sinks]
set macro_count 0
foreach inst [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  incr macro_count
  foreach port {A_CLK A_BIST_CLK} {
    set pin [get_pins -of_objects $inst -filter "name == $port"]
    if {[llength $pin] != 1} {
      puts "clock insertion: FAIL [get_full_name $inst] has no pin $port"
      exit 1
    }
    lappend sinks $pin
  }
}
if {$register_count == 0 || $macro_count != 12} {
  puts "clock insertion: FAIL $register_count register clock pins and $macro_count SRAMs found, 12 SRAMs expected"
  exit 1
}

# arrival of the rising clock edge at every sink, counted from the clk_core port before the pad
proc sink_extremes {sinks} {
  set latest_pin ""
  set earliest_pin ""
  foreach pin $sinks {
    set name [get_full_name $pin]
    if {"clk_core" ni [clock_names $pin]} {
      puts "clock insertion: FAIL no clk_core edge reaches $name"
      exit 1
    }
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || $path eq ""} {
      puts "clock insertion: FAIL no arrival at $name"
      exit 1
    }
    set arrival [expr {[$path arrival] * 1e9}]
    if {$latest_pin eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin $name
    }
    if {$earliest_pin eq "" || $arrival < $earliest} {
      set earliest $arrival
      set earliest_pin $name
    }
  }
  return [list $latest $latest_pin $earliest $earliest_pin]
}
lassign [sink_extremes $sinks] latest latest_pin earliest earliest_pin
set skew [expr {$latest - $earliest}]

# pad share
set pad_pin [get_pins u_pad_clk_core/p2c]
set pad_path [sta::vertex_worst_arrival_path_rf [lindex [sta::Pin_vertices $pad_pin] 0] rise max]
set pad_delay [expr {[$pad_path arrival] * 1e9}]

# report
set insertion_limit 3.5
set skew_limit 0.6
puts "clock insertion: layout [file tail $::env(LAYOUT_DEF)], parasitics $parasitics"
puts "clock insertion: [llength $sinks] sinks of clk_core, $register_count register clock pins and\
  [expr {[llength $sinks] - $register_count}] SRAM clock pins of $macro_count SRAMs"
puts [format "clock insertion: pad delay %.3f ns" $pad_delay]
puts [format "clock insertion: latest sink %.3f ns at %s" $latest $latest_pin]
puts [format "clock insertion: earliest sink %.3f ns at %s" $earliest $earliest_pin]
puts [format "clock insertion: insertion delay %.3f ns, limit %.2f ns" $latest $insertion_limit]
puts [format "clock insertion: skew %.3f ns, limit %.2f ns" $skew $skew_limit]

# The limits apply with the constraints' 5% late derate. The figures without it are printed to compare
# with the tree builder's own report.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
lassign [sink_extremes $sinks] nominal_latest - nominal_earliest -
puts [format "clock insertion: without derate, insertion delay %.3f ns, skew %.3f ns" \
  $nominal_latest [expr {$nominal_latest - $nominal_earliest}]]

set failed 0
if {$latest > $insertion_limit} {
  puts "clock insertion: FAIL insertion delay over the limit"
  set failed 1
}
if {$skew > $skew_limit} {
  puts "clock insertion: FAIL skew over the limit"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "clock insertion: PASS"
