source [file dirname [info script]]/kit_views.tcl
read_kit_views lef
read_def $::env(DEF_IN)

# via resistance of the corner
# The extractor takes via resistance from the technology, not from its rules, so each cut layer and every
# fixed via on it is set to the corner's figure here.
set tech [[ord::get_db] getTech]
set stream [open $::env(VIA_RESISTANCE)]
foreach {name ohms} [read $stream] {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no cut layer $name in the technology"
  }
  set lef_ohms [$layer getResistance]
  $layer setResistance $ohms
  set vias 0
  foreach via [$tech getVias] {
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getName] eq $name} {
        $via setResistance [expr {[$via getResistance] * $ohms / $lef_ohms}]
        incr vias
        break
      }
    }
  }
  puts "via resistance: $name $lef_ohms -> $ohms ohm per cut, $vias fixed vias"
}
close $stream

# parasitics
define_process_corner -ext_model_index 0 $::env(RC_CORNER)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF_OUT)
