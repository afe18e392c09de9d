set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# spare clusters
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> prefix]} {
    dict lappend clusters $prefix $inst
  }
}
set cluster_count [dict size $clusters]
if {$cluster_count == 0} {
  utl::error FLW 955 "no spare cells to place"
}

# logic area on a fine grid, as the first placement left it
# every bin of the coarse grid is split four ways each side, and each fine cell keeps its area and centroid
set bins $::env(SPARE_BINS)
set fine [expr {4 * $bins}]
set fine_width [expr {double([$core dx]) / $fine}]
set fine_height [expr {double([$core dy]) / $fine}]
set total_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![$inst isPlaced] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set i [expr {min($fine - 1, max(0, int(($x - [$core xMin]) / $fine_width)))}]
  set j [expr {min($fine - 1, max(0, int(($y - [$core yMin]) / $fine_height)))}]
  set area [expr {double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
  foreach key [list fine_area($i,$j) fine_x($i,$j) fine_y($i,$j)] value [list $area [expr {$area * $x}] [expr {$area * $y}]] {
    if {![info exists $key]} {
      set $key 0.0
    }
    set $key [expr {[set $key] + $value}]
  }
  set total_area [expr {$total_area + $area}]
}

# clusters by bin
# A bin whose cells cover at least 0.5% of it gets one cluster, and the rest follow the logic area by the largest
# remainder, so that the dense logic of the FFT, the channelizer and the label table gets more.
set bin_area_um2 [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu) / ($bins * $bins)}]
set shares {}
set assigned 0
for {set bx 0} {$bx < $bins} {incr bx} {
  for {set by 0} {$by < $bins} {incr by} {
    set area 0.0
    for {set i [expr {4 * $bx}]} {$i < 4 * $bx + 4} {incr i} {
      for {set j [expr {4 * $by}]} {$j < 4 * $by + 4} {incr j} {
        if {[info exists fine_area($i,$j)]} {
          set area [expr {$area + $fine_area($i,$j)}]
        }
      }
    }
    set bin_logic($bx,$by) $area
    set cluster_share($bx,$by) [expr {$area >= 0.005 * $bin_area_um2 ? 1 : 0}]
    incr assigned $cluster_share($bx,$by)
  }
}
if {$assigned > $cluster_count} {
  utl::error FLW 956 "$assigned bins hold logic, more than the $cluster_count spare clusters"
}
set rest [expr {$cluster_count - $assigned}]
set remainders {}
set given 0
foreach key [array names bin_logic] {
  set exact [expr {$rest * $bin_logic($key) / $total_area}]
  set whole [expr {int($exact)}]
  incr cluster_share($key) $whole
  incr given $whole
  lappend remainders [list $key [expr {$exact - $whole}]]
}
foreach item [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$rest - $given - 1}]] {
  incr cluster_share([lindex $item 0])
}

# targets within each bin
# the fine cells of a bin are grouped round its clusters by a few weighted k-means steps
set targets {}
foreach key [lsort [array names cluster_share]] {
  set k $cluster_share($key)
  if {$k == 0} {
    continue
  }
  lassign [split $key ,] bx by
  set points {}
  for {set i [expr {4 * $bx}]} {$i < 4 * $bx + 4} {incr i} {
    for {set j [expr {4 * $by}]} {$j < 4 * $by + 4} {incr j} {
      if {[info exists fine_area($i,$j)] && $fine_area($i,$j) > 0} {
        lappend points [list [expr {$fine_x($i,$j) / $fine_area($i,$j)}] [expr {$fine_y($i,$j) / $fine_area($i,$j)}] $fine_area($i,$j)]
      }
    }
  }
  set points [lsort -real -decreasing -index 2 $points]
  set centres {}
  for {set c 0} {$c < $k} {incr c} {
    lappend centres [lrange [lindex $points [expr {$c % [llength $points]}]] 0 1]
  }
  for {set step 0} {$step < 10} {incr step} {
    for {set c 0} {$c < $k} {incr c} {
      set sum_a($c) 0.0
      set sum_x($c) 0.0
      set sum_y($c) 0.0
    }
    foreach point $points {
      lassign $point px py pa
      set nearest 0
      set best Inf
      for {set c 0} {$c < $k} {incr c} {
        lassign [lindex $centres $c] cx cy
        set distance [expr {hypot($px - $cx, $py - $cy)}]
        if {$distance < $best} {
          set best $distance
          set nearest $c
        }
      }
      set sum_a($nearest) [expr {$sum_a($nearest) + $pa}]
      set sum_x($nearest) [expr {$sum_x($nearest) + $pa * $px}]
      set sum_y($nearest) [expr {$sum_y($nearest) + $pa * $py}]
    }
    for {set c 0} {$c < $k} {incr c} {
      if {$sum_a($c) > 0} {
        lset centres $c [list [expr {$sum_x($c) / $sum_a($c)}] [expr {$sum_y($c) / $sum_a($c)}]]
      }
    }
  }
  lappend targets {*}$centres
}

# coverage
# Where logic lies farther than 250 um from every target, the target that stands closest to another one moves
# there, so that sparse logic in the channels between macros is reached as well.
set cover_reach [expr {250.0 * $dbu}]
for {set round 0} {$round < 50} {incr round} {
  set worst 0.0
  set worst_point {}
  foreach key [array names fine_area] {
    if {$fine_area($key) <= 0} {
      continue
    }
    set px [expr {$fine_x($key) / $fine_area($key)}]
    set py [expr {$fine_y($key) / $fine_area($key)}]
    set nearest Inf
    foreach target $targets {
      lassign $target tx ty
      set nearest [expr {min($nearest, abs($px - $tx) + abs($py - $ty))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point [list $px $py]
    }
  }
  if {$worst <= $cover_reach} {
    break
  }
  set closest -1
  set closest_gap Inf
  for {set a 0} {$a < [llength $targets]} {incr a} {
    lassign [lindex $targets $a] ax ay
    for {set b [expr {$a + 1}]} {$b < [llength $targets]} {incr b} {
      lassign [lindex $targets $b] bx by
      set gap [expr {abs($ax - $bx) + abs($ay - $by)}]
      if {$gap < $closest_gap} {
        set closest_gap $gap
        set closest $a
      }
    }
  }
  if {$closest_gap >= $worst} {
    break
  }
  lset targets $closest $worst_point
}
utl::info FLW 954 "$round spare cluster targets moved to logic beyond [expr {$cover_reach / $dbu}] um of any cluster"

# free row spans
# rows are already cut round the macros and their halos, and the fixed clock trunk and root cells are kept clear
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] in {FIRM FIXED LOCKED}} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# placement of each cluster in one row, nearest its target
set reach [expr {100 * $dbu}]
set placed {}
foreach prefix [lsort [dict keys $clusters]] target $targets {
  set cells [dict get $clusters $prefix]
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  lassign $target tx ty
  set best {}
  set best_cost Inf
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1 orient site
    if {abs(($y0 + $y1) / 2.0 - $ty) > $reach || $x1 - $x0 < $width} {
      continue
    }
    set x [expr {max($x0, min($x1 - $width, round($tx - $width / 2.0)))}]
    set x [expr {$x0 + (($x - $x0) / $site) * $site}]
    for {set attempt 0} {$attempt < 20} {incr attempt} {
      set blocker {}
      foreach box $taken {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $x + $width > $bx0 && $y0 < $by1 && $y1 > $by0} {
          set blocker $box
          break
        }
      }
      if {$blocker eq ""} {
        break
      }
      # step past the blocker on the side nearer the target
      lassign $blocker bx0 by0 bx1 by1
      if {$tx >= ($bx0 + $bx1) / 2.0} {
        set x [expr {$x0 + (($bx1 - $x0 + $site - 1) / $site) * $site}]
      } else {
        set x [expr {$x0 + (($bx0 - $width - $x0) / $site) * $site}]
      }
      if {$x < $x0 || $x + $width > $x1} {
        break
      }
    }
    if {$blocker ne "" || $x < $x0 || $x + $width > $x1} {
      continue
    }
    set cost [expr {abs($x + $width / 2.0 - $tx) + abs(($y0 + $y1) / 2.0 - $ty)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $x $y0 $orient [expr {$y1 - $y0}]]
    }
  }
  if {$best eq ""} {
    utl::error FLW 957 "no free row span for $prefix within [expr {$reach / $dbu}] um of its target"
  }
  lassign $best x y orient height
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
  lappend taken [list [lindex $best 0] $y $x [expr {$y + $height}]]
  lappend placed [list [expr {([lindex $best 0] + $x) / 2.0}] [expr {$y + $height / 2.0}]]
}

# reach of the clusters at the first placement
set farthest 0.0
foreach key [array names fine_area] {
  if {$fine_area($key) <= 0} {
    continue
  }
  set px [expr {$fine_x($key) / $fine_area($key)}]
  set py [expr {$fine_y($key) / $fine_area($key)}]
  set nearest Inf
  foreach centre $placed {
    lassign $centre cx cy
    set nearest [expr {min($nearest, abs($px - $cx) + abs($py - $cy))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
}
set per_bin {}
for {set by [expr {$bins - 1}]} {$by >= 0} {incr by -1} {
  set line {}
  for {set bx 0} {$bx < $bins} {incr bx} {
    lappend line $cluster_share($bx,$by)
  }
  lappend per_bin [join $line " "]
}
utl::info FLW 958 "$cluster_count spare clusters placed, planned by bin from the north row down: [join $per_bin { / }]"
utl::info FLW 959 [format "logic centroids lie at most %.0f um (Manhattan) from a spare cluster" [expr {$farthest / $dbu}]]
