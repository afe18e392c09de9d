# Slacks of the endpoints that a metal patch drives, at one corner and in one mode. The sign-off's slack check
# judges every endpoint; this report names the patched ones for the run record. One corner is loaded a session,
# so that no corner's delays mix with another's. make eco-patched-paths runs it; by hand:
#
#   LAYOUT_DEF=.../6_final.def LAYOUT_SPEF=.../6_final_slow.spef CORNER=slow MODE=func \
#   PINS='spare_046_flop/D ...' openroad -threads 1 -exit -no_init eco/patched_paths.tcl
#
# CORNER is a corner of scripts/kit_views.tcl, MODE a constraint file of constraints/ (func, shift, mbist),
# PINS a list of pin patterns, each of which must match one pin. Prints one line a pin; exits 1 where a pin is
# missing.
set project [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(CORNER)

source $project/scripts/kit_views.tcl
read_kit_views both $corner

read_def $::env(LAYOUT_DEF)
read_sdc $project/constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

foreach pattern $::env(PINS) {
  set pin [get_pins $pattern]
  if {[llength $pin] != 1} {
    puts "paths: FAIL no pin $pattern"
    exit 1
  }
  puts [format "paths: %-5s %-16s %-50s setup %s hold %s" $::env(MODE) $corner $pattern \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
