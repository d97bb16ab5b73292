# Saturation status as a change in metal on release 1.3

# Each line connects one pin of an existing cell to a net. A net that the
# base holds is named as the base netlist names it, and a new net starts
# with eco_. The pin leaves the net it was on, which for an unused spare is
# its group's tie net. No cell is added, moved, resized or removed.

# Lane 0 I: out of range, or rounding up from 32767 (OAI21 form)
spare_01_oai22/A1            _01006_
spare_01_oai22/A2            _11032_
spare_01_oai22/B1            _11033_
spare_01_oai22/Y             eco_saturated_lane0_i
spare_01_buffer/A            eco_saturated_lane0_i
spare_01_buffer/Y            eco_saturated_lane0_i_far

# Lane 1 I
spare_32_oai22/A1            _01070_
spare_32_oai22/A2            _11154_
spare_32_oai22/B1            _11155_
spare_32_oai22/Y             eco_saturated_lane1_i
spare_32_buffer/A            eco_saturated_lane1_i
spare_32_buffer/Y            eco_saturated_lane1_i_far

# Lane 0 Q, low when saturated
spare_04_nand0/A             _01038_
spare_04_nand0/B             _11094_
spare_04_nand0/Y             eco_lane0_q_partial
spare_04_nand1/A             eco_lane0_q_partial
spare_04_nand1/B             _11101_
spare_04_nand1/Y             eco_unsaturated_lane0_q
spare_04_buffer/A            eco_unsaturated_lane0_q
spare_04_buffer/Y            eco_unsaturated_lane0_q_far

# Lanes 0 I, 1 I and 0 Q together, in the middle of the die
spare_28_nor0/A              eco_saturated_lane0_i_far
spare_28_nor0/B              eco_saturated_lane1_i_far
spare_28_nor0/Y              eco_unsaturated_i
spare_28_nand0/A             eco_unsaturated_i
spare_28_nand0/B             eco_unsaturated_lane0_q_far
spare_28_nand0/Y             eco_saturated_three
spare_28_buffer/A            eco_saturated_three
spare_28_buffer/Y            eco_saturated_three_far

# Lane 1 Q
spare_39_nand0/A             _01102_
spare_39_nand0/B             _11216_
spare_39_nand0/Y             eco_lane1_q_partial
spare_39_nand1/A             eco_lane1_q_partial
spare_39_nand1/B             _11226_
spare_39_nand1/Y             eco_unsaturated_lane1_q
spare_39_inverter0/A         eco_unsaturated_lane1_q
spare_39_inverter0/Y         eco_saturated_lane1_q

# Word flag: a computed word with a saturated sample (round_enable on _09582_ and net8844)
spare_20_ao22/A1             _09582_
spare_20_ao22/A2             eco_saturated_three_far
spare_20_ao22/B1             net8844
spare_20_ao22/B2             eco_saturated_lane1_q
spare_20_ao22/Y              eco_word_saturated_next
spare_20_flop1/D             eco_word_saturated_next
spare_20_flop1/CLK           clknet_leaf_50_clock_trunk_2
spare_20_flop1/SE            net6314
spare_20_flop1/QN            eco_word_saturated_n
spare_20_inverter0/A         eco_word_saturated_n
spare_20_inverter0/Y         eco_word_saturated

# Flag gate: core reset, the clear (clear_error and not clear_seen), or a
# first saturation, with core_rst from its buffer net311. Its clock is the net
# one level above leaf buffer 52.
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
spare_15_clock_gate/CLK      clknet_4_15__f_clock_trunk_2
spare_15_clock_gate/ENA      eco_flag_load
spare_15_clock_gate/SE       net6268
spare_15_clock_gate/GCLK     eco_flag_clock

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
spare_20_nor0/A              _00899_
spare_20_nor0/B              eco_chain_load_n
spare_20_nor0/Y              eco_sat_chain_next0
spare_20_nor1/A              _00900_
spare_20_nor1/B              eco_chain_load_n
spare_20_nor1/Y              eco_sat_chain_next1
spare_16_nor1/A              _00901_
spare_16_nor1/B              eco_chain_load_n
spare_16_nor1/Y              eco_sat_chain_next2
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
spare_16_flop0/D             eco_sat_chain_next2
spare_16_flop0/CLK           eco_flag_clock
spare_16_flop0/SE            net6339
spare_16_flop0/QN            eco_sat_chain_n2
spare_14_flop1/D             eco_sat_chain_next3
spare_14_flop1/CLK           eco_flag_clock
spare_14_flop1/SE            net6268
spare_14_flop1/QN            eco_sat_chain_n3

# Scan: the word flag goes into chain 14 between bank_ce[1] and bank_we[0],
# both on leaf 50 as it is. The five flags go into chain 13 as one run
# between write_data[14] and write_data[15], so that only the first hop
# crosses from another clock, through an XOR for hold.
spare_20_flop1/SI                               _00458_
u_taps/bank_we[0]$_DFF_P_/SI                    eco_word_saturated_n
spare_15_xor/A                                  _00247_
spare_15_xor/Y                                  eco_flag_scan_in
spare_14_flop1/SI                               eco_flag_scan_in
spare_15_flop0/SI                               eco_sat_chain_n3
spare_20_flop0/SI                               eco_saturated_n
spare_15_flop1/SI                               eco_sat_chain_n1
spare_16_flop0/SI                               eco_sat_chain_n0
u_regs/write_data[15]$_DFF_P_/SI                eco_sat_chain_n2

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

# Registers of the patched RTL that the spare flops hold
register spare_20_flop1      u_round/word_saturated
register spare_15_flop0      u_round/saturated
register spare_15_flop1      u_round/sat_chain[0]
register spare_20_flop0      u_round/sat_chain[1]
register spare_16_flop0      u_round/sat_chain[2]
register spare_14_flop1      u_round/sat_chain[3]
