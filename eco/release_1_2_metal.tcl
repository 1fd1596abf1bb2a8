# Release 1.2: ERROR.empty_drain and metal revision 1, on release 1.1's routed top.
# Each line moves one pin of a spare or revision cell, or one pin of the
# frozen logic, to the named net. A net that does not exist yet is made.
# Nets named like _13792_ are the frozen netlist's own.

# METAL REVISION
disconnect {u_regs.g_revision[0].u_bit.u_tie_low} L           ;# ID bit 8 leaves tie-low
connect    {u_regs.g_revision[0].u_bit.u_tie_high} H _11421_  ;# and reads tie-high

# WRITE DATA BIT 1, REGISTER END (wdata_hold_q[1], cluster 02)
# The load enable is a mux of NAND gates, to keep the cluster's AO22 for the
# read data. The accept nets are the buffered copies next to the cluster.
connect spare_02_flop   CLK clknet_leaf_3_reg_clk           ;# nearest reg_clk leaf
connect spare_02_flop   SE  net6265                         ;# scan enable of rdata_q[5]
connect spare_02_flop   SI  _03896_                         ;# chain 4, ahead of rdata_q[5]
connect {u_reg_bridge.rdata_q[5]$_DFFE_PP_} SI eco_wdata_hold_1_qn ;# chain 4 goes on from the spare
connect spare_02_flop   QN  eco_wdata_hold_1_qn
connect spare_02_inv_0  A   eco_wdata_hold_1_qn
connect spare_02_inv_0  Y   eco_wdata_hold_1                ;# held bit
connect spare_02_nand_1 A   net6380                         ;# accept
connect spare_02_nand_1 B   port_net6218                    ;# reg_wdata[1]
connect spare_02_nand_1 Y   eco_wdata_hold_1_load_n
connect spare_02_nand3  A   net6337                         ;# no accept
connect spare_02_nand3  B   eco_wdata_hold_1                ;# hold
connect spare_02_nand3  C   eco_wdata_hold_1
connect spare_02_nand3  Y   eco_wdata_hold_1_keep_n
connect spare_02_oai21  A1  eco_wdata_hold_1_load_n         ;# as a NAND2 of the two terms
connect spare_02_oai21  A2  eco_wdata_hold_1_load_n
connect spare_02_oai21  B   eco_wdata_hold_1_keep_n
connect spare_02_oai21  Y   eco_wdata_hold_1_d
connect spare_02_flop   D   eco_wdata_hold_1_d

# WRITE DATA BIT 1, COMPUTE END (creg_wdata_q[1], cluster 03)
connect spare_03_flop   CLK clknet_leaf_30_clk              ;# nearest clk leaf
connect spare_03_flop   SE  net1716                         ;# scan enable of fill_q[140]
connect spare_03_flop   SI  _02098_                         ;# chain 5, ahead of fill_q[140]
connect {u_fill_north.fill_q[140]$_DFF_P_} SI eco_creg_wdata_1_qn ;# chain 5 goes on from the spare
connect spare_03_flop   QN  eco_creg_wdata_1_qn
connect spare_03_inv_0  A   eco_creg_wdata_1_qn
connect spare_03_inv_0  Y   eco_creg_wdata_1
connect spare_03_ao22   A1  _13811_                         ;# request seen, compute end out of reset
connect spare_03_ao22   A2  eco_wdata_hold_1                ;# held bit from the register end
connect spare_03_ao22   B1  _13843_                         ;# no request
connect spare_03_ao22   B2  eco_creg_wdata_1                ;# hold
connect spare_03_ao22   Y   eco_creg_wdata_1_d
connect spare_03_flop   D   eco_creg_wdata_1_d

# CLEAR OF EMPTY_DRAIN (cluster 02)
connect spare_02_nor_0  A   _11615_                         ;# address is not ERROR
connect spare_02_nor_0  B   net6329                         ;# register end reset seen in clk
connect spare_02_nor_0  Y   eco_error_address
connect spare_02_nor_1  A   _04004_                         ;# no write strobe
connect spare_02_nor_1  B   eco_creg_wdata_1_qn             ;# write data bit 1 clear
connect spare_02_nor_1  Y   eco_write_one
connect spare_02_nand_0 A   eco_error_address
connect spare_02_nand_0 B   eco_write_one
connect spare_02_nand_0 Y   eco_empty_keep                  ;# no clear this cycle

# READ OF EMPTY_DRAIN (cluster 02)
connect spare_02_aoi21  A1  _11615_                         ;# address is not ERROR
connect spare_02_aoi21  A2  _11615_
connect spare_02_aoi21  B   eco_empty_drain_qn
connect spare_02_aoi21  Y   eco_empty_drain_read            ;# ERROR addressed and bit set
connect spare_02_ao22   B1  _11629_                         ;# read data bit 1 of the frozen mux
connect spare_02_ao22   B2  _11629_
connect spare_02_ao22   A1  eco_empty_drain_read
connect spare_02_ao22   A2  _11622_                         ;# read strobe
connect spare_02_ao22   Y   eco_read_data_1
connect {u_reg_bridge.rdata_hold_q[1]$_DFFE_PP_} D eco_read_data_1 ;# leaves the frozen mux

# COMPUTED AND EMPTY_DRAIN NEXT STATE (cluster 07)
connect spare_07_ao22   A1  net2780                         ;# take
connect spare_07_ao22   A2  _13792_                         ;# next drain_q, a DRAIN when taken
connect spare_07_ao22   B1  net2788                         ;# no take
connect spare_07_ao22   B2  eco_computed_qn                 ;# hold
connect spare_07_ao22   Y   eco_computed_not_next
connect spare_07_nor_0  A   net2018                         ;# compute domain reset
connect spare_07_nor_0  B   eco_computed_not_next
connect spare_07_nor_0  Y   eco_computed_d
connect spare_07_nand3  A   net2780                         ;# take
connect spare_07_nand3  B   _13792_                         ;# a DRAIN
connect spare_07_nand3  C   eco_computed_qn                 ;# no COMPUTE since the last DRAIN
connect spare_07_nand3  Y   eco_empty_set_n
connect spare_07_inv_0  A   eco_empty_drain_qn
connect spare_07_inv_0  Y   eco_empty_drain
connect spare_07_nand_0 A   eco_empty_drain
connect spare_07_nand_0 B   eco_empty_keep
connect spare_07_nand_0 Y   eco_empty_hold_n
connect spare_07_aoi21  A1  eco_empty_set_n
connect spare_07_aoi21  A2  eco_empty_hold_n
connect spare_07_aoi21  B   net2018                         ;# compute domain reset
connect spare_07_aoi21  Y   eco_empty_drain_d

# COMPUTED FLOP (cluster 06)
connect spare_06_flop   CLK clknet_leaf_41_clk              ;# nearest clk leaf
connect spare_06_flop   SE  net1585                         ;# scan enable of b_addr_s0_q[6]
connect spare_06_flop   SI  _01876_                         ;# chain 5, ahead of b_addr_s0_q[6]
connect {u_seq.b_addr_s0_q[6]$_DFFE_PP_} SI eco_computed_qn   ;# chain 5 goes on from the spare
connect spare_06_flop   QN  eco_computed_qn
connect spare_06_flop   D   eco_computed_d

# EMPTY_DRAIN FLOP (cluster 07)
connect spare_07_flop   CLK clknet_leaf_45_clk              ;# nearest clk leaf
connect spare_07_flop   SE  net3067                         ;# scan enable of last_q[16]
connect spare_07_flop   SI  _03786_                         ;# chain 6, ahead of last_q[16]
connect {u_cmd.last_q[16]$_DFFE_PP_} SI eco_empty_drain_qn    ;# chain 6 goes on from the spare
connect spare_07_flop   QN  eco_empty_drain_qn
connect spare_07_flop   D   eco_empty_drain_d
