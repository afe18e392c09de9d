source [file dirname [info script]]/kit_views.tcl
read_kit_views lef
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# cluster centres
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> prefix]} {
    set box [$inst getBBox]
    dict lappend clusters $prefix [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
if {[dict size $clusters] == 0} {
  puts "spare image: FAIL no spare cells in $::env(DEF_IN)"
  exit 1
}

# spare cells highlighted, each cluster marked, and a caption below the die
# labels and highlights are drawn only when the tool runs with its GUI (openroad -gui)
if {![gui::enabled]} {
  puts "spare image: FAIL the picture needs openroad -gui"
  exit 1
}
select -type Inst -name spare_* -highlight 0
gui::clear_selections
dict for {prefix boxes} $clusters {
  set x0 Inf
  set x1 -Inf
  set y 0
  foreach {bx0 by0 bx1 by1} $boxes {
    set x0 [expr {min($x0, $bx0)}]
    set x1 [expr {max($x1, $bx1)}]
    set y $by0
  }
  gui::add_label [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {$y / double($dbu)}] "+" center yellow 24
}
set x_max [expr {[$die xMax] / double($dbu)}]
gui::add_label 20 -65 "[dict size $clusters] spare cell clusters (+), each of nine cells and three tie cells" \
  "bottom left" white 16
save_image -area [list 0 -140 $x_max [expr {[$die yMax] / double($dbu)}]] -width 800 \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_OUT)
exit 0
