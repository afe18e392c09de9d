set project [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts "power baseline: FAIL $message"
  exit 1
}

proc require {variables} {
  foreach variable $variables {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      fail "$variable is not set"
    }
  }
}

proc require_files {variables} {
  foreach variable $variables {
    if {![file isfile $::env($variable)]} {
      fail "no file $::env($variable) ($variable)"
    }
  }
}

# inputs
# The activity step writes the nets of one workload at the typical corner, as the power report reads them. The
# layout step writes placement and setup slacks at the slow corner, where timing is closed.
require {BASELINE_STEP LAYOUT_DEF LAYOUT_SPEF BASELINE_DUMP_DIR}
set step $::env(BASELINE_STEP)
switch -- $step {
  activity {
    require {POWER_WORKLOAD POWER_ACTIVITY}
    require_files {LAYOUT_DEF LAYOUT_SPEF POWER_ACTIVITY}
    set corner typ
  }
  layout {
    require_files {LAYOUT_DEF LAYOUT_SPEF}
    set corner slow
  }
  default {
    fail "BASELINE_STEP is $step, not activity or layout"
  }
}
set dump_dir $::env(BASELINE_DUMP_DIR)
file mkdir $dump_dir
set prefix $dump_dir/[expr {$step eq "activity" ? $::env(POWER_WORKLOAD) : "layout"}]
file delete $prefix.facts.tsv

# kit views, layout, constraints and parasitics
source [file dirname [info script]]/kit_views.tcl
if {[catch {read_kit_views both $corner} libraries]} {
  fail $libraries
}
set stdcell_lib [lindex $libraries 0]
read_def $::env(LAYOUT_DEF)
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)
set scene [sta::cmd_scene]
set block [ord::get_db_block]

set facts [list \
  step $step \
  layout [file tail $::env(LAYOUT_DEF)] \
  parasitics [file tail $::env(LAYOUT_SPEF)] \
  liberty [file tail $stdcell_lib] \
  period_ns [get_property [get_clocks clk_core] period]]

if {$step eq "activity"} {
  set workload $::env(POWER_WORKLOAD)
  set scope som_tb/dut
  if {[info exists ::env(POWER_SCOPE)]} {
    set scope $::env(POWER_SCOPE)
  }
  source [file dirname [info script]]/activity_reader.tcl
  if {[catch {read_activity $::env(POWER_ACTIVITY) $scope} activity]} {
    fail $activity
  }

  # net activity and load
  # Each net takes the activity of one of its pins, which the reader gave the whole net. Capacitance is the
  # extracted wire and the pins' library figure, so a clock net's switching power can be split between the two.
  set stream [open $dump_dir/$workload.nets.tsv w]
  puts $stream "net\ttoggles_per_s\tduty\tpin_cap_f\twire_cap_f"
  set net_count 0
  foreach db_net [$block getNets] {
    if {[$db_net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$db_net getName]
    set net [sta::find_net $name]
    if {$net eq "" || $net eq "NULL"} {
      fail "the timing graph has no net $name"
    }
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] == 0} {
      set ports [get_ports -quiet -of_objects $net]
      if {[llength $ports] == 0} {
        continue
      }
      set pins [list [sta::find_pin [get_full_name [lindex $ports 0]]]]
    }
    lassign [get_property [lindex $pins 0] activity] density duty
    if {$density eq "" || $duty eq ""} {
      fail "no activity on net $name"
    }
    puts $stream [format "%s\t%.6e\t%.6f\t%.6e\t%.6e" $name $density $duty \
      [$net pin_capacitance $scene max] [$net wire_capacitance $scene max]]
    incr net_count
  }
  close $stream

  lappend facts workload $workload activity [file tail $::env(POWER_ACTIVITY)] \
    window_ns [format %.1f [dict get $activity window_ns]] nets_read [dict get $activity nets_read] \
    nets $net_count
  set outputs [list $workload.nets.tsv]
} else {

  # placement
  set stream [open $dump_dir/placement.tsv w]
  puts $stream "instance\tcell\tx_um\ty_um"
  set dbu [$block getDefUnits]
  set placed_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match sg13g2_Filler* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    puts $stream [format "%s\t%s\t%.2f\t%.2f" [$inst getName] [$master getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    incr placed_count
  }
  close $stream

  # setup slack at register, clock gate and macro pins
  # A data input gives the worst path ending there and an output the worst path through it, so an enable or a
  # register that a change would lengthen can be judged from both sides.
  set stream [open $dump_dir/slack.tsv w]
  puts $stream "instance\tpin\tdirection\tslack_ns"
  set slack_count 0
  set instances [dict create]
  foreach clock_pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    set inst [get_cells -of_objects $clock_pin]
    dict set instances [get_full_name $inst] $inst
  }
  foreach inst [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] {
    dict set instances [get_full_name $inst] $inst
  }
  dict for {name inst} $instances {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
        continue
      }
      set direction [get_property $pin direction]
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e10} {
        continue
      }
      puts $stream [format "%s\t%s\t%s\t%.4f" $name [get_property $pin lib_pin_name] $direction $slack]
      incr slack_count
    }
  }
  close $stream

  lappend facts placed $placed_count slacks $slack_count
  set outputs {placement.tsv slack.tsv}
}

# run facts, written last so that a cut session leaves no facts file
set stream [open $prefix.facts.tsv w]
foreach {key value} $facts {
  puts $stream "$key\t$value"
}
close $stream
puts "power baseline: $step step wrote [join $outputs {, }] and [file tail $prefix.facts.tsv] in $dump_dir"
