set project [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts "power report: FAIL $message"
  exit 1
}

# inputs
foreach variable {POWER_WORKLOAD LAYOUT_DEF LAYOUT_SPEF POWER_ACTIVITY POWER_DUMP_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
foreach variable {LAYOUT_DEF LAYOUT_SPEF POWER_ACTIVITY} {
  if {![file isfile $::env($variable)]} {
    fail "no file $::env($variable) ($variable)"
  }
}
set workload $::env(POWER_WORKLOAD)
set dump_dir $::env(POWER_DUMP_DIR)
file mkdir $dump_dir
set scope som_tb/dut
if {[info exists ::env(POWER_SCOPE)]} {
  set scope $::env(POWER_SCOPE)
}

# typical corner
source [file dirname [info script]]/kit_views.tcl
set stdcell_lib [lindex [read_kit_views both typ] 0]

# corner as the standard-cell library states it
set stream [open $stdcell_lib]
set header [read $stream 20000]
close $stream
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> voltage]
    || ![regexp {nom_temperature\s*:\s*([0-9.-]+)} $header -> temperature]} {
  fail "no nominal voltage or temperature in $stdcell_lib"
}

# layout, constraints and parasitics
read_def $::env(LAYOUT_DEF)
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

# activity
source [file dirname [info script]]/activity_reader.tcl
if {[catch {read_activity $::env(POWER_ACTIVITY) $scope} activity]} {
  fail $activity
}
set nets_read [dict get $activity nets_read]
set nets_other_scope [dict get $activity nets_other_scope]
set annotated [dict get $activity annotated]
set window_ns [dict get $activity window_ns]

# pins left to propagation
set stream [open $dump_dir/$workload.unannotated.tsv w]
set pin_count 0
foreach pin [get_pins -hierarchical *] {
  incr pin_count
  if {![dict exists $annotated [get_full_name $pin]]} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      set net -
    } else {
      set net [get_full_name $net]
    }
    puts $stream "[get_full_name $pin]\t$net"
  }
}
close $stream
set pins_annotated [dict size $annotated]

# totals by group
report_power -digits 6 > $dump_dir/$workload.report_power.rpt
report_power -digits 6 -format json > $dump_dir/$workload.report_power.json
package require json
set stream [open $dump_dir/$workload.report_power.json]
set groups [json::json2dict [read $stream]]
close $stream

# power of every instance
set scene [sta::cmd_scene]
set instance_sum 0.0
set powers [dict create]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  dict set powers $name [list [get_property $inst ref_name] $internal $switching $leakage]
  set instance_sum [expr {$instance_sum + $internal + $switching + $leakage}]
}
set reported [dict get $groups Total total]
if {abs($instance_sum - $reported) > 0.005 * $reported} {
  fail [format "instances sum to %.4f mW, report_power gives %.4f mW" [expr {$instance_sum * 1e3}] \
    [expr {$reported * 1e3}]]
}

# clock-pin internal power of registers
# The power engine books the clock pin's internal energy inside the register's internal power. With every
# other pin of the registers held still, what remains is the clock pin's own, so the registers are measured
# again that way. This runs last because it changes the activity of their outputs.
set registers {}
set held {}
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
  set inst [get_cells -of_objects $pin]
  set cell [get_property $inst ref_name]
  if {[string match sg13g2_*lgcp* $cell] || [string match RM_IHPSG13_* $cell]} {
    continue
  }
  lappend registers $inst
  foreach other [get_pins -of_objects $inst] {
    if {![get_property $other is_register_clock]} {
      lappend held $other [lindex [get_property $other activity] 1]
    }
  }
}

# Each activity change makes the next query propagate the whole design again, so the duties are read first.
foreach {pin duty} $held {
  sta::set_power_pin_activity $pin 0.0 [expr {$duty eq "" ? 0.5 : min(1.0, max(0.0, $duty))}]
}
set clock_pins [dict create]
foreach inst $registers {
  dict set clock_pins [get_full_name $inst] [lindex [sta::instance_power $inst $scene] 0]
}

# instance table
set stream [open $dump_dir/$workload.instances.tsv w]
puts $stream "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_pin_internal_w"
dict for {name figures} $powers {
  lassign $figures cell internal switching leakage
  set clock_pin [expr {[dict exists $clock_pins $name] ? [dict get $clock_pins $name] : 0.0}]
  puts $stream [format "%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e" $name $cell $internal $switching $leakage $clock_pin]
}
close $stream

# connectivity
set block [ord::get_db_block]
set connection_count 0
set stream [open $dump_dir/$workload.connections.tsv w]
puts $stream "instance\tpin\tdirection\tnet"
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $stream "[$inst getName]\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[$net getName]"
    incr connection_count
  }
}
foreach bterm [$block getBTerms] {
  puts $stream "-\t[$bterm getName]\t[$bterm getIoType]\t[[$bterm getNet] getName]"
  incr connection_count
}
close $stream

# cell pins
set stream [open $dump_dir/$workload.cells.tsv w]
puts $stream "cell\tpin\tdirection\tis_clock\tis_register_clock"
foreach cell [lsort -unique [lmap figures [dict values $powers] {lindex $figures 0}]] {
  set lib_cell [get_lib_cells -quiet */$cell]
  if {$lib_cell eq ""} {
    continue
  }
  foreach pin [get_lib_pins -of_objects $lib_cell] {
    puts $stream [join [list $cell [get_name $pin] [get_property $pin direction] [get_property $pin is_clock] \
      [get_property $pin is_register_clock]] \t]
  }
}
close $stream

# clock sources
set stream [open $dump_dir/$workload.clocks.tsv w]
puts $stream "clock\tgenerated\tsource"
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts $stream "[get_name $clock]\t[get_property $clock is_generated]\t[get_full_name $source]"
  }
}
close $stream

# run facts
set stream [open $dump_dir/$workload.facts.tsv w]
puts $stream "workload\t$workload"
puts $stream "layout\t[file tail $::env(LAYOUT_DEF)]"
puts $stream "parasitics\t[file tail $::env(LAYOUT_SPEF)]"
puts $stream "activity\t[file tail $::env(POWER_ACTIVITY)]"
puts $stream "liberty\t[file tail $stdcell_lib]"
puts $stream "voltage_v\t$voltage"
puts $stream "temperature_c\t$temperature"
puts $stream [format "window_ns\t%.1f" $window_ns]
puts $stream "nets_read\t$nets_read"
puts $stream "nets_other_scope\t$nets_other_scope"
puts $stream "pins\t$pin_count"
puts $stream "pins_annotated\t$pins_annotated"
puts $stream "instances\t[dict size $powers]"
puts $stream "connections\t$connection_count"
foreach group {Sequential Combinational Clock Macro Pad Total} {
  foreach part {internal switching leakage total} {
    puts $stream [format "%s_%s_w\t%.6e" [string tolower $group] $part [dict get $groups $group $part]]
  }
}
puts $stream [format "instance_sum_w\t%.6e" $instance_sum]
close $stream
puts [format "power report: %s %.3f mW in all, %d of %d pins annotated, window %.1f us" $workload \
  [expr {$reported * 1e3}] $pins_annotated $pin_count [expr {$window_ns / 1e3}]]
