# ECO 2's cells, each for a spare of its type; each anchor is a register or instance of release 1.3 that the cell joins or stands beside, or a group. The count is put in groups 9 and 10, 160 um apart, whose spare flops' scan links keep to met1 and met2, beside the status register and the hrdata[16] read path; the strobe's first repeater is in group 8, beside the copy of tx_strobe that it takes.
name	cell	role	anchors
u_sample_in.tx_gap[0]	sdfrtp_1	tx_gap bit 0	group:09
u_sample_in.tx_gap[1]	sdfrtp_1	tx_gap bit 1	group:09
u_sample_in.tx_gap[2]	sdfrtp_1	tx_gap bit 2	group:10
u_sample_in.tx_gap[3]	sdfrtp_1	tx_gap bit 3	group:10
eco2_strobe_n	buf_2	tx_strobe's inverted copy repeated to group 9	group:08
eco2_strobe	inv_2	tx_strobe, to both groups	group:09
eco2_gap2	buf_2	tx_gap bit 2 repeated to the other group	group:10
eco2_gap3	a21o_2	tx_gap bit 3 repeated to the other group, AND inputs on the tie	group:10
eco2_gap_any	or4_1	tx_gap is not 0	group:09
eco2_gap_zero	inv_2	tx_gap is 0	group:09
eco2_gap_count	a21oi_1	tx_gap count enable, low at 0 and from 10	group:09
eco2_gap_sum0	xor2_1	tx_gap bit 0 stepped	group:09
eco2_gap_next0	or2_2	tx_gap bit 0 next state	group:09
eco2_gap_carry1	a21o_2	tx_gap carry into bit 1, OR input on the tie	group:09
eco2_gap_carry2_n	nand2_2	tx_gap carry into bit 2, inverted	group:09
eco2_gap_sum1_n	o21ai_1	tx_gap bit 1 stepped, inverted	group:09
eco2_gap_next1	nor2_1	tx_gap bit 1 next state	group:09
eco2_gap_sum2_n	xor2_1	tx_gap bit 2 stepped, inverted	group:10
eco2_gap_next2	nor2_1	tx_gap bit 2 next state	group:10
eco2_gap_carry3	nor2b_1	tx_gap carry into bit 3	group:10
eco2_gap_carry4_n	nand2_2	tx_gap bits 3 and carry, inverted	group:10
eco2_gap_sum3_n	o21ai_1	tx_gap bit 3 stepped, inverted	group:10
eco2_gap_next3	nor2_1	tx_gap bit 3 next state	group:10
eco2_gap_low	nor2_1	tx_gap bits 2 and 1 are 0	group:09
eco2_gap_off	a31oi_1	tx_gap is neither 0 nor 9	group:09
eco2_tx_rephase_n	nand2_2	tx_rephase, inverted	group:09
eco2_schedule_event_n	and2_2	rephase or tx_rephase, inverted, into schedule_error and the status clock gate	inst:_35824_ inst:_66342_
eco2_info_bit16	mux2_2	INFO bit 16 where hrdata[16] leaves the read multiplexer, its input for an INFO read moved to the high tie	inst:_35718_ inst:rebuffer3918
