# instance	pin	net	driver of a start net, or new
spare_g39_inv_4	A	eco_net04463	eco35732/Y
spare_g39_inv_4	Y	u_report_queue/check_ok_n	new
spare_g46_a21oi_1	A1	_01388_	_32455_/Y
spare_g46_a21oi_1	A2	u_report_queue/check_ok_n	new
spare_g46_a21oi_1	B1	u_report_queue/check_error_seen	new
spare_g46_a21oi_1	Y	u_report_queue/check_error_hold_n	new
spare_g46_inv_4	A	u_report_queue/check_error_hold_n	new
spare_g46_inv_4	Y	u_report_queue/check_error_next	new
spare_g46_sdfrbpq_1	D	u_report_queue/check_error_next	new
spare_g46_sdfrbpq_1	CLK	clknet_leaf_0__00398_	clkbuf_leaf_0__00398_/X
spare_g46_sdfrbpq_1	RESET_B	reset_tree_1_1_845_out	reset_tree_1_1_845/X
spare_g46_sdfrbpq_1	Q	u_report_queue/check_error_seen	new
spare_g46_buf_8	A	u_report_queue/check_error_seen	new
spare_g46_buf_8	X	check_error_seen_repeat1	new
spare_g35_buf_8	A	check_error_seen_repeat1	new
spare_g35_buf_8	X	check_error_seen_repeat2	new
spare_g32_sdfrbpq_1	D	check_error_seen_repeat2	new
spare_g32_sdfrbpq_1	CLK	clknet_leaf_0__00389_	clkbuf_leaf_0__00389_/X
spare_g32_inv_1	Y	u_apb_regs/snapshot_reset_off	new
spare_g32_sdfrbpq_1	RESET_B	u_apb_regs/snapshot_reset_off	new
spare_g32_sdfrbpq_1	Q	u_apb_regs/snapshot_q[15]	new
spare_g40_a22oi_1	A1	_03297_	_34364_/Y
spare_g40_a22oi_1	A2	u_apb_regs/snapshot_q[15]	new
spare_g40_a22oi_1	B1	net3418	rebuffer3418/X
spare_g40_a22oi_1	B2	_01352_	_32419_/Y
spare_g40_a22oi_1	Y	u_apb_regs/prdata_next_16_n	new
spare_g40_nand3_1	A	_03364_	_34431_/Y
spare_g40_nand3_1	B	_03365_	_34432_/Y
spare_g40_nand3_1	C	u_apb_regs/prdata_next_16_n	new
spare_g40_nand3_1	Y	u_apb_regs/prdata_next[16]	new
u_apb_regs/prdata_q[16]$_DFF_PP0_	D	u_apb_regs/prdata_next[16]	new
