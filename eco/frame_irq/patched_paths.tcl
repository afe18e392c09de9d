# Slacks of the endpoints that the frame interrupt patch drives, at one corner and in one mode, in OpenROAD.
# The sign-off's slack check judges every endpoint; this report names the patched ones for the run record.
# One corner is loaded a session, so that no corner's delays mix with another's.
#
#   LAYOUT_DEF=.../6_final.def LAYOUT_SPEF=.../6_final_slow.spef CORNER=slow_1p08V_125C MODE=func \
#   PINS='spare_046_flop/D ...' openroad -threads 1 -exit -no_init eco/frame_irq/patched_paths.tcl
#
# CORNER is slow_1p08V_125C or fast_1p32V_m40C, MODE a constraint file of constraints/ (func, shift, mbist),
# PINS a list of pin patterns, each of which must match one pin. Prints one line a pin; exits 1 where a pin is
# missing.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set project [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set corner $::env(CORNER)
# the pads' and SRAMs' views of each corner
set io [dict get {slow_1p08V_125C slow_1p08V_3p0V_125C fast_1p32V_m40C fast_1p32V_3p6V_m40C} $corner]
set sram [dict get {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C} $corner]

foreach lef [concat $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef \
    [glob $kit/sg13g2_sram/lef/RM_IHPSG13_1P_*_c2_bm_bist.lef]] {
  read_lef $lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$io.lib
foreach lib [glob $kit/sg13g2_sram/lib/RM_IHPSG13_1P_*_c2_bm_bist_$sram.lib] {
  read_liberty $lib
}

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
