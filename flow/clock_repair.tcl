set block [ord::get_db_block]

source $::env(REPAIR_MODES_TCL)

# adc capture branches
# The falling edge of adc_clk leaves its pad about 0.9 ns later than a rising data edge at the fast corner, so the
# falling-edge capture registers need about 1.4 ns of hold delay there, and in scan shift the rising-edge ones need
# about 1 ns against the clk_core tree. Delay cells are about three times slower at the slow corner, where these
# paths have only 4 to 6 ns of setup slack. Each edge's registers therefore get a branch buffer of their own on each
# pad net, and the pad net is left alone, so that the hold cells of one edge never delay the other.
proc falling_capture {flop} {
  set inversions 0
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(inv|buf)_} [[$driver getMaster] getName] -> kind]} {
      break
    }
    incr inversions [expr {$kind eq "inv"}]
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$inversions % 2}]
}

set buffers {}
set pads {}
foreach inst [$block getInsts] {
  if {[string match u_pad_adc_data_* [$inst getName]]} {
    lappend pads $inst
  }
}
foreach pad $pads {
  set pad_net [[$pad findITerm p2c] getNet]
  set front [list $pad_net]
  set loads [dict create 0 {} 1 {}]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
        lappend front [[$inst findITerm X] getNet]
      } elseif {[$inst findITerm CLK] ne "NULL"} {
        dict lappend loads [falling_capture $inst] $iterm
      } else {
        utl::error FLW 980 "[$pad getName] drives [$inst getName], which is no capture register"
      }
    }
  }
  dict set branches [$pad getName] $loads
}
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}
dict for {name loads} $branches {
  set pad_net [[[$block findInst $name] findITerm p2c] getNet]
  foreach edge {0 1} {
    set iterms [dict get $loads $edge]
    if {[llength $iterms] == 0} {
      continue
    }
    set pins {}
    set x 0
    set y 0
    foreach iterm $iterms {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set count [llength $iterms]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]]
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pins -location $location \
      -buffer_name adc_branch -net_name adc_branch
  }
  $pad_net setDoNotTouch 1
}
utl::info FLW 981 "[dict size $branches] adc data pads drive capture branches, [llength $buffers] buffers removed"

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
