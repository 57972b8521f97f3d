# metal-only ECO 2 (release 2.1) on the routed database of release 2.0:
# STATUS.output_wait and ID 0x414D5603, made of spares alone

# spares used: instance, cell, origin in um, role, function
use spare_063_14 SDFHx1_ASAP7_75t_L 197.370 27.540 register output_wait register (u_core_status.status_output_wait)
use spare_063_13 BUFx4_ASAP7_75t_L 196.992 27.540 first_repeater output_wait wire, at the register
use spare_063_12 BUFx2_ASAP7_75t_L 196.722 27.540 hold_buffer scan input of the register, delayed for hold
use spare_014_13 BUFx4_ASAP7_75t_L 204.606 60.750 repeater output_wait wire, a third of the way north
use spare_024_13 BUFx4_ASAP7_75t_L 204.606 108.810 repeater output_wait wire, two thirds of the way north
use spare_036_9 INVx1_ASAP7_75t_L 206.658 139.860 polarity output_wait at the read multiplexer, true polarity
use spare_036_8 NOR2x1_ASAP7_75t_L 206.334 139.860 status_read STATUS read outside cfg reset
use spare_036_5 AO21x1_ASAP7_75t_L 205.308 139.860 bit3 read data bit 3 with output_wait
use spare_036_4 OR2x2_ASAP7_75t_L 204.984 139.860 bit0 read data bit 0 with the ID decode

# existing nets that the edit joins: net, the pin that drives it, role, function
net _019657_ _060333_/Y register_input fo_valid and not fo_ready, outside core reset
net clknet_leaf_117_core_clk clkbuf_leaf_117_core_clk/Y clock_leaf core_clk leaf net
net scan_en_034060 scan_en_buffer_034060/Y scan_enable scan_en of the chain successor
net _010270_ u_writeback.reference_word\[5\]$_DFFE_PP_/QN chain_link scan chain into u_writeback.reference_word[4]
net net5340 rebuffer5340/Y cfg_reset cfg reset
net _032785_ _073095_/Y not_status ar_word is not STATUS
net _032807_ _073117_/Y read_bit3 read data bit 3 of release 2.0
net _032789_ _073099_/Y read_bit0 read data bit 0 of release 2.0
net _032824_ _073134_/Y id_read ar_word is ID, outside cfg reset

# register
disconnect spare_063_14/D spare_063_tie_lo
connect spare_063_14/D _019657_
disconnect spare_063_14/CLK spare_063_tie_lo
connect spare_063_14/CLK clknet_leaf_117_core_clk
disconnect spare_063_14/SE spare_063_tie_lo
connect spare_063_14/SE scan_en_034060
disconnect spare_063_12/A spare_063_tie_lo
connect spare_063_12/A _010270_
connect spare_063_12/Y eco2_scan_in
disconnect spare_063_14/SI spare_063_tie_lo
connect spare_063_14/SI eco2_scan_in
disconnect u_writeback.reference_word\[4\]$_DFFE_PP_/SI _010270_
connect u_writeback.reference_word\[4\]$_DFFE_PP_/SI eco2_output_wait_n
connect spare_063_14/QN eco2_output_wait_n

# wire to the register block
disconnect spare_063_13/A spare_063_tie_lo
connect spare_063_13/A eco2_output_wait_n
connect spare_063_13/Y eco2_output_wait_n_1
disconnect spare_014_13/A spare_014_tie_lo
connect spare_014_13/A eco2_output_wait_n_1
connect spare_014_13/Y eco2_output_wait_n_2
disconnect spare_024_13/A spare_024_tie_lo
connect spare_024_13/A eco2_output_wait_n_2
connect spare_024_13/Y eco2_output_wait_n_3
disconnect spare_036_9/A spare_036_tie_lo
connect spare_036_9/A eco2_output_wait_n_3
connect spare_036_9/Y eco2_output_wait

# STATUS bit 3
disconnect spare_036_8/A spare_036_tie_lo
connect spare_036_8/A net5340
disconnect spare_036_8/B spare_036_tie_lo
connect spare_036_8/B _032785_
connect spare_036_8/Y eco2_status_read
disconnect spare_036_5/A1 spare_036_tie_lo
connect spare_036_5/A1 eco2_status_read
disconnect spare_036_5/A2 spare_036_tie_lo
connect spare_036_5/A2 eco2_output_wait
disconnect spare_036_5/B spare_036_tie_lo
connect spare_036_5/B _032807_
disconnect hold48666/A _032807_
connect hold48666/A eco2_rdata3_next
connect spare_036_5/Y eco2_rdata3_next

# ID bit 0
disconnect spare_036_4/A spare_036_tie_lo
connect spare_036_4/A _032789_
disconnect spare_036_4/B spare_036_tie_lo
connect spare_036_4/B _032824_
disconnect hold48614/A _032789_
connect hold48614/A eco2_rdata0_next
connect spare_036_4/Y eco2_rdata0_next
