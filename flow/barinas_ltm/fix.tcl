# Barinas-LTM settings of the last ECO on the routed database (flow/lib/eco_fix.tcl)

# Hold margin on extracted parasitics. This ECO routes only the nets that it changes, and the
# nets whose wires meet a pin across a gcell line, around every other wire. Such a route moved
# hold by 4.8 ps in full-7's incremental trial (runs/eco-incremental.rst) and by 6.7 ps in the
# first trial of this stage on full-9 (runs/eco-fix.rst), so the margin is 10 ps.
set fix_hold_margin 10
set fix_hold_buffer_percent 1

# Longest clock input wire before a buffer. Full-9's clk pin on the west edge fed the two tree
# roots 213 and 266 um away over one wire, 360 ps of slew at SS at the far root.
set fix_clock_wire_length 100
set fix_clock_buffer BUFx12f_ASAP7_75t_L

# Longest signal wire that design repair leaves unbuffered here. Full-9's lane_half broadcast
# kept one BUFx24 on 350 um of wire and 36 loads, 350 ps of slew at the far loads, which design
# repair without a bound left alone; at 220 um it splits that net and no other net gains a
# buffer, at 150 um it buffered 46 more nets and cost setup 16 ps (runs/eco-fix.rst).
set fix_max_wire_length 220
set fix_split_buffer BUFx12f_ASAP7_75t_L

# Global routing of the freed nets keeps no reserve for the detailed router: the kept wires
# already take their tracks in the router's capacity, and with the flow's 0.25 the freed nets
# needed 33 passes to clear overflow, and one scan hop grew from 49 to 126 um (full-9 trial).
set fix_routing_adjustment 0.0

# Repair on the extraction of the freed route (flow/lib/eco_fix.tcl, second pass). The repair above reads
# the new clock input nets as ideal wires, and on full-12 their route cost every hop from the
# register subtree into the gate-copy subtree 16 ps of hold, while the freed data nets moved the
# worst hold paths by 0.4 ps at most (runs/estimate-vs-extraction.rst, full-12). This repair
# reads every wire as routed except its own hold buffers' nets, which come from the placement
# estimate at a median 0.72 of the extracted wire delay (same record), about 0.6 ps on each
# short net of a hold chain. The route took 1.9 ps of a 12 ps margin on full-12 and 5.7 ps of
# 13 ps on full-15 (runs/full-15.rst), so it aims 7 ps above the 10 ps hand-off.
set last_hold_margin 17

# Hold buffers of this repair, as a share of the instances. On full-16 the 1% of the first pass
# (967 buffers) raised the worst hold at FF from 4.4 to 10.1 ps, with 3,405 endpoints still
# under the 17 ps aim, and the repair stopped on its budget (RSZ-0060).
set last_hold_buffer_percent 4

# Slew aim of this repair, in this session only. Full-12's worst pins sit on BUFx24 nets of 19
# to 53 loads that design repair reads inside the limit from its own estimate and no route
# moves. Every net with a pin over 296 ps (7.5% under the 320 ps limit) is split, which leaves
# 8 ps for the freed route: it moved the 300 worst pins by -4.5 to +6.6 ps (same record).
set last_max_slew 296
