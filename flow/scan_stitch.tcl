set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# first placement
# chains are stitched by location, so the cells need places before the main global placement
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# spare cells
# they are placed and fixed before the chains are stitched, and no chain takes them
source $::env(SPARE_PLACE_TCL)

# clock root and edge of a flop
# the clock pin is traced back through buffers, inverters and clock gates to the pad or to the test clock
# multiplexer of its domain
proc clock_source {flop} {
  set inversions 0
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
    } elseif {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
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

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops by domain and edge
foreach group {adc_fall adc_rise spi_fall spi_rise core_fall core_rise half_fall half_rise} {
  set members($group) {}
}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdfrbpq?_[12]$} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [location $inst] x y
  lassign [clock_source $inst] domain falling
  set group [expr {$falling ? "${domain}_fall" : "${domain}_rise"}]
  lappend members($group) [list $inst $x $y]
  set flop_domain($inst) [list $domain $falling]
}
foreach group [array names members] {
  utl::info FLW 934 "[llength $members($group)] scan flops in $group"
  set members($group) [lsort -integer -index 2 $members($group)]
}
set core [concat $members(core_fall) $members(core_rise)]
set spi [concat $members(spi_fall) $members(spi_rise)]
set half [concat $members(half_fall) $members(half_rise)]
set total 0
foreach group [array names members] {
  incr total [llength $members($group)]
}
if {$total < $chain_count} {
  utl::error FLW 930 "only $total scan flops"
}

# serpentine order within a run of one domain
set column_width [expr {50 * $dbu}]
proc serpentine {flops column_width} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {$x / $column_width}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc share {count chains i} {
  return [expr {$count / $chains + ($i < $count % $chains ? 1 : 0)}]
}

# chains
# in the functional mode the scan paths are timed as well, and only those between clk_core and another domain
# carry a bound, so a domain of its own never follows another such domain directly. Every chain starts with its
# share of the ADC flops beside the scan input pads, the falling-edge ones first, and continues through a band
# of clk_core from south to north. Chain 7 also carries the SPI domain in the middle of its band and ends on the
# clk_half boundary registers beside the output pads.
set fall_start 0
set rise_start 0
set core_start 0
for {set i 0} {$i < $chain_count} {incr i} {
  set length [share $total $chain_count $i]
  set falls [lrange $members(adc_fall) $fall_start [expr {$fall_start + [share [llength $members(adc_fall)] $chain_count $i] - 1}]]
  set rises [lrange $members(adc_rise) $rise_start [expr {$rise_start + [share [llength $members(adc_rise)] $chain_count $i] - 1}]]
  incr fall_start [llength $falls]
  incr rise_start [llength $rises]
  set core_count [expr {$length - [llength $falls] - [llength $rises]}]
  if {$i == $chain_count - 1} {
    set core_count [expr {$core_count - [llength $spi] - [llength $half]}]
  }
  set band [lrange $core $core_start [expr {$core_start + $core_count - 1}]]
  incr core_start $core_count
  set chain($i) [concat [serpentine $falls $column_width] [serpentine $rises $column_width]]
  if {$i == $chain_count - 1} {
    set middle [expr {[llength $band] / 2}]
    lappend chain($i) {*}[serpentine [lrange $band 0 [expr {$middle - 1}]] $column_width]
    lappend chain($i) {*}[serpentine $spi $column_width]
    lappend chain($i) {*}[serpentine [lrange $band $middle end] $column_width]
    lappend chain($i) {*}[serpentine $half $column_width]
  } else {
    lappend chain($i) {*}[serpentine $band $column_width]
  }
}
if {$core_start != [llength $core]} {
  utl::error FLW 935 "$core_start of [llength $core] clk_core flops are on the chains"
}

# synchronizer first stages
# A first stage may feed only its second stage and the next scan flop of its own clock. It must therefore never end
# a chain, where the output multiplexer reads it, nor end a rising-edge run before a lock-up latch. Such a flop trades
# places with the nearest earlier flop of its own run that is no first stage.
proc first_stage {inst} {
  return [regexp {[./]stage1(_reg)?(\\?\[[0-9]+\\?\])?([$].*)?$} [$inst getName]]
}
for {set i 0} {$i < $chain_count} {incr i} {
  set count [llength $chain($i)]
  for {set k 0} {$k < $count} {incr k} {
    set flop [lindex $chain($i) $k]
    if {![first_stage $flop]} {
      continue
    }
    lassign $flop_domain($flop) domain falling
    if {$k < $count - 1 && ($falling || [lindex $flop_domain([lindex $chain($i) [expr {$k + 1}]]) 0] eq $domain)} {
      continue
    }
    set swapped 0
    for {set j [expr {$k - 1}]} {$j >= 0} {incr j -1} {
      set other [lindex $chain($i) $j]
      if {$flop_domain($other) eq $flop_domain($flop) && ![first_stage $other]} {
        lset chain($i) $k $other
        lset chain($i) $j $flop
        set swapped 1
        break
      }
    }
    if {!$swapped} {
      utl::error FLW 936 "scan chain $i: no flop of its run can take the place of [$flop getName]"
    }
  }
}

# scan outputs
# the output multiplexer's d1 input is tied low in the netlist until its chain is stitched
proc scan_output_pin {i} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^u_scan_mux_${i}(\[./\]|$)" [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_mux2_1"} {
      return [$inst findITerm A1]
    }
  }
  utl::error FLW 931 "no scan output multiplexer u_scan_mux_$i"
}

proc release_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  set loads 0
  set ties {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lappend ties [$other getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $net
  }
}

proc output_net {flop} {
  set iterm [$flop findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$flop getId]"]
    $iterm connect $net
  }
  return $net
}

# lock-up latches
# A rising-edge flop that feeds a flop of another domain gets a latch that is open while its own clock is low,
# so the next domain samples the bit half a shift period later whatever the skew between the two trees.
set ::lockups 0
proc lockup_latch {flop previous} {
  set block [ord::get_db_block]
  set index $::lockups
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] "scan_lockup_$index"]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] "scan_lockup_tie_$index"]
  set tie_net [odb::dbNet_create $block "scan_lockup_tie_net_$index"]
  set output [odb::dbNet_create $block "scan_lockup_net_$index"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm D] connect $previous
  [$latch findITerm Q] connect $output
  incr ::lockups
  return $output
}

# stitching
for {set i 0} {$i < $chain_count} {incr i} {
  set scan_in [[[$block findInst u_pad_adc_data_$i] findITerm p2c] getNet]
  if {$scan_in eq "NULL"} {
    utl::error FLW 932 "the adc_data\[$i\] pad drives no net"
  }
  set previous $scan_in
  set previous_flop ""
  set latches 0
  foreach flop $chain($i) {
    if {$previous_flop ne ""} {
      lassign $flop_domain($previous_flop) last_domain last_falling
      lassign $flop_domain($flop) domain falling
      if {$domain ne $last_domain && !$last_falling} {
        set previous [lockup_latch $previous_flop $previous]
        incr latches
      }
    }
    set scan_data [$flop findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set previous [output_net $flop]
    set previous_flop $flop
  }
  set scan_out [scan_output_pin $i]
  release_tie $scan_out
  $scan_out connect $previous
  set falling_count 0
  foreach flop $chain($i) {
    incr falling_count [lindex $flop_domain($flop) 1]
  }
  utl::info FLW 933 "scan chain $i: [llength $chain($i)] flops, $falling_count on the falling edge, $latches lock-up latches"
}
