# antennas
# the router's own repair leaves ratios just under the limit, which the kit's deck can still flag
# The adc pad nets are dont_touch so that hold repair never delays one clock edge's registers for the other's,
# which also keeps the antenna repair's diodes off them. No timing repair runs from here to the routed hold round,
# so they are released for the antenna repairs of this stage and of the detailed router, and that round holds
# them again.
source [file join [file dirname [info script]] adc_pad_nets.tcl]
set released 0
foreach pad_net [adc_pad_nets [ord::get_db_block]] {
  if {[$pad_net isDoNotTouch]} {
    $pad_net setDoNotTouch 0
    incr released
  }
}
repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
utl::info FLW 990 "$released adc pad nets released for antenna repair"
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
