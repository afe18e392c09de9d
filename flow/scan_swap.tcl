set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster sg13g2_sdfrbp_1]
set plain_flops {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}

set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 920 "the scan_en pad drives no net"
}

# flop swap
# the scan flop has more pins than the plain one, so each flop is rebuilt under its own name with its nets
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $plain_flops} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
utl::info FLW 921 "swapped $swapped flops for sg13g2_sdfrbp_1"

# shared tie cells
# The tie repair gives every reset-less flop a tie cell of its own, 7.3 um2 each, which is more area than the
# shared constant needs. The loads are taken in name order, so that the bits of one register share a tie, and
# each tie keeps up to the library's fanout limit.
set tie_fanout 8
foreach master_name {sg13g2_tiehi sg13g2_tielo} {
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1 || [llength [$net getBTerms]] != 0} {
      continue
    }
    set load [lindex $sinks 0]
    lappend loads [list [[$load getInst] getName] $load $inst $net]
  }
  set kept 0
  set removed 0
  set group 0
  set tie_net NULL
  foreach load [lsort -index 0 $loads] {
    lassign $load load_name iterm inst net
    if {$group == 0} {
      set tie_net $net
      incr kept
    } else {
      $iterm disconnect
      $iterm connect $tie_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
    set group [expr {($group + 1) % $tie_fanout}]
  }
  utl::info FLW 922 "$master_name: $kept tie cells serve [llength $loads] loads, $removed removed"
}

# spare cells
source $::env(SPARE_CELLS_TCL)
