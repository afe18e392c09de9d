set failures 0
set checks 0
set stage $::env(CHECK_STAGE)

proc check {condition message} {
  global failures checks
  incr checks
  if {![uplevel 1 [list expr $condition]]} {
    incr failures
    puts "FAIL: $message"
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlap {box area} {
  lassign $area x0 y0 x1 y1
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# flow settings
set settings {}
set config [open $::env(FLOW_SETTINGS)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_PLACE_HALO} {
  if {![dict exists $settings $name]} {
    puts "FAIL: $name is not set in $::env(FLOW_SETTINGS)"
    exit 1
  }
}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set bottom [lsearch $signal_layers [dict get $settings MIN_ROUTING_LAYER]]
set top [lsearch $signal_layers [dict get $settings MAX_ROUTING_LAYER]]
check {$bottom >= 0 && $top >= 0 && $bottom <= $top} \
  "signal layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER] leave Metal1 to Metal5"
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y

source [file dirname [info script]]/kit_views.tcl
read_kit_views lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# signal wires above Metal5
# the regular nets of the DEF carry the signal and clock wires, the special nets the grid
set def [open $::env(CHECK_DEF)]
set in_nets 0
set high_wires 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(ROUTED|NEW|FIXED|COVER) +TopMetal} $line]} {
    incr high_wires
  }
}
close $def
check {$high_wires == 0} "$high_wires signal wire segments lie above Metal5"

# port pins
# the router takes one pin a signal port, and no signal may lie above Metal5
set top_level [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  check {[llength $pins] == 1} "port $name has [llength $pins] pins"
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      check {[$layer getRoutingLevel] <= $top_level} "port $name has a pin on [$layer getName]"
    }
  }
}

# utilization
if {$stage eq "floorplan"} {
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] || [$master getType] eq "BLOCK"} {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set utilization [expr {100.0 * $cell_area / $core_area}]
  puts [format "utilization at the floorplan: %.2f%% (%.0f um2 of cells and macros in %.0f um2 of core)" \
    $utilization $cell_area $core_area]
  check {abs($utilization - 53.0) <= 1.0} [format "utilization %.2f%% is not within a point of 53%%" $utilization]
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
check {[llength $macros] == 12} "[llength $macros] macros where the plan has 12"
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  check {[$macro isPlaced]} "macro $name is not placed"
  check {[$macro getOrient] in {R0 MX}} "macro $name has orientation [$macro getOrient], not R0 or MX"
  check {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
    "macro $name leaves the core"
}

# channels of at least 50 um between macros
set channel [expr {50 * $dbu}]
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    check {max($gap_x, $gap_y) >= $channel} \
      "[[lindex $macros $i] getName] and [[lindex $macros $j] getName] are [format %.1f [microns [expr {max($gap_x, $gap_y)}]]] um apart"
  }
}

# keep-outs
# no standard cell may stand on a macro or in its halo
if {$stage eq "placed"} {
  set keep_outs {}
  foreach macro $macros {
    set box [$macro getBBox]
    lappend keep_outs [list \
      [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
      [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]] $macro
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
      continue
    }
    check {[$inst isPlaced]} "cell [$inst getName] is not placed"
    set box [$inst getBBox]
    foreach {keep_out macro} $keep_outs {
      if {[overlap $box $keep_out]} {
        incr intruders
        if {$intruders <= 10} {
          puts "  [$inst getName] lies in the keep-out of [$macro getName]"
        }
      }
    }
  }
  check {$intruders == 0} "$intruders standard cells in macro keep-outs"
}

# spare cells
# every cluster holds the kinds of the first one, each input on a tie cell of its own cluster and each output
# open, and once placed they are fixed
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> cluster kind]} {
    dict lappend clusters $cluster [list $kind $inst]
  }
}
set expected_clusters [expr {[dict exists $settings SPARE_CLUSTERS] ? [dict get $settings SPARE_CLUSTERS] : 0}]
puts "spare clusters: [dict size $clusters]"
check {$expected_clusters > 0 && [dict size $clusters] == $expected_clusters} \
  "[dict size $clusters] spare clusters where the flow settings ask for $expected_clusters"
set reference_kinds {}
set misplaced 0
set loose_inputs 0
set loaded_outputs 0
foreach cluster [lsort [dict keys $clusters]] {
  set kinds {}
  foreach item [dict get $clusters $cluster] {
    lassign $item kind inst
    if {[string match tie* $kind]} {
      continue
    }
    lappend kinds $kind
    if {$stage eq "placed" && [$inst getPlacementStatus] ne "FIRM"} {
      incr misplaced
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        set held 0
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq "sg13g2_tielo"
                && [string match spare_${cluster}_tie* [[$other getInst] getName]]} {
              set held 1
            }
          }
        }
        if {!$held} {
          incr loose_inputs
          if {$loose_inputs <= 10} {
            puts "  [$inst getName]/[[$iterm getMTerm] getName] is not held by a tie cell of its cluster"
          }
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
        incr loaded_outputs
        if {$loaded_outputs <= 10} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
        }
      }
    }
  }
  set kinds [lsort $kinds]
  if {$reference_kinds eq ""} {
    set reference_kinds $kinds
    puts "spare kinds: $kinds"
  }
  check {$kinds eq $reference_kinds} "spare cluster $cluster holds $kinds, the first one $reference_kinds"
}
check {[llength $reference_kinds] >= 9} "a spare cluster holds only [llength $reference_kinds] kinds"
check {$misplaced == 0} "$misplaced spare cells are not fixed"
check {$loose_inputs == 0} "$loose_inputs spare cell inputs are not held by their cluster's tie cells"
check {$loaded_outputs == 0} "$loaded_outputs spare cell outputs drive a net"

# pad sides as the plan's pad table
set pad_sides {
  west  {u_pad_adc_data_* u_pad_adc_clk u_pad_*_w u_pad_*_w[01]}
  east  {u_pad_out_* u_pad_*_e u_pad_*_e[01]}
  north {u_pad_spi_* u_pad_rst_n u_pad_test_mode u_pad_scan_en u_pad_*_n u_pad_*_n[01]}
  south {u_pad_clk_core u_pad_*_s u_pad_*_s[01]}
}
set pad_counts {west 17 east 19 north 15 south 5}
foreach side {west east north south} {
  set pads($side) {}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_pad_* $name] || [[$inst getMaster] getType] ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    continue
  }
  set box [$inst getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  lappend pads($side) $inst
  set expected ""
  foreach {table_side patterns} $pad_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $table_side
      }
    }
  }
  check {$expected eq $side} "pad $name is on the $side side, the plan puts it on the ${expected} side"
}
foreach {side count} $pad_counts {
  check {[llength $pads($side)] == $count} "[llength $pads($side)] pads on the $side side, the plan has $count"
}

# the clock pad at the west end of the south side
set westmost ""
foreach inst $pads(south) {
  if {$westmost eq "" || [[$inst getBBox] xMin] < [[$westmost getBBox] xMin]} {
    set westmost $inst
  }
}
check {$westmost ne "" && [$westmost getName] eq "u_pad_clk_core"} "the clk_core pad is not at the west end of the south side"

# a filler between every two pads
foreach side {west east north south} {
  set spans {}
  foreach inst $pads($side) {
    set box [$inst getBBox]
    if {$side in {west east}} {
      lappend spans [list [$box yMin] [$box yMax] [$inst getName]]
    } else {
      lappend spans [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  for {set i 1} {$i < [llength $spans]} {incr i} {
    set previous [lindex $spans [expr {$i - 1}]]
    set current [lindex $spans $i]
    check {[lindex $current 0] > [lindex $previous 1]} "pads [lindex $previous 2] and [lindex $current 2] abut"
  }
}

# scan chains
if {$stage eq "placed"} {
  # pins a net reaches through the buffers, inverters and delay cells that repair adds, and through lock-up
  # latches, each with a flag that tells whether a latch lies on the way
  proc reached_pins {net} {
    set found {}
    set pending [list $net 0]
    while {[llength $pending] > 0} {
      lassign $pending current latched
      set pending [lrange $pending 2 end]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pass [regexp {^sg13g2_(buf_|inv_|dlygate)} $master]
        set latch [expr {[regexp {^sg13g2_dllrq_} $master] && [[$iterm getMTerm] getName] eq "D"}]
        if {$pass || $latch} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet] [expr {$latched || $latch}]
            }
          }
        } else {
          lappend found $iterm $latched
        }
      }
    }
    return $found
  }

  # clock root and edge of a flop, through buffers, inverters and clock gates
  proc clock_source {flop} {
    set inversions 0
    set driver ""
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_inv_* $master]} {
        incr inversions
        set net [[$driver findITerm A] getNet]
      } elseif {[string match sg13g2_buf_* $master]} {
        set net [[$driver findITerm A] getNet]
      } elseif {[string match sg13g2_*lgcp_* $master]} {
        set net [[$driver findITerm CLK] getNet]
      } else {
        break
      }
    }
    set domain core
    if {$driver ne "" && [regexp {u_(half|adc|spi)_mux[./]} [$driver getName] -> name]} {
      set domain $name
    }
    return [list $domain [expr {$inversions % 2}]]
  }

  proc falling_edge {flop} {
    return [lindex [clock_source $flop] 1]
  }

  # synchronizer first stages
  # each may feed its second stage and scan flops, but no lock-up latch, multiplexer or other logic
  proc first_stage {inst} {
    return [regexp {[./]stage1(_reg)?(\\?\[[0-9]+\\?\])?([$].*)?$} [$inst getName]]
  }
  set first_stages 0
  set stray_loads 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?dfrbpq?_[12]$} [[$inst getMaster] getName]] || ![first_stage $inst]} {
      continue
    }
    incr first_stages
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach {iterm latched} [reached_pins $net] {
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$latched || $pin ni {D SCD} || ![regexp {^sg13g2_s?dfrbpq?_[12]$} [[$load getMaster] getName]]} {
        incr stray_loads
        if {$stray_loads <= 10} {
          puts "  [$inst getName] reaches [$load getName]/$pin[expr {$latched ? " through a lock-up latch" : ""}]"
        }
      }
    }
  }
  puts "synchronizer first stages: $first_stages"
  check {$first_stages > 0} "no synchronizer first stage found"
  check {$stray_loads == 0} "$stray_loads loads of synchronizer first stages are no flop input"

  set scan_flops 0
  set plain_flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    if {[regexp {^sg13g2_sdfrbpq?_[12]$} $master]} {
      incr scan_flops
    } elseif {[regexp {^sg13g2_dfrbpq?_[12]$} $master]} {
      incr plain_flops
    }
  }
  check {$plain_flops == 0} "$plain_flops flops were not swapped for scan flops"

  set lengths {}
  set stitched 0
  for {set i 0} {$i < 8} {incr i} {
    set pad [$block findInst u_pad_adc_data_$i]
    if {$pad eq "NULL" || [[$pad findITerm p2c] getNet] eq "NULL"} {
      check 0 "scan input adc_data\[$i\] has no pad net"
      continue
    }
    set net [[$pad findITerm p2c] getNet]
    set chain {}
    set end ""
    set unlatched 0
    set latches 0
    set previous ""
    while {1} {
      set next {}
      foreach {iterm latched} [reached_pins $net] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          lappend next $iterm $latched
        } elseif {$pin eq "A1" && [regexp "^u_scan_mux_${i}(\[./\]|$)" [[$iterm getInst] getName]]} {
          set end [$iterm getInst]
        }
      }
      if {[llength $next] != 2 || [llength $chain] > 100000} {
        break
      }
      lassign $next scan_data latched
      set flop [$scan_data getInst]
      if {$previous ne ""} {
        lassign [clock_source $previous] last_domain last_falling
        set domain [lindex [clock_source $flop] 0]
        if {$latched} {
          incr latches
        } elseif {$domain ne $last_domain && !$last_falling} {
          incr unlatched
        }
      }
      lappend chain $flop
      set previous $flop
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    check {$unlatched == 0} "scan chain $i crosses clock domains $unlatched times without a lock-up latch"
    puts "scan chain $i: [llength $chain] flops, $latches lock-up latches"
    check {$end ne ""} "scan chain $i from adc_data\[$i\] does not end on the d1 input of u_scan_mux_$i"
    check {[llength $chain] > 0} "scan chain $i is empty"
    lappend lengths [llength $chain]
    incr stitched [llength $chain]
    if {[llength $chain] == 0} {
      continue
    }
    set last [lindex $chain end]
    check {![first_stage $last]} \
      "scan chain $i ends on the synchronizer stage [$last getName]"
    set rising_seen 0
    set late_falling 0
    foreach flop $chain {
      if {[falling_edge $flop]} {
        if {$rising_seen} {
          incr late_falling
        }
      } else {
        set rising_seen 1
      }
    }
    check {$late_falling == 0} "scan chain $i has $late_falling falling-edge flops behind rising-edge ones"
  }
  puts "scan chain lengths: $lengths"

  # scan enable tree
  # every scan flop's SCE must hang on a buffer tree from the scan_en pad, with an even count of inverters and
  # no net of it driving more than 16 pins
  set pending [list [[[$block findInst u_pad_scan_en] findITerm p2c] getNet] 0]
  set widest 0
  set enabled 0
  set inverted 0
  while {[llength $pending] > 0} {
    lassign $pending net parity
    set pending [lrange $pending 2 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_buf_} $master]} {
        lappend pending [[$inst findITerm X] getNet] $parity
      } elseif {[regexp {^sg13g2_inv_} $master]} {
        lappend pending [[$inst findITerm Y] getNet] [expr {1 - $parity}]
      } elseif {[[$iterm getMTerm] getName] eq "SCE" && [regexp {^sg13g2_sdfrbpq?_[12]$} $master]
                && ![string match spare_* [$inst getName]]} {
        if {$parity} {
          incr inverted
        } else {
          incr enabled
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  puts "scan enable tree: $enabled scan flops, at most $widest pins on one net"
  check {$enabled == $scan_flops} "$enabled of $scan_flops scan flops take their SCE from the scan_en tree"
  check {$inverted == 0} "$inverted scan flops take an inverted scan_en"
  check {$widest <= 16} "a net of the scan_en tree drives $widest pins"
  if {[llength $lengths] > 0} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    check {$spread <= 1} "scan chains differ by $spread flops"
  }
  check {$stitched == $scan_flops} "$stitched of $scan_flops scan flops are on the eight chains"
}

puts "$checks checks, $failures failed"
exit [expr {$failures > 0}]
