# functional and shift modes at both corners
# The repair after the clock tree and the hold round on the routed database time both modes at once. The
# rising-edge ADC capture registers need hold delay in scan shift and have little setup slack to give in the
# functional mode, so a round that saw one mode alone would break what the other needs.
set ::clock_tree_built 1
set_mode shift
read_sdc $::env(SHIFT_REPAIR_SDC)
set_propagated_clock [all_clocks]
set_mode func
read_sdc $::env(CLOCK_REPAIR_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  set parasitics {}
  if {[info exists ::repair_parasitics]} {
    # The scenes of the corners themselves stay in the session under the first mode, and without the file they
    # would be timed with no wires at all.
    read_spef -corner $corner $::repair_parasitics($corner)
    read_spef -name routed_$corner $::repair_parasitics($corner)
    set parasitics [list -spef routed_$corner]
  }
  foreach mode {func shift} {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES) {*}$parasitics
  }
}
