# ---------------------------------------------------------------------------
# edits.txt   Trial ECO edits on the release 1.2 database
# ---------------------------------------------------------------------------
# Read by flow/eco_metal.tcl. Tapped nets are named as the synthesized
# netlist names them, or by a pin of the base (@INST/PIN) where repair or the
# clock tree made the net.

# ---------------------------------------------------------------------------
# Revision code 0x01 to 0x02
# ---------------------------------------------------------------------------
loads u_core/u_regs/u_revision/g_bit[0].u_high/L_HI  u_core/u_regs/u_revision/g_bit[0].u_low/L_LO
loads u_core/u_regs/u_revision/g_bit[1].u_low/L_LO   u_core/u_regs/u_revision/g_bit[1].u_high/L_HI

# ---------------------------------------------------------------------------
# law_msb_invert register, spare group spare_g038
# ---------------------------------------------------------------------------
# Write enable: register write (_001639_, low) and address 0x09 (_029693_,
# low), so the NOR is high for a write to CONFIG. The flop takes the clock
# leaf and the reset net of search_read_issued, a register of the same block.
net u_core/u_regs/config_write
net u_core/u_regs/law_msb_invert_next
net u_core/u_regs/law_msb_invert
pin spare_g038_nor2_a/A       _001639_
pin spare_g038_nor2_a/B       _029693_
pin spare_g038_nor2_a/Y       u_core/u_regs/config_write
pin spare_g038_mux2/S         u_core/u_regs/config_write
pin spare_g038_mux2/A0        u_core/u_regs/law_msb_invert
pin spare_g038_mux2/A1        u_core/u_spi/req_wdata[16]
pin spare_g038_mux2/X         u_core/u_regs/law_msb_invert_next
pin spare_g038_dff/D          u_core/u_regs/law_msb_invert_next
pin spare_g038_dff/CLK        @u_core/u_regs/search_read_issued$_DFF_PN0_/CLK
pin spare_g038_dff/RESET_B    @u_core/u_regs/search_read_issued$_DFF_PN0_/RESET_B
pin spare_g038_dff/Q          u_core/u_regs/law_msb_invert

# Read back at CONFIG bit 16: register read (low, the copy that drives
# _058328_) and address 0x09 give config_read, which ORs the bit into the
# next state of resp_rdata[16]. That next state is 0 for a CONFIG read
# before the change.
net u_core/u_regs/config_read
net u_core/u_regs/config_rdata16_n
net u_core/u_regs/config_rdata16
pin spare_g038_nor2_b/A       @_058328_/A
pin spare_g038_nor2_b/B       _029693_
pin spare_g038_nor2_b/Y       u_core/u_regs/config_read
pin spare_g038_a21oi/A1       u_core/u_regs/config_read
pin spare_g038_a21oi/A2       u_core/u_regs/law_msb_invert
pin spare_g038_a21oi/B1       @u_core/u_regs/resp_rdata[16]$_DFFE_PN0P_/D
pin spare_g038_a21oi/Y        u_core/u_regs/config_rdata16_n
pin spare_g038_inv_a/A        u_core/u_regs/config_rdata16_n
pin spare_g038_inv_a/Y        u_core/u_regs/config_rdata16
pin u_core/u_regs/resp_rdata[16]$_DFFE_PN0P_/D  u_core/u_regs/config_rdata16

# ---------------------------------------------------------------------------
# Repeater halfway to the law port, spare group spare_g070
# ---------------------------------------------------------------------------
net u_core/u_readout/law_msb_invert
pin spare_g070_buf/A          u_core/u_regs/law_msb_invert
pin spare_g070_buf/X          u_core/u_readout/law_msb_invert

# ---------------------------------------------------------------------------
# Law port bit 15, spare group spare_g103
# ---------------------------------------------------------------------------
# The XOR takes the place of handoff_data[15] at the gate in front of the
# law_data_out[15] register (_084082_, which clears the bit on an abort).
net u_core/u_readout/law_data_msb
pin spare_g103_xor2/A         u_core/u_readout/handoff_data[15]
pin spare_g103_xor2/B         u_core/u_readout/law_msb_invert
pin spare_g103_xor2/X         u_core/u_readout/law_data_msb
pin _084082_/B_N              u_core/u_readout/law_data_msb
