source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set margin $::env(ECO_HOLD_MARGIN)

# the adc pad nets, released for the routers' antenna repair, are held again for this round's repairs
source [file join [file dirname [info script]] adc_pad_nets.tcl]
foreach pad_net [adc_pad_nets $block] {
  $pad_net setDoNotTouch 1
}

# cells and places before the round
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# hold against the routed parasitics of each corner
foreach corner {slow fast} {
  set ::repair_parasitics($corner) $::env(RESULTS_DIR)/5_route_$corner.spef
}
source $::env(REPAIR_MODES_TCL)
report_worst_slack -min -digits 3

remove_fillers
global_route -start_incremental

# macro outputs
# The sign-off extracts up to 15% more wire capacitance than these parasitics, and a macro's output pins have a
# limit of 64 fF, so a macro output net is buffered here once it passes 80% of its limit. Every other net is
# held for this repair, so that it touches only the nets that macros drive.
set cap_margin 20
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set macro_driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set macro_driven 1
    }
  }
  if {!$macro_driven} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design -cap_margin $cap_margin -verbose
foreach net $held_nets {
  $net setDoNotTouch 0
}
utl::info FLW 971 "macro output nets repaired with a capacitance margin of $cap_margin%"

repair_timing -hold -hold_margin $margin -match_cell_footprint -verbose
report_worst_slack -min -digits 3

detailed_placement
check_placement -verbose

# The router keeps the wires of a net whose pins did not change, so the wires of every net on a new or moved
# cell are taken away and routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
utl::info FLW 970 "[llength $touched] nets on new or moved cells are routed again"
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
