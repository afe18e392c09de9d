# antennas
# the router's own repair leaves ratios just under the limit, which the kit's deck can still flag
# The adc pad nets are dont_touch so that hold repair never delays one clock edge's registers for the other's,
# which also keeps the repair's diodes off them. They are released for this repair alone.
set held_pad_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_pad_adc_data_* [$inst getName]]} {
    set pad_net [[$inst findITerm p2c] getNet]
    if {[$pad_net isDoNotTouch]} {
      $pad_net setDoNotTouch 0
      lappend held_pad_nets $pad_net
    }
  }
}
repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
foreach pad_net $held_pad_nets {
  $pad_net setDoNotTouch 1
}
utl::info FLW 990 "[llength $held_pad_nets] adc pad nets released for antenna repair"
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
