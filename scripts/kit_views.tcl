# corner, standard cells, pads, SRAMs
set kit_corners {
  slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
  typ  typ_1p20V_25C   typ_1p2V_3p3V_25C    typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
}

# views is lef, liberty or both, and a corner is named short (slow) or by its standard-cell library
# (slow_1p08V_125C). the liberty files read are returned, the standard cells' first.
proc read_kit_views {views {corner ""}} {
  global kit_corners
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  if {$views ni {lef liberty both}} {
    error "kit views: $views is not lef, liberty or both"
  }

  # an unknown corner fails before anything is read
  set libraries {}
  if {$views in {liberty both}} {
    foreach {name stdcell io sram} $kit_corners {
      if {$corner in [list $name $stdcell]} {
        lappend libraries $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell.lib $kit/sg13g2_io/lib/sg13g2_io_$io.lib
        lappend libraries {*}[lsort [glob $kit/sg13g2_sram/lib/RM_IHPSG13_1P_*_c2_bm_bist_$sram.lib]]
      }
    }
    if {$libraries eq ""} {
      error "kit views: no corner $corner"
    }
  }

  if {$views in {lef both}} {
    foreach lef [concat $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
        $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef \
        [lsort [glob $kit/sg13g2_sram/lef/RM_IHPSG13_1P_*_c2_bm_bist.lef]]] {
      read_lef $lef
    }
  }
  foreach library $libraries {
    read_liberty $library
  }
  return $libraries
}
