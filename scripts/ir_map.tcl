set project [file dirname [file dirname [file normalize [info script]]]]

# full-load power
# the busy-band run's activity, read as the workload check reads it
set ::env(POWER_WORKLOAD) busy_band
source $project/scripts/power_workloads.tcl

# The grid takes the kit's resistance from the technology LEF. Estimated parasitics overwrite the layers'
# values through set_layer_rc, so in that case the layer values are cleared and the LEF's are read back.
if {![info exists ::env(LAYOUT_SPEF)] || $::env(LAYOUT_SPEF) eq ""} {
  set lef_resistance {}
  set layer_name ""
  set stream [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer_name $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer_name} {
      set layer_name ""
    } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
      dict set lef_resistance $layer_name $value
    }
  }
  close $stream
  foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    if {![dict exists $lef_resistance $name]} {
      continue
    }
    if {[$layer getType] eq "ROUTING"} {
      set_layer_rc -layer $name -resistance 0 -capacitance 0
    } else {
      set_layer_rc -via $name -resistance 0
    }
    $layer setResistance [dict get $lef_resistance $name]
  }
}

# pads draw their own current from the ring, so it is left out
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0
  }
}

# feed points
# Each rail is fed at the core-side pin of its own six supply pads, on the pin's highest layer, and not along
# the pads' ring, which joins every pad by abutment. The grid analysis ties each feed point to the grid wires
# that it overlaps, or else to the nearest node of the net's top layer, so the rail from the pin to that node
# inside the pad row is not modelled. Its distance is printed.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set supply 1.2
set out_dir [file dirname $::env(POWER_RESULT)]
set worst {}

# A static solve is linear in the load current, so the drop at 1.25 times full-load power is the full-load
# drop scaled by 1.25.
set load_factor 1.25
set limit_pct 2.0
set die [$block getDieArea]
foreach {net pin master volts} [list VSS vss sg13g2_IOPadVss 0.0 VDD vdd sg13g2_IOPadVdd $supply] {
  set top_level 0
  set top_wires {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set level [[$wire getTechLayer] getRoutingLevel]
      if {$level > $top_level} {
        set top_level $level
        set top_wires {}
      }
      if {$level == $top_level} {
        lappend top_wires [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }

  set sources {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }

    # core-side shapes of the supply pin lie within half a pad depth of the shape nearest the core
    set pad_box [$inst getBBox]
    set pad_depth [expr {min([$pad_box getDX], [$pad_box getDY])}]
    set shapes {}
    foreach geometry [[$inst findITerm $pin] getGeometries] {
      lassign $geometry layer rect
      set distance [expr {max([$core xMin] - [$rect xMax], [$rect xMin] - [$core xMax],
                              [$core yMin] - [$rect yMax], [$rect yMin] - [$core yMax])}]
      lappend shapes [list $distance [$layer getRoutingLevel] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    set nearest [lindex [lsort -integer -index 0 $shapes] 0 0]
    set feed {}
    foreach shape [lsort -integer -decreasing -index 1 $shapes] {
      if {[lindex $shape 0] < $nearest + $pad_depth / 2} {
        set feed [lrange $shape 2 end]
        break
      }
    }
    lassign $feed x0 y0 x1 y1
    set centre_x [expr {($x0 + $x1) / 2.0}]
    set centre_y [expr {($y0 + $y1) / 2.0}]
    set gap ""
    foreach wire $top_wires {
      lassign $wire wire_x0 wire_y0 wire_x1 wire_y1
      set distance [expr {hypot(max($wire_x0 - $x1, $x0 - $wire_x1, 0), max($wire_y0 - $y1, $y0 - $wire_y1, 0))}]
      if {$gap eq "" || $distance < $gap} {
        set gap $distance
      }
    }
    lappend sources [format "%.3f, %.3f, %.3f, %.3f" [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] \
      [expr {min($x1 - $x0, $y1 - $y0) / double($dbu)}] $volts]
    puts [format "ir map: %s fed at %s (%.1f, %.1f), nearest top-layer grid wire %.1f um away" \
      $net [$inst getName] [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] [expr {$gap / $dbu}]]
  }
  if {[llength $sources] != 6} {
    puts "ir map: FAIL [llength $sources] pads of $master, 6 expected"
    exit 1
  }

  set source_file $out_dir/ir_sources_$net.loc
  set stream [open $source_file w]
  puts $stream [join [lsort -unique $sources] \n]
  close $stream

  # static solve
  set_pdnsim_net_voltage -net $net -voltage $volts
  set voltage_file $out_dir/ir_voltage_$net.csv
  analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltage_file

  set stream [open $voltage_file]
  gets $stream
  set drop 0.0
  set worst_node {}
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set node_drop [expr {abs($volts - [lindex $fields end])}]
    if {$node_drop > $drop} {
      set drop $node_drop
      set worst_node $fields
    }
  }
  close $stream
  lassign $worst_node instance terminal layer x y
  lappend worst $net $drop $x $y $instance

  # map of this rail
  # The map holds the last solution only, so each rail is drawn right after its own solve, on Metal1 where the
  # cells draw current. The scale gives the full-load drop, and the caption the drop at 1.25 times. Labels can
  # be drawn only when the tool runs with its GUI (openroad -gui), so without it the map has no caption.
  set scaled [expr {$drop * $load_factor}]
  gui::set_heatmap IRDrop Net $net
  gui::set_heatmap IRDrop Layer Metal1
  gui::set_heatmap IRDrop ShowLegend 1
  gui::set_heatmap IRDrop rebuild
  set die_x0 [expr {[$die xMin] / double($dbu)}]
  set die_y0 [expr {[$die yMin] / double($dbu)}]
  if {[gui::enabled]} {
    set title [format "%s static IR drop at full load (busy_band), scale in mV" $net]
    set figures [format "worst %.2f mV at + (%.1f, %.1f) um, %.2f mV = %.2f%% of %.2f V at %.2f times, limit %.1f%%" \
      [expr {$drop * 1e3}] $x $y [expr {$scaled * 1e3}] [expr {100.0 * $scaled / $supply}] $supply $load_factor \
      $limit_pct]
    gui::add_label $x $y "+" center white 36
    gui::add_label [expr {$die_x0 + 20}] [expr {$die_y0 - 65}] $title "bottom left" white 16
    gui::add_label [expr {$die_x0 + 20}] [expr {$die_y0 - 120}] $figures "bottom left" white 16
  }

  # a strip below the die holds the caption
  save_image -area [list $die_x0 [expr {$die_y0 - 140}] [expr {[$die xMax] / double($dbu)}] \
      [expr {[$die yMax] / double($dbu)}]] -width 1200 \
    -display_option {{Heat Maps/IR Drop} true} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $out_dir/ir_$net.png
  if {[gui::enabled]} {
    gui::clear_labels
  }
}

set failed 0
foreach {net drop x y instance} $worst {
  set scaled [expr {$drop * $load_factor}]
  set scaled_pct [expr {100.0 * $scaled / $supply}]
  puts [format "ir map: %s worst drop %.2f mV at full load at (%.1f, %.1f) um (%s), %.2f mV (%.2f%%) at %.2f times,\
    limit %.1f%%" $net [expr {$drop * 1e3}] $x $y $instance [expr {$scaled * 1e3}] $scaled_pct $load_factor \
    $limit_pct]
  if {$scaled_pct > $limit_pct} {
    puts "ir map: FAIL $net drop over the limit"
    set failed 1
  }
}
puts "ir map: voltage maps in $out_dir/ir_VDD.png and $out_dir/ir_VSS.png"
if {$failed} {
  exit 1
}
puts "ir map: PASS"
exit 0
