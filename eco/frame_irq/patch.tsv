# Netlist patch of the frame interrupt revision, on the routed layout of release 1.1. Written by hand from the
# fan-in of the changed registers in the 1.1 netlist: the read selections, write strobe and read qualifier below
# were found there by their logic function. Each row connects one pin. Spare cells keep their names and cells;
# the role says what each becomes. A net that the layout lacks is created.
# instance	role	pin	net

# frame header strobe, beside the framer
spare_076_nand2	header_n = !(fb_valid & fb_start)	A	u_core.u_spectral.u_framer.fb_valid
spare_076_nand2	header_n = !(fb_valid & fb_start)	B	u_core.u_spectral.u_framer.fb_start
spare_076_nand2	header_n = !(fb_valid & fb_start)	Y	frame_irq_header_n
spare_076_inv4	header = !header_n	A	frame_irq_header_n
spare_076_inv4	header = !header_n	Y	frame_irq_header

# STATUS clock gate enable gains the header
spare_046_nor2	enable_n = !(enable | header)	A	_022671_
spare_046_nor2	enable_n = !(enable | header)	B	frame_irq_header
spare_046_nor2	enable_n = !(enable | header)	Y	frame_irq_status_enable_n
spare_046_inv	status gate enable	A	frame_irq_status_enable_n
spare_046_inv	status gate enable	Y	frame_irq_status_enable
u_core.u_regs.u_status_gate.u_cell	STATUS clock gate	GATE	frame_irq_status_enable

# STATUS bit 7, frame_started
spare_046_inv4	write_status = !write_status_n	A	_022629_
spare_046_inv4	write_status = !write_status_n	Y	frame_irq_write_status
spare_046_nand2	clear_n = !(write_status & wdata[7])	A	frame_irq_write_status
spare_046_nand2	clear_n = !(write_status & wdata[7])	B	u_core.u_regs.access_wdata[7]
spare_046_nand2	clear_n = !(write_status & wdata[7])	Y	frame_irq_clear_n
spare_046_aoi21	next_n = !((frame_started & clear_n) | header)	A1	u_core.u_regs.frame_started
spare_046_aoi21	next_n = !((frame_started & clear_n) | header)	A2	frame_irq_clear_n
spare_046_aoi21	next_n = !((frame_started & clear_n) | header)	B1	frame_irq_header
spare_046_aoi21	next_n = !((frame_started & clear_n) | header)	Y	frame_irq_started_next_n
spare_044_inv	frame_started next state	A	frame_irq_started_next_n
spare_044_inv	frame_started next state	Y	frame_irq_started_next
spare_046_flop	frame_started	D	frame_irq_started_next
spare_046_flop	frame_started	CLK	clknet_0__000970_
spare_046_flop	frame_started	RESET_B	net20503
spare_046_flop	frame_started	Q	u_core.u_regs.frame_started

# IRQ_MASK bit 7, irq_mask_frame
spare_045_flop	irq_mask_frame	D	u_core.u_regs.access_wdata[7]
spare_045_flop	irq_mask_frame	CLK	clknet_0__000972_
spare_045_flop	irq_mask_frame	RESET_B	net20405
spare_045_flop	irq_mask_frame	Q	u_core.u_regs.irq_mask_frame

# interrupt
spare_044_aoi21	irq_next_n = !((frame_started & irq_mask_frame) | irq_next_old)	A1	u_core.u_regs.frame_started
spare_044_aoi21	irq_next_n = !((frame_started & irq_mask_frame) | irq_next_old)	A2	u_core.u_regs.irq_mask_frame
spare_044_aoi21	irq_next_n = !((frame_started & irq_mask_frame) | irq_next_old)	B1	_022430_
spare_044_aoi21	irq_next_n = !((frame_started & irq_mask_frame) | irq_next_old)	Y	frame_irq_irq_next_n
spare_044_inv4	irq next state	A	frame_irq_irq_next_n
spare_044_inv4	irq next state	Y	frame_irq_irq_next
u_core.u_regs.irq$_DFF_PN0_	interrupt register	D	frame_irq_irq_next

# read data bit 7 of STATUS and IRQ_MASK
spare_045_mux2	mask_read = select_irq_mask & irq_mask_frame	S	_022630_
spare_045_mux2	mask_read = select_irq_mask & irq_mask_frame	A0	_022630_
spare_045_mux2	mask_read = select_irq_mask & irq_mask_frame	A1	u_core.u_regs.irq_mask_frame
spare_045_mux2	mask_read = select_irq_mask & irq_mask_frame	X	frame_irq_mask_read
spare_046_mux2	bit7_read = select_status ? frame_started : mask_read	S	_022628_
spare_046_mux2	bit7_read = select_status ? frame_started : mask_read	A0	frame_irq_mask_read
spare_046_mux2	bit7_read = select_status ? frame_started : mask_read	A1	u_core.u_regs.frame_started
spare_046_mux2	bit7_read = select_status ? frame_started : mask_read	X	frame_irq_bit7_read
spare_045_aoi21	rdata7_n = !((register_read & bit7_read) | rdata7_old)	A1	_021395_
spare_045_aoi21	rdata7_n = !((register_read & bit7_read) | rdata7_old)	A2	frame_irq_bit7_read
spare_045_aoi21	rdata7_n = !((register_read & bit7_read) | rdata7_old)	B1	_042636_
spare_045_aoi21	rdata7_n = !((register_read & bit7_read) | rdata7_old)	Y	frame_irq_rdata7_n
spare_045_inv	read data bit 7	A	frame_irq_rdata7_n
spare_045_inv	read data bit 7	Y	frame_irq_rdata7
u_core.u_regs.spi_ack_rdata[7]$_DFF_PN0_	read data register	D	frame_irq_rdata7

# ID 0x534F4D02: bits 0 and 1 of an ID read are inverted
spare_044_mux2	id_read = select_id & register_read	S	_021385_
spare_044_mux2	id_read = select_id & register_read	A0	_021385_
spare_044_mux2	id_read = select_id & register_read	A1	_021395_
spare_044_mux2	id_read = select_id & register_read	X	frame_irq_id_read
spare_045_xor2	rdata0 = rdata0_old ^ id_read	A	_042619_
spare_045_xor2	rdata0 = rdata0_old ^ id_read	B	frame_irq_id_read
spare_045_xor2	rdata0 = rdata0_old ^ id_read	X	frame_irq_rdata0
u_core.u_regs.spi_ack_rdata[0]$_DFF_PN0_	read data register	D	frame_irq_rdata0
spare_046_xor2	rdata1 = rdata1_old ^ id_read	A	_042623_
spare_046_xor2	rdata1 = rdata1_old ^ id_read	B	frame_irq_id_read
spare_046_xor2	rdata1 = rdata1_old ^ id_read	X	frame_irq_rdata1
u_core.u_regs.spi_ack_rdata[1]$_DFF_PN0_	read data register	D	frame_irq_rdata1

# scan: frame_started into chain 7 after pixel_drops[3], irq_mask_frame into chain 6 after fail_addr[106]
spare_046_flop	frame_started	SCE	net11217
spare_046_flop	frame_started	SCD	u_core.u_regs.pixel_drops[3]
u_core.u_regs.frame_drops[7]$_DFF_PN0_	next flop of chain 7	SCD	u_core.u_regs.frame_started
spare_045_flop	irq_mask_frame	SCE	net11936
spare_045_flop	irq_mask_frame	SCD	u_core.u_mbist.fail_addr[106]
u_core.u_mbist.fail_addr[36]$_DFFE_PN0P_	next flop of chain 6	SCD	u_core.u_regs.irq_mask_frame
