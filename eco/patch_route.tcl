source [file dirname [file dirname [file normalize [info script]]]]/scripts/kit_views.tcl
read_kit_views lef
read_def $::env(START_DEF)
set block [ord::get_db_block]

proc find_object {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {[ \\[ ] \\] $ \\$} $name]]
  }
  return $object
}

# rewire the pins that the patch names
set touched [dict create]
set handle [open $::env(PATCH_FILE)]
set rows 0
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 4} {
    error "patch: not four fields: $line"
  }
  lassign $fields instance_name role pin_name net_name
  set instance [find_object Inst $instance_name]
  if {$instance eq "NULL"} {
    error "patch: no instance $instance_name"
  }
  set iterm [$instance findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "patch: $instance_name has no pin $pin_name"
  }
  set net [find_object Net $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
  incr rows
}
close $handle
puts "patch: $rows pins connected, [dict size $touched] nets touched"

# the touched nets lose their wiring and are routed again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "patch: supply net $name touched"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set handle [open $::env(TOUCHED_FILE) w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle
write_def $::env(PATCHED_DEF)

# Every other net is held as special wiring, so that the router sees it as fixed and routes the patch nets alone.
# The router also moves untouched neighbours and the clock trunks otherwise, and marking wires FIXED does not stop it.
set held 0
set shapes 0
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::new_dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::delete_dbWireShapeItr $iterator
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "hold: $held nets held as special wiring, $shapes shapes"

# The router does not see the fill shapes of the DEF, and it keeps only the wire spacing (0.21 um on Metal2 and
# Metal3) to an obstruction, where the kit asks 0.42 um from fill to wiring (M2Fil.c, M3Fil.c). Each fill shape
# is therefore an obstruction of its layer, grown by the difference, while the patch nets are routed.
set grow 210
set fills 0
foreach fill [$block getFills] {
  set box [$fill getRect]
  odb::dbObstruction_create $block [$fill getTechLayer] [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
  incr fills
}
puts "hold: $fills fill shapes held as obstructions"

# route the patch nets on the revision's layers
set_routing_layers -signal $::env(ROUTE_LAYERS)
global_route -verbose
set_thread_count $::env(THREADS)
detailed_route -output_drc $::env(ROUTE_DRC_REPORT) -verbose 1
check_antennas -report_file $::env(ANTENNA_REPORT)

# Only the patch nets' new wiring is taken from this session, so the held nets drop their special wiring before
# the DEF is written. Some held shapes, such as patches, have odd sizes that special wiring cannot be written with.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    $net destroySWires
    $net clearSpecial
  }
}
write_def $::env(ROUTED_DEF)
