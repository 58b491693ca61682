# Barinas-LTM clock tree

set sram_clock_pin clk

# Clock gate copies: each drives one cluster of registers directly, with no tree buffer under it.
# An ICGx2 took 50 to 99 ps at SS into a spread cluster of 20, so the copies are ICGx5.
set gate_copy_master ICGx5_ASAP7_75t_L
set gate_cluster_size 20
set gate_cluster_span 30.0

# Leaf drivers of the ungated registers and the SRAMs. A BUFx4f into a cluster of 20 registers
# takes about the ICGx5's delay at SS, and a BUFx6f into an SRAM clock pin (25 fF) about the same.
set leaf_buffer BUFx4f_ASAP7_75t_L
set sram_buffer BUFx6f_ASAP7_75t_L

# H-tree: four halvings of the core length give 16 taps, 28.8 um apart.
set htree_levels 4
set htree_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx16f_ASAP7_75t_L
set branch_buffer BUFx12f_ASAP7_75t_L
set branch_fanout 8
set branch_span 40.0
set tap_fanout 6
set tap_span 100.0

# Trunk from the clock pin to the root
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_stretch 120.0
set trunk_offset 12.0
set trunk_layers {M6 M7}
set trunk_width_factor 3
# Spacing of the rule: the technology LEF asks 0.072 um beside a wire wider than 0.033 um on M6
# and M7, and 0.104 um is that plus the wide wire's extra half-width ((0.096 - 0.032) / 2).
# The routes of freed nets around kept wires (route_freed.tcl) put signal wires on the second
# track beside a kept wide wire, 0.064 um from it, and reported no marker, as if they measured
# the rule's spacing from a minimum-width wire on its centre line. At 0.104 um the second track
# stays free there too. A whole route measures from the wide wire, and there 0.072 and 0.104
# both free the third track and block the second.
set trunk_wide_spacing 0.104

# Sizes that each level may take to bring its arrivals within the tolerance of the level's median
set tap_masters {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set branch_masters {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set leaf_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set gate_copy_masters {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set sram_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# Clock the SRAMs this much before the registers. On full-15 the worst hold paths at FF went
# into SRAM inputs (50 ps of library hold) from early register leaves, while the SRAM inputs had
# 317.7 ps of setup at SS and the SRAM read paths 253.0 ps, so an earlier SRAM clock costs no
# setup that matters.
set sram_lead_ps 15.0
set sizing_tolerance_ps 3.0
