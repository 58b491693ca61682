# Barinas-LTM clock tree

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set sram_clock_pin clk

# Clock gate copies: each drives one cluster of registers directly, with no tree buffer under it.
# An ICGx2 took 50 to 99 ps at SS into a spread cluster of 20, so the copies are ICGx5.
set gate_copy_master ICGx5_ASAP7_75t_L
set gate_cluster_size 20
# Clusters are also split until each spans no more than gate_cluster_span (pin half-perimeter),
# so that no copy needs a tree of its own. Full-8 kept a tree under the 33 copies whose
# clusters spanned more than 40 um. Its median arrival at the tree stage was 538 ps, against
# 440 ps in the trial where every copy drove its cluster, and its latest registers sat behind
# the builder's delay buffers (skew 123.1 ps at SS after extraction).
set gate_cluster_span 30.0
set gate_copy_span 40.0

# Repeat long tree wires, so that the leaves at the die's ends keep a sharp edge.
set clock_buffer_distance 60

# Leaf balancing: a chain of small buffers, each adding about 28 ps at SS, ends in a leaf
# buffer that drives the registers. A BUFx2 there left up to 175 ps of clock slew at SS on
# registers spread over a cluster (full-4); the leaf buffer adds about 14 ps.
set balance_buffer BUFx2_ASAP7_75t_L
set balance_step_ps 28
set balance_load_buffer BUFx8_ASAP7_75t_L
set balance_load_step_ps 14
set balance_offset_ps 10
