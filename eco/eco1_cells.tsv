# ECO 1's added cells, less repair buffers and diodes, written from flow/eco1.tcl and its run record; each anchor is a register or port of release 1.3 that the cell connects to. The count's cells are given drive 1, because the run record keeps none of their drives.
name	cell	role	anchors
u_residual.error_clip	sdfxtp_1	error_clip register	u_residual.error_clip
u_residual.crossing_clip	sdfxtp_1	crossing_clip register	u_residual.crossing_clip
u_regs_sync.clip_count[0]	sdfrtp_1	clip_count register	u_regs_sync.clip_count[0]
u_regs_sync.clip_count[1]	sdfrtp_1	clip_count register	u_regs_sync.clip_count[1]
u_regs_sync.clip_count[2]	sdfrtp_1	clip_count register	u_regs_sync.clip_count[2]
u_regs_sync.clip_count[3]	sdfrtp_1	clip_count register	u_regs_sync.clip_count[3]
u_regs_sync.clip_count[4]	sdfrtp_1	clip_count register	u_regs_sync.clip_count[4]
u_regs_sync.clip_count[5]	sdfrtp_1	clip_count register	u_regs_sync.clip_count[5]
u_regs_sync.clip_count[6]	sdfrtp_1	clip_count register	u_regs_sync.clip_count[6]
eco1_clamp	or4_1	error_clip data, clamp of I or Q	u_residual.error_clip u_residual.error_i[11] u_residual.error_q[11]
eco1_crossing_clip	and3b_1	crossing_clip data	u_residual.crossing_clip u_residual.error_clip u_residual.error_bypass u_regs_sync.active_cancel_en
eco1_clip	and2_1	clip	u_residual.crossing_valid u_residual.crossing_clip
eco1_status_enable	or2_1	status clock gate enable	inst:u_regs_sync.u_status_gate.u_cell
eco1_count_1	nand2_1	clip_count next state	u_regs_sync.clip_count[0] u_regs_sync.clip_count[1] u_regs_sync.clip_count[2] u_regs_sync.clip_count[3] u_regs_sync.clip_count[4] u_regs_sync.clip_count[5] u_regs_sync.clip_count[6]
eco1_count_2	nand2_1	clip_count next state	u_regs_sync.clip_count[0] u_regs_sync.clip_count[1] u_regs_sync.clip_count[2] u_regs_sync.clip_count[3] u_regs_sync.clip_count[4] u_regs_sync.clip_count[5] u_regs_sync.clip_count[6]
eco1_count_3	nand2_1	clip_count next state	u_regs_sync.clip_count[0] u_regs_sync.clip_count[1] u_regs_sync.clip_count[2] u_regs_sync.clip_count[3] u_regs_sync.clip_count[4] u_regs_sync.clip_count[5] u_regs_sync.clip_count[6]
eco1_count_4	nand2_1	clip_count next state	u_regs_sync.clip_count[0] u_regs_sync.clip_count[1] u_regs_sync.clip_count[2] u_regs_sync.clip_count[3] u_regs_sync.clip_count[4] u_regs_sync.clip_count[5] u_regs_sync.clip_count[6]
eco1_count_5	nand2_1	clip_count next state	u_regs_sync.clip_count[0] u_regs_sync.clip_count[1] u_regs_sync.clip_count[2] u_regs_sync.clip_count[3] u_regs_sync.clip_count[4] u_regs_sync.clip_count[5] u_regs_sync.clip_count[6]
eco1_count_6	nand2_1	clip_count next state	u_regs_sync.clip_count[0] u_regs_sync.clip_count[1] u_regs_sync.clip_count[2] u_regs_sync.clip_count[3] u_regs_sync.clip_count[4] u_regs_sync.clip_count[5] u_regs_sync.clip_count[6]
eco1_count_7	nor2_1	clip_count next state	u_regs_sync.clip_count[0] u_regs_sync.clip_count[1] u_regs_sync.clip_count[2] u_regs_sync.clip_count[3] u_regs_sync.clip_count[4] u_regs_sync.clip_count[5] u_regs_sync.clip_count[6]
eco1_count_8	nor2_1	clip_count next state	u_regs_sync.clip_count[0] u_regs_sync.clip_count[1] u_regs_sync.clip_count[2] u_regs_sync.clip_count[3] u_regs_sync.clip_count[4] u_regs_sync.clip_count[5] u_regs_sync.clip_count[6]
eco1_count_9	nor2_1	clip_count next state	u_regs_sync.clip_count[0] u_regs_sync.clip_count[1] u_regs_sync.clip_count[2] u_regs_sync.clip_count[3] u_regs_sync.clip_count[4] u_regs_sync.clip_count[5] u_regs_sync.clip_count[6]
eco1_count_10	nor2_1	clip_count next state	u_regs_sync.clip_count[0] u_regs_sync.clip_count[1] u_regs_sync.clip_count[2] u_regs_sync.clip_count[3] u_regs_sync.clip_count[4] u_regs_sync.clip_count[5] u_regs_sync.clip_count[6]
eco1_count_11	nor2_1	clip_count next state	u_regs_sync.clip_count[0] u_regs_sync.clip_count[1] u_regs_sync.clip_count[2] u_regs_sync.clip_count[3] u_regs_sync.clip_count[4] u_regs_sync.clip_count[5] u_regs_sync.clip_count[6]
eco1_count_12	nor2_1	clip_count next state	u_regs_sync.clip_count[0] u_regs_sync.clip_count[1] u_regs_sync.clip_count[2] u_regs_sync.clip_count[3] u_regs_sync.clip_count[4] u_regs_sync.clip_count[5] u_regs_sync.clip_count[6]
eco1_count_13	inv_1	clip_count next state	u_regs_sync.clip_count[0] u_regs_sync.clip_count[1] u_regs_sync.clip_count[2] u_regs_sync.clip_count[3] u_regs_sync.clip_count[4] u_regs_sync.clip_count[5] u_regs_sync.clip_count[6]
eco1_count_14	inv_1	clip_count next state	u_regs_sync.clip_count[0] u_regs_sync.clip_count[1] u_regs_sync.clip_count[2] u_regs_sync.clip_count[3] u_regs_sync.clip_count[4] u_regs_sync.clip_count[5] u_regs_sync.clip_count[6]
eco1_count_15	inv_1	clip_count next state	u_regs_sync.clip_count[0] u_regs_sync.clip_count[1] u_regs_sync.clip_count[2] u_regs_sync.clip_count[3] u_regs_sync.clip_count[4] u_regs_sync.clip_count[5] u_regs_sync.clip_count[6]
eco1_count_16	inv_1	clip_count next state	u_regs_sync.clip_count[0] u_regs_sync.clip_count[1] u_regs_sync.clip_count[2] u_regs_sync.clip_count[3] u_regs_sync.clip_count[4] u_regs_sync.clip_count[5] u_regs_sync.clip_count[6]
eco1_count_17	and3_1	clip_count next state	u_regs_sync.clip_count[0] u_regs_sync.clip_count[1] u_regs_sync.clip_count[2] u_regs_sync.clip_count[3] u_regs_sync.clip_count[4] u_regs_sync.clip_count[5] u_regs_sync.clip_count[6]
eco1_count_18	and3_1	clip_count next state	u_regs_sync.clip_count[0] u_regs_sync.clip_count[1] u_regs_sync.clip_count[2] u_regs_sync.clip_count[3] u_regs_sync.clip_count[4] u_regs_sync.clip_count[5] u_regs_sync.clip_count[6]
eco1_count_19	a31oi_1	clip_count next state	u_regs_sync.clip_count[0] u_regs_sync.clip_count[1] u_regs_sync.clip_count[2] u_regs_sync.clip_count[3] u_regs_sync.clip_count[4] u_regs_sync.clip_count[5] u_regs_sync.clip_count[6]
eco1_count_20	a31oi_1	clip_count next state	u_regs_sync.clip_count[0] u_regs_sync.clip_count[1] u_regs_sync.clip_count[2] u_regs_sync.clip_count[3] u_regs_sync.clip_count[4] u_regs_sync.clip_count[5] u_regs_sync.clip_count[6]
eco1_count_21	a211oi_1	clip_count next state	u_regs_sync.clip_count[0] u_regs_sync.clip_count[1] u_regs_sync.clip_count[2] u_regs_sync.clip_count[3] u_regs_sync.clip_count[4] u_regs_sync.clip_count[5] u_regs_sync.clip_count[6]
eco1_count_22	a21oi_1	clip_count next state	u_regs_sync.clip_count[0] u_regs_sync.clip_count[1] u_regs_sync.clip_count[2] u_regs_sync.clip_count[3] u_regs_sync.clip_count[4] u_regs_sync.clip_count[5] u_regs_sync.clip_count[6]
eco1_count_23	nor2b_1	clip_count next state	u_regs_sync.clip_count[0] u_regs_sync.clip_count[1] u_regs_sync.clip_count[2] u_regs_sync.clip_count[3] u_regs_sync.clip_count[4] u_regs_sync.clip_count[5] u_regs_sync.clip_count[6]
eco1_count_24	o21ai_1	clip_count next state	u_regs_sync.clip_count[0] u_regs_sync.clip_count[1] u_regs_sync.clip_count[2] u_regs_sync.clip_count[3] u_regs_sync.clip_count[4] u_regs_sync.clip_count[5] u_regs_sync.clip_count[6]
eco1_count_25	o21bai_1	clip_count next state	u_regs_sync.clip_count[0] u_regs_sync.clip_count[1] u_regs_sync.clip_count[2] u_regs_sync.clip_count[3] u_regs_sync.clip_count[4] u_regs_sync.clip_count[5] u_regs_sync.clip_count[6]
eco1_count_26	o22ai_1	clip_count next state	u_regs_sync.clip_count[0] u_regs_sync.clip_count[1] u_regs_sync.clip_count[2] u_regs_sync.clip_count[3] u_regs_sync.clip_count[4] u_regs_sync.clip_count[5] u_regs_sync.clip_count[6]
eco1_count_27	xor2_1	clip_count next state	u_regs_sync.clip_count[0] u_regs_sync.clip_count[1] u_regs_sync.clip_count[2] u_regs_sync.clip_count[3] u_regs_sync.clip_count[4] u_regs_sync.clip_count[5] u_regs_sync.clip_count[6]
eco1_status_bit_1	a21o_1	STATUS bit 1	u_regs_sync.read_result[1] u_regs_sync.clip_count[0] u_regs_sync.read_target[6]
eco1_status_bit_2	a21o_1	STATUS bit 2	u_regs_sync.read_result[2] u_regs_sync.clip_count[1] u_regs_sync.read_target[6]
eco1_status_bit_3	a21o_1	STATUS bit 3	u_regs_sync.read_result[3] u_regs_sync.clip_count[2] u_regs_sync.read_target[6]
eco1_status_bit_4	a21o_1	STATUS bit 4	u_regs_sync.read_result[4] u_regs_sync.clip_count[3] u_regs_sync.read_target[6]
eco1_status_bit_5	a21o_1	STATUS bit 5	u_regs_sync.read_result[5] u_regs_sync.clip_count[4] u_regs_sync.read_target[6]
eco1_status_bit_6	a21o_1	STATUS bit 6	u_regs_sync.read_result[6] u_regs_sync.clip_count[5] u_regs_sync.read_target[6]
eco1_status_bit_7	a21o_1	STATUS bit 7	u_regs_sync.read_result[7] u_regs_sync.clip_count[6] u_regs_sync.read_target[6]
eco1_info_word	nor4_1	INFO read, word 0	u_ahb_slave.word[0] u_ahb_slave.word[1] u_ahb_slave.word[2] u_ahb_slave.word[3]
eco1_info_state	nor3b_1	INFO read, IDLE and local_read	u_ahb_slave.state[0] u_ahb_slave.state[1] u_ahb_slave.local_read
eco1_info_read	and3b_1	INFO read	u_ahb_slave.state[2]
eco1_info_bit_16	and2b_1	INFO bit 16 cleared	port:hrdata[16]
eco1_info_bit_17	or2_1	INFO bit 17 set	port:hrdata[17]
