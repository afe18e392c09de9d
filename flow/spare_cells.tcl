set block [ord::get_db_block]
set db [ord::get_db]

# spare cell clusters
# Each cluster holds one cell of each kind for a metal-only change. Its inputs are held low through tie cells of
# its own, which also keeps the spare flop's clock low and its reset asserted, and its outputs stay open. The
# cells and their nets are marked do-not-touch, so that buffer removal and repair leave them alone.
set spare_kinds {
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  inv sg13g2_inv_1
  inv4 sg13g2_inv_4
  buf sg13g2_buf_2
  mux2 sg13g2_mux2_1
  aoi21 sg13g2_a21oi_1
  xor2 sg13g2_xor2_1
  flop sg13g2_sdfrbp_1
}
set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout 8
set spare_cells 0
for {set cluster 0} {$cluster < $::env(SPARE_CLUSTERS)} {incr cluster} {
  set prefix [format spare_%03d $cluster]
  set cells {}
  set inputs {}
  foreach {kind master_name} $spare_kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 950 "no cell $master_name for the spare $kind"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    lappend cells $inst
    incr spare_cells
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }

  set tie 0
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set tie_inst [odb::dbInst_create $block $tie_master ${prefix}_tie$tie]
    set net [odb::dbNet_create $block ${prefix}_tie${tie}_net]
    [$tie_inst findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend cells $tie_inst
    $net setDoNotTouch 1
    incr tie
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 951 "$spare_cells spare cells in $::env(SPARE_CLUSTERS) clusters, [llength $inputs] inputs and $tie tie cells a cluster"
