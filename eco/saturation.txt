# Saturation status as a change in metal on release 1.3

# Each line connects one pin of an existing cell to a net. A net that the
# base holds is named as the base netlist names it, and a new net starts
# with eco_. The pin leaves the net it was on, which for an unused spare is
# its group's tie net. No cell is added, moved, resized or removed.

# A pin that the table leaves out stays on the tie net, low. An OAI22 with
# B2 low is an OAI21, an XOR with B low a buffer, and an AO22 with B1 low an
# AND of A1 and A2, whose B2 goes to a nearby net so that no two of its
# inputs share the tie net.

# Each sample lane gets a flop beside its rounding register, on the
# register's gated clock leaf, that holds whether the rounded value lay
# outside the 16-bit range. From the base's nets of the rounding logic:
#   old       out of range, or in range with value[25:9] at 0 and ones, which
#             rounds 32767.5 and above up out of it
#   edge_n    low when value[25:9] is 0 and ones (value[9] and 32767 truncated)
#   top_n     low when value[31:26] are all ones, from OR(~t29, ~t30, ~t31)
#             and the inverted outputs of total[26] to total[28]
# and then unsaturated = NOT(old AND (top_n OR edge_n)), which leaves
# -32768.5 to -32768.001 out, since those round up to -32768.

# Lane 0 I, flag on leaf 5 of the rounding gate
spare_01_oai22/A1            _01006_
spare_01_oai22/A2            _11032_
spare_01_oai22/B1            _11033_
spare_01_oai22/Y             eco_lane0_i_old
spare_01_nor0/A              _01006_
spare_01_nor0/B              _11032_
spare_01_nor0/Y              eco_lane0_i_edge
spare_01_inverter0/A         eco_lane0_i_edge
spare_01_inverter0/Y         eco_lane0_i_edge_n
spare_01_nor1/A              _11024_
spare_01_nor1/B              _01023_
spare_01_nor1/Y              eco_lane0_i_top_low
spare_17_nor0/A              _01024_
spare_17_nor0/B              _01025_
spare_17_nor0/Y              eco_lane0_i_top_high
spare_01_nand0/A             eco_lane0_i_top_low
spare_01_nand0/B             eco_lane0_i_top_high
spare_01_nand0/Y             eco_lane0_i_top_n
spare_17_oai22/A1            eco_lane0_i_top_n
spare_17_oai22/A2            eco_lane0_i_edge_n
spare_17_oai22/B1            eco_lane0_i_old
spare_17_oai22/Y             eco_unsaturated_lane0_i
spare_01_inverter1/A         eco_unsaturated_lane0_i
spare_01_inverter1/Y         eco_saturated_lane0_i
spare_01_flop1/D             eco_saturated_lane0_i
spare_01_flop1/CLK           clknet_leaf_5__08182_
spare_01_flop1/SE            net7677
spare_01_flop1/QN            eco_lane0_i_flag_n
spare_01_buffer/A            eco_lane0_i_flag_n
spare_01_buffer/Y            eco_lane0_i_flag_n_far

# Lane 1 I, flag on leaf 6 of the rounding gate
spare_32_oai22/A1            _01070_
spare_32_oai22/A2            _11154_
spare_32_oai22/B1            _11155_
spare_32_oai22/Y             eco_lane1_i_old
spare_32_nor0/A              _01070_
spare_32_nor0/B              _11154_
spare_32_nor0/Y              eco_lane1_i_edge
spare_32_inverter0/A         eco_lane1_i_edge
spare_32_inverter0/Y         eco_lane1_i_edge_n
spare_32_nor1/A              _11146_
spare_32_nor1/B              _01087_
spare_32_nor1/Y              eco_lane1_i_top_low
spare_33_nor0/A              _01088_
spare_33_nor0/B              _01089_
spare_33_nor0/Y              eco_lane1_i_top_high
spare_32_nand0/A             eco_lane1_i_top_low
spare_32_nand0/B             eco_lane1_i_top_high
spare_32_nand0/Y             eco_lane1_i_top_n
spare_33_oai22/A1            eco_lane1_i_top_n
spare_33_oai22/A2            eco_lane1_i_edge_n
spare_33_oai22/B1            eco_lane1_i_old
spare_33_oai22/Y             eco_unsaturated_lane1_i
spare_32_inverter1/A         eco_unsaturated_lane1_i
spare_32_inverter1/Y         eco_saturated_lane1_i
spare_32_flop1/D             eco_saturated_lane1_i
spare_32_flop1/CLK           clknet_leaf_6__08182_
spare_32_flop1/SE            net6387
spare_32_flop1/QN            eco_lane1_i_flag_n
spare_32_buffer/A            eco_lane1_i_flag_n
spare_32_buffer/Y            eco_lane1_i_flag_n_far

# Lane 0 Q, where value[24:9] all ones is on _09600_; flag on leaf 11
spare_04_nand0/A             _01038_
spare_04_nand0/B             _11094_
spare_04_nand0/Y             eco_lane0_q_partial
spare_04_ao22/A1             eco_lane0_q_partial
spare_04_ao22/A2             _11101_
spare_04_ao22/B2             _11094_
spare_04_ao22/Y              eco_lane0_q_old
spare_04_nand1/A             _01054_
spare_04_nand1/B             _09600_
spare_04_nand1/Y             eco_lane0_q_edge_n
spare_04_nor0/A              _11095_
spare_04_nor0/B              _01055_
spare_04_nor0/Y              eco_lane0_q_top_low
spare_04_nor1/A              _01056_
spare_04_nor1/B              _01057_
spare_04_nor1/Y              eco_lane0_q_top_high
spare_05_nand0/A             eco_lane0_q_top_low
spare_05_nand0/B             eco_lane0_q_top_high
spare_05_nand0/Y             eco_lane0_q_top_n
spare_05_oai22/A1            eco_lane0_q_top_n
spare_05_oai22/A2            eco_lane0_q_edge_n
spare_05_oai22/B1            eco_lane0_q_old
spare_05_oai22/Y             eco_unsaturated_lane0_q
spare_05_inverter0/A         eco_unsaturated_lane0_q
spare_05_inverter0/Y         eco_saturated_lane0_q
spare_04_flop0/D             eco_saturated_lane0_q
spare_04_flop0/CLK           clknet_leaf_11__08182_
spare_04_flop0/SE            net7799
spare_04_flop0/QN            eco_lane0_q_flag_n
spare_04_buffer/A            eco_lane0_q_flag_n
spare_04_buffer/Y            eco_lane0_q_flag_n_mid
spare_23_buffer/A            eco_lane0_q_flag_n_mid
spare_23_buffer/Y            eco_lane0_q_flag_n_far

# Lane 1 Q, where value[24:9] all ones is NOR(_01117_, _11278_); flag on leaf 0
spare_39_nand0/A             _01102_
spare_39_nand0/B             _11216_
spare_39_nand0/Y             eco_lane1_q_partial
spare_39_ao22/A1             eco_lane1_q_partial
spare_39_ao22/A2             _11226_
spare_39_ao22/B2             _11216_
spare_39_ao22/Y              eco_lane1_q_old
spare_39_nor0/A              _01117_
spare_39_nor0/B              _11278_
spare_39_nor0/Y              eco_lane1_q_ones
spare_39_nand1/A             _01118_
spare_39_nand1/B             eco_lane1_q_ones
spare_39_nand1/Y             eco_lane1_q_edge_n
spare_39_nor1/A              _11217_
spare_39_nor1/B              _01119_
spare_39_nor1/Y              eco_lane1_q_top_low
spare_00_nor0/A              _01120_
spare_00_nor0/B              _01121_
spare_00_nor0/Y              eco_lane1_q_top_high
spare_00_nand0/A             eco_lane1_q_top_low
spare_00_nand0/B             eco_lane1_q_top_high
spare_00_nand0/Y             eco_lane1_q_top_n
spare_00_oai22/A1            eco_lane1_q_top_n
spare_00_oai22/A2            eco_lane1_q_edge_n
spare_00_oai22/B1            eco_lane1_q_old
spare_00_oai22/Y             eco_unsaturated_lane1_q
spare_00_inverter0/A         eco_unsaturated_lane1_q
spare_00_inverter0/Y         eco_saturated_lane1_q
spare_39_flop1/D             eco_saturated_lane1_q
spare_39_flop1/CLK           clknet_leaf_0__08182_
spare_39_flop1/SE            net6283
spare_39_flop1/QN            eco_lane1_q_flag_n

# Lanes 0 I and 1 I together, in the middle of the die
spare_28_nand0/A             eco_lane0_i_flag_n_far
spare_28_nand0/B             eco_lane1_i_flag_n_far
spare_28_nand0/Y             eco_lanes_i_saturated
spare_28_buffer/A            eco_lanes_i_saturated
spare_28_buffer/Y            eco_lanes_i_saturated_far

# Word flag: a lane flag in the cycle of the output buffer write (ob_wr_en,
# on the inverted output _03308_ of out_pipe[7])
spare_14_nand0/A             eco_lane0_q_flag_n_far
spare_14_nand0/B             eco_lane1_q_flag_n
spare_14_nand0/Y             eco_lanes_q_saturated
spare_14_nor0/A              eco_lanes_i_saturated_far
spare_14_nor0/B              eco_lanes_q_saturated
spare_14_nor0/Y              eco_lanes_unsaturated
spare_40_nor0/A              _03308_
spare_40_nor0/B              eco_lanes_unsaturated
spare_40_nor0/Y              eco_word_saturated
spare_40_inverter0/A         eco_word_saturated
spare_40_inverter0/Y         eco_word_saturated_n

# Flag gate: core reset, the clear (clear_error and not clear_seen), or a
# first saturation, with core_rst from its buffer net311. Its clock is the
# net above the buffer pair that feeds leaf 52 (clkbuf_4_15__f drives only
# clkbuf_leaf_52), where the base's own gates hang, so that the gate's delay
# replaces the pair. On the net between the two, the flags came 32 ps after
# the mean at SS and the skew reached 64.8 ps. The gate drives the five flags
# through the group's BUFx4, since alone it gave them a 70 ps edge at TT.
spare_15_ao22/A1             _13965_
spare_15_ao22/A2             _03569_
spare_15_ao22/B1             eco_word_saturated
spare_15_ao22/B2             eco_saturated_n
spare_15_ao22/Y              eco_flag_change
spare_15_nor0/A              eco_flag_change
spare_15_nor0/B              net311
spare_15_nor0/Y              eco_flag_hold
spare_15_inverter0/A         eco_flag_hold
spare_15_inverter0/Y         eco_flag_load
spare_15_clock_gate/CLK      clknet_3_5_0_clock_trunk_2
spare_15_clock_gate/ENA      eco_flag_load
spare_15_clock_gate/SE       net6268
spare_15_clock_gate/GCLK     eco_flag_clock_gated
spare_15_buffer/A            eco_flag_clock_gated
spare_15_buffer/Y            eco_flag_clock

# Flag data: the word flag out of reset, and the chain of the written word
# (ob_wr_addr[7:5] and ob_wr_macro[0], on their flops' inverted outputs).
# The gated clock reaches the flags later than the leaves, so the chain bit
# from the nearby macro_pipe[7][0] passes an XOR with its other input low,
# for hold.
spare_15_nor1/A              eco_word_saturated_n
spare_15_nor1/B              net311
spare_15_nor1/Y              eco_saturated_next
spare_15_inverter1/A         eco_saturated_next
spare_15_inverter1/Y         eco_chain_load_n
spare_16_nor1/A              _00899_
spare_16_nor1/B              eco_chain_load_n
spare_16_nor1/Y              eco_sat_chain_next0
spare_20_nor0/A              _00900_
spare_20_nor0/B              eco_chain_load_n
spare_20_nor0/Y              eco_sat_chain_next1
spare_20_nor1/A              _00901_
spare_20_nor1/B              eco_chain_load_n
spare_20_nor1/Y              eco_sat_chain_next2
spare_14_xor/A               _02941_
spare_14_xor/Y               eco_chain3_late_n
spare_14_nor1/A              eco_chain3_late_n
spare_14_nor1/B              eco_chain_load_n
spare_14_nor1/Y              eco_sat_chain_next3

# Flag flops, all on the flag gate
spare_15_flop0/D             eco_saturated_next
spare_15_flop0/CLK           eco_flag_clock
spare_15_flop0/SE            net6314
spare_15_flop0/QN            eco_saturated_n
spare_15_flop1/D             eco_sat_chain_next0
spare_15_flop1/CLK           eco_flag_clock
spare_15_flop1/SE            net6339
spare_15_flop1/QN            eco_sat_chain_n0
spare_20_flop0/D             eco_sat_chain_next1
spare_20_flop0/CLK           eco_flag_clock
spare_20_flop0/SE            net6314
spare_20_flop0/QN            eco_sat_chain_n1
spare_20_flop1/D             eco_sat_chain_next2
spare_20_flop1/CLK           eco_flag_clock
spare_20_flop1/SE            net6314
spare_20_flop1/QN            eco_sat_chain_n2
spare_14_flop1/D             eco_sat_chain_next3
spare_14_flop1/CLK           eco_flag_clock
spare_14_flop1/SE            net6268
spare_14_flop1/QN            eco_sat_chain_n3

# Scan: each lane flag goes into chain 13 between two output word flops of
# its own leaf. The five flags go into chain 12 as one run between
# round_complete[0] and round_complete[1], so that only the first hop crosses
# from another clock, through an XOR for hold.
spare_01_flop1/SI                               _00922_
u_round/ob_wdata[13]$_DFF_P_/SI                 eco_lane0_i_flag_n
spare_32_flop1/SI                               _00942_
u_round/ob_wdata[33]$_DFF_P_/SI                 eco_lane1_i_flag_n
spare_04_flop0/SI                               _00926_
u_round/ob_wdata[17]$_DFF_P_/SI                 eco_lane0_q_flag_n
spare_39_flop1/SI                               _00964_
u_round/ob_wdata[55]$_DFF_P_/SI                 eco_lane1_q_flag_n
spare_15_xor/A                                  _03549_
spare_15_xor/Y                                  eco_flag_scan_in
spare_14_flop1/SI                               eco_flag_scan_in
spare_15_flop0/SI                               eco_sat_chain_n3
spare_15_flop1/SI                               eco_saturated_n
spare_20_flop0/SI                               eco_sat_chain_n0
spare_20_flop1/SI                               eco_sat_chain_n1
u_output/round_complete[1]$_DFFE_PP_/SI         eco_sat_chain_n2

# Register side: STATUS select (_09711_) and not cfg_rst (net277, net269)
spare_16_inverter0/A         _09711_
spare_16_inverter0/Y         eco_status_read_n

# STATUS[5] SATURATED into read_word[5]
spare_16_nor0/A              eco_status_read_n
spare_16_nor0/B              eco_saturated_n
spare_16_nor0/Y              eco_status_saturated
spare_16_ao22/A1             _09783_
spare_16_ao22/A2             net269
spare_16_ao22/B1             eco_status_saturated
spare_16_ao22/B2             net277
spare_16_ao22/Y              eco_read_next5
u_regs/read_word[5]$_DFF_P_/D  eco_read_next5

# STATUS[8] SAT_CHAIN[0], and ID[8] cleared for version 2 (ID select on _09763_)
spare_36_nor0/A              eco_status_read_n
spare_36_nor0/B              eco_sat_chain_n0
spare_36_nor0/Y              eco_status_chain0
spare_36_inverter0/A         _09763_
spare_36_inverter0/Y         eco_id_read_n
spare_36_ao22/A1             _09811_
spare_36_ao22/A2             eco_id_read_n
spare_36_ao22/B1             eco_status_chain0
spare_36_ao22/B2             net277
spare_36_ao22/Y              eco_read_next8
u_regs/read_word[8]$_DFF_P_/D  eco_read_next8

# STATUS[9] SAT_CHAIN[1], and ID[9] set for version 2
spare_41_nor0/A              eco_status_read_n
spare_41_nor0/B              eco_sat_chain_n1
spare_41_nor0/Y              eco_status_chain1
spare_41_ao22/A1             eco_status_chain1
spare_41_ao22/A2             net277
spare_41_ao22/B1             _09763_
spare_41_ao22/B2             net269
spare_41_ao22/Y              eco_read_set9
spare_09_ao22/A1             _09817_
spare_09_ao22/A2             net269
spare_09_ao22/B1             eco_read_set9
spare_09_ao22/B2             net277
spare_09_ao22/Y              eco_read_next9
u_regs/read_word[9]$_DFF_P_/D  eco_read_next9

# STATUS[10] SAT_CHAIN[2]
spare_21_nor0/A              eco_status_read_n
spare_21_nor0/B              eco_sat_chain_n2
spare_21_nor0/Y              eco_status_chain2
spare_21_ao22/A1             _09823_
spare_21_ao22/A2             net269
spare_21_ao22/B1             eco_status_chain2
spare_21_ao22/B2             net277
spare_21_ao22/Y              eco_read_next10
u_regs/read_word[10]$_DFF_P_/D  eco_read_next10

# STATUS[11] SAT_CHAIN[3]
spare_08_nor0/A              eco_status_read_n
spare_08_nor0/B              eco_sat_chain_n3
spare_08_nor0/Y              eco_status_chain3
spare_08_ao22/A1             _09829_
spare_08_ao22/A2             net269
spare_08_ao22/B1             eco_status_chain3
spare_08_ao22/B2             net277
spare_08_ao22/Y              eco_read_next11
u_regs/read_word[11]$_DFF_P_/D  eco_read_next11

# Registers and the clock gate of the patched RTL that the spares stand for
gate     spare_15_clock_gate u_round/u_flag_gate/u_cell
register spare_01_flop1      u_round/lane_saturated[0]
register spare_04_flop0      u_round/lane_saturated[1]
register spare_32_flop1      u_round/lane_saturated[2]
register spare_39_flop1      u_round/lane_saturated[3]
register spare_15_flop0      u_round/saturated
register spare_15_flop1      u_round/sat_chain[0]
register spare_20_flop0      u_round/sat_chain[1]
register spare_20_flop1      u_round/sat_chain[2]
register spare_14_flop1      u_round/sat_chain[3]
