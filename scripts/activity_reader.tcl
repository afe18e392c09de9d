# The activity file holds the nets of the flat netlist, not the pins of each cell, so every pin on a net takes
# that net's toggle density and duty. Any line that is not part of the format is an error, and so is a net of
# the scope that the design lacks.
proc read_activity {file_name scope} {
  set stream [open $file_name]
  set path {}
  set depth 0
  set in_net 0
  set duration 0
  set tick 0
  set line_number 0
  set nets_read 0
  set nets_other_scope 0
  set missing {}
  set annotated [dict create]
  try {
    while {[gets $stream line] >= 0} {
      incr line_number
      set line [string trim $line]
      if {$line eq ""} {
        continue
      }
      if {$line eq ")"} {
        if {$depth == 0} {
          error "$file_name:$line_number: unbalanced parenthesis"
        }
        incr depth -1
        if {$in_net} {
          set in_net 0
        } elseif {$depth > 0} {
          set path [lrange $path 0 end-1]
        }
        continue
      }

      # net lines
      if {$in_net} {
        if {![regexp {^\((\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX ([0-9]+)\) \(TC ([0-9]+)\)( \(IG [0-9]+\))?\)$} \
            $line -> name t0 t1 tx toggles]} {
          error "$file_name:$line_number: unparsed line: $line"
        }
        if {$t0 + $t1 + $tx != $duration} {
          error "$file_name:$line_number: T0 + T1 + TX differs from the duration $duration"
        }
        if {[join $path /] ne $scope} {
          incr nets_other_scope
          continue
        }
        incr nets_read
        regsub -all {\\(.)} $name {\1} name
        set net [sta::find_net $name]
        if {$net eq "NULL" || $net eq ""} {
          lappend missing $name
          continue
        }
        set density [expr {$toggles / ($duration * $tick)}]
        set duty [expr {double($t1) / $duration}]
        foreach pin [get_pins -quiet -of_objects $net] {
          sta::set_power_pin_activity $pin $density $duty
          dict set annotated [get_full_name $pin] 1
        }
        foreach port [get_ports -quiet -of_objects $net] {
          sta::set_power_pin_activity [sta::find_pin [get_full_name $port]] $density $duty
          dict set annotated [get_full_name $port] 1
        }
        continue
      }

      # header and sections
      if {[regexp {^\(SAIFILE$} $line]} {
        incr depth
      } elseif {[regexp {^\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)( [^()]*)?\)$} \
          $line]} {
      } elseif {[regexp {^\(TIMESCALE ([0-9]+) ?(s|ms|us|ns|ps|fs)\)$} $line -> scale unit]} {
        set tick [expr {$scale * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
      } elseif {[regexp {^\(DURATION ([0-9]+)\)$} $line -> duration]} {
      } elseif {[regexp {^\(INSTANCE (\S+)( "[^"]*")?$} $line -> instance]} {
        incr depth
        lappend path $instance
      } elseif {$line eq "(NET"} {
        if {$duration == 0 || $tick == 0} {
          error "$file_name:$line_number: nets before the duration and time scale"
        }
        incr depth
        set in_net 1
      } else {
        error "$file_name:$line_number: unparsed line: $line"
      }
    }
  } finally {
    close $stream
  }

  # completeness
  if {$depth != 0} {
    error "$file_name ends inside $depth open sections, so it is cut short"
  }
  if {$nets_read == 0} {
    error "no nets for scope $scope in $file_name"
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] of $nets_read nets of the activity file are not in the layout, first [lindex $missing 0]"
  }
  return [dict create window_ns [expr {$duration * $tick * 1e9}] nets_read $nets_read \
    nets_other_scope $nets_other_scope annotated $annotated]
}
