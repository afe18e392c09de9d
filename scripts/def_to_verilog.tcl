source [file dirname [info script]]/kit_views.tcl
read_kit_views lef
read_def $::env(DEF_IN)

# physical cells carry no function, and the bond pads have no simulation model
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^(sg13g2_fill_|sg13g2_decap_|sg13g2_Filler|sg13g2_Corner|bondpad_)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
