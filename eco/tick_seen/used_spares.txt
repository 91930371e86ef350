# spares that release 1.5 takes for TICK_SEEN, named as in release 1.4's DEF

# the bit's flop, the read enable, the finished-access decode and the write's gain-idle term, beside read_hold[3]
spare_c08_flop
spare_c08_aoi21
spare_c08_inv_0
spare_c08_inv_1
spare_c08_mux2
spare_c08_nor2_0
spare_c08_nor2_1
spare_c08_nand2_0
spare_c08_nand2_1
spare_c08_oai21

# the next state, the address decode and the write clear, at the register port
spare_c01_aoi21
spare_c01_inv_0
spare_c01_inv_1
spare_c01_nor2_0
spare_c01_nor2_1
spare_c01_nand2_0
spare_c01_nand2_1
spare_c01_mux2
spare_c01_oai21

# the read's select, the next cluster east of read_hold[3]
spare_c09_mux2
