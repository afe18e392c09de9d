proc adc_pad_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match u_pad_adc_data_* [$inst getName]]} {
      lappend nets [[$inst findITerm p2c] getNet]
    }
  }
  return $nets
}
