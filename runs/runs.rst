Runs
====

Each run is the flow of the named commit, at 4 threads (pin access 8),
with LANES at 2. Slack is the slow corner (SS) with the functional
constraints and scan_en held low; hold is the fast corner. Up to placement
the wires are estimated, the clock ideal and hold is read before any hold
repair. Cells count every placed instance, taps and buffers included. From global
routing on, slack uses global-route parasitics, and the routed rows give
sign-off's figures (extracted, every corner). The clock tree trials are in
cts.rst.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells, synthesis / placed
     - Utilization
     - Decided
   * - place-1
     - e197dd9
     - global placement
     - -427
     - -409,104
     - -9
     - n/a
     - n/a
     - 80,655 / 94,848
     - 54.7%
     - RTL fix of the broadcast operands (place-1.rst)
   * - place-2
     - bdcbcf2
     - global placement
     - -135
     - -9,028
     - -9
     - n/a
     - n/a
     - 78,026 / 92,639
     - 51.8%
     - reset and stall copies, lane rounding, prolongation (place-2.rst)
   * - place-3
     - ae4c28a
     - global placement
     - -41.9
     - -798
     - -9.4
     - n/a
     - n/a
     - 78,039 / 92,592
     - 51.9%
     - within 5% of the period (place-3.rst)
   * - place-4
     - 2ba24a4
     - global placement
     - -84.3
     - -4,016
     - -8.7
     - n/a
     - n/a
     - 77,862 / 92,466
     - 51.9%
     - the reset and stall copies had been merged by synthesis (place-3.rst)
   * - place-5
     - a39f7e7
     - global placement
     - -98.4
     - -1,868
     - -9.4
     - n/a
     - n/a
     - 78,388 / 92,985
     - 51.9%
     - reset and stall copies in the layout; stall slack +31.7 ps (place-3.rst)
   * - place-6
     - 13ecc91
     - global placement
     - -5.6
     - -34.6
     - -9.1
     - n/a
     - n/a
     - 79,435 / 94,462
     - 52.6%
     - curve path, reciprocal and restrict inside the period (place-6.rst)
   * - full-1 (tree)
     - 97f7db0
     - clock tree and repair
     - +0.6
     - 0
     - +8.5
     - n/a
     - n/a
     - 79,435 / 107,439
     - 56.5%
     - skew 62.6 ps; 7,942 hold buffers (full-1.rst)
   * - full-1 (global route)
     - 97f7db0
     - global routing, repair stopped
     - -90.8
     - -26,674
     - -169
     - 0 tiles
     - n/a
     - 79,435 / 107,753
     - n/a
     - hold repair with global-route parasitics left out (full-1.rst)
   * - full-2 (placement)
     - 00a1f12
     - global placement
     - -0.1
     - -0.1
     - -9.1
     - n/a
     - n/a
     - 79,842 / 94,872
     - 52.8%
     - frozen RTL 088dae6 placed; stall slack +158.0 ps (full-2.rst)
   * - full-2 (tree)
     - 00a1f12
     - clock tree and repair
     - +0.6
     - 0
     - +6.7
     - n/a
     - n/a
     - 79,842 / 107,842
     - 56.6%
     - skew 68.7 ps, stall +8.3 ps after gate copies (full-2.rst)
   * - full-3 (global route, stock)
     - f7bb9a9
     - global routing and repair
     - -75.1
     - -785
     - -139.3
     - 0 tiles
     - n/a
     - 79,842 / 108,113
     - 56.8%
     - five clock nets detour around SRAMs (full-3.rst)
   * - full-3 (global route, resistance-aware)
     - 66d713b
     - global routing and repair
     - +0.1
     - 0
     - -36.1
     - 0 tiles
     - n/a
     - 79,842 / 108,016
     - 56.7%
     - no clock detour; kept as the stage's result (full-3.rst)
   * - full-3 (routed, sign-off)
     - c913d55
     - detailed routing, GDS, sign-off, no ECO
     - -35.2
     - -359
     - -48.0
     - 0 tiles
     - 0 router, 0 deck
     - 79,842 / 108,016
     - 56.7%
     - SIGNOFF FAIL on stale pending rows; open: slack, clocks, electrical, ir, mutants, record (full-3.rst)
   * - full-4 (global route)
     - f688e83 (branch rtl-local-loads)
     - global routing and repair
     - +0.6
     - 0
     - -4.1
     - 0 tiles
     - n/a
     - 79,615 / 107,374
     - 56.4%
     - next RTL: hold 32 ps better at global route (full-4.rst)
   * - full-4 (routed, sign-off)
     - 62832ff
     - detailed routing, GDS, sign-off, ECO stopped
     - -63.6
     - -623
     - -16.4
     - 0 tiles
     - 0 router, 0 deck
     - 79,615 / 107,374
     - 56.4%
     - RTL merged; SIGNOFF FAIL on the stale record row; open: slack, clocks (slew), electrical, ir, mutants (full-4.rst)
   * - full-5 (routed, sign-off)
     - 895572f
     - detailed routing, GDS, sign-off, ECO routing stopped
     - -39.1
     - -416
     - -11.4
     - 0 tiles
     - 0 router, 0 deck
     - 79,615 / 109,251
     - 57.0%
     - finer grid and balanced leaves; IR, clocks, skew and stall pass; SIGNOFF FAIL on rtl and stale rows; open: slack, electrical, mutants (full-5.rst)
   * - full-6 (routed, sign-off)
     - 0449323
     - detailed routing, ECO with a whole reroute, GDS, sign-off
     - -62.1
     - -460
     - -5.4
     - 0 tiles
     - 0 router, 0 deck
     - 79,615 / 109,493
     - 57.1%
     - first default sign-off with the ECO; rtl passes; SIGNOFF FAIL on the stale rtl row; open: slack, electrical, mutants; stall check fails (full-6.rst)
   * - full-7 (routed, sign-off)
     - 1b77bb0
     - ECO with repair on its new global routes, GDS, sign-off
     - -49.3
     - -317
     - -3.1
     - 0 tiles
     - 0 router, 0 deck
     - 79,615 / 109,536
     - 57.1%
     - SIGNOFF OPEN: every failure on its pending row (slack, electrical, mutants); stall check passes, skew 80.3 ps fails (full-7.rst)
   * - full-8 (routed, sign-off, no ECO)
     - 963469e
     - detailed route, GDS, sign-off (timing ECO left out)
     - +37.5
     - 0
     - -27.1
     - 0 tiles
     - 0 router, 0 deck
     - 80,077 / 83,735
     - 54.1%
     - SIGNOFF FAIL on clocks (port register arrival 75.7 ps, clock slew 63.9 ps); setup met; skew 123.1 ps fails (full-8.rst)
   * - full-9n (routed, sign-off, no ECO)
     - a97984f (stages of full-9, started at c1d0865)
     - detailed route (stopped at 20 iterations), GDS, sign-off (timing ECO left out)
     - -50.4
     - -77.9
     - -22.0
     - 0 tiles
     - 1 router, 0 deck
     - 79,691 / 83,488
     - 54.3%
     - SIGNOFF FAIL on routing (one marker), clocks (a stale pending row; every clock item passes) and record; skew 52.1 ps and every own check pass (full-9.rst)
   * - full-9 (routed, ECO, sign-off)
     - a97984f (started at c1d0865)
     - every stage with the timing ECO, GDS, sign-off
     - +14.0
     - 0
     - -2.9
     - 0 tiles
     - 0 router, 0 deck
     - 79,691 / 83,488
     - 54.6%
     - SIGNOFF OPEN: every failure on its pending row (slack: hold -2.9 ps; electrical: 11 slew pins; mutants); clocks pass; every own check passes, skew 62.2 ps (full-9.rst)
   * - full-10 (routed, both ECOs, sign-off)
     - c29caff (stages 1 to 6_2 built at d71c101)
     - every stage with the timing ECO and the last ECO, GDS, sign-off, from an empty build folder
     - +24.0
     - 0
     - +3.1
     - 0 tiles
     - 0 router, 0 deck
     - 79,691 / 83,488
     - 54.6%
     - SIGNOFF OPEN on mutants alone; slack, electrical and clocks pass with no pending row; every own check passes, skew 65.2 ps (full-10.rst, eco-fix.rst)
   * - trial E (timing ECO routed incrementally)
     - 9ab4cf7 less its marker-neighbour rule, on full-10's stages 1 to 5_2
     - sign-off, stopped after its clocks, constrained and sdc items
     - -52.4
     - -103.6
     - +8.3
     - 0 tiles
     - 1 router (net1135), deck not run
     - 79,691 / not read
     - not read
     - the timing ECO keeps its whole reroute: the rebuffered lane_half broadcast is not timed on its new routes, and 28 pins go over the slew limit (eco-incremental.rst, fourth attempt)
   * - full-11 (routed, both ECOs, sign-off)
     - 5153d93 (stages 1 to 5_2 built at 5133a9b)
     - every stage from an empty build folder, GDS, sign-off, hand-off
     - +24.0
     - 0
     - +3.1
     - 0 tiles
     - 0 router, 0 deck
     - 79,691 / 83,488
     - 54.6%
     - SIGNOFF OPEN on mutants alone, every figure equal to full-10's; the rebuild is exact at pinned threads (full-11.rst)
   * - full-12 (routed, both ECOs, sign-off)
     - d061988
     - one make signoff from a clean checkout and an empty build folder, hand-off
     - +24.0
     - 0
     - +3.1
     - 0 tiles
     - 0 router, 0 deck
     - 79,691 / 83,488
     - 54.6%
     - SIGNOFF OPEN on mutants alone ('tool:' row); final DEF and netlist equal to full-11's byte for byte; the release run fails on mutants alone (full-12.rst, doc/release.rst)
   * - trial H (repair on the freed route)
     - 4df8e6d with the last repair stages, on full-12's stages 1 to 6_4
     - 6_5_last_repair, 6_6_last_route, final stage, sign-off's slack and electrical items
     - +23.1
     - 0
     - +10.1
     - 0 tiles
     - 0 router, deck not run
     - 79,691 / not read
     - 54.7%
     - hold and slew repaired once more on the extraction of the freed route; every slew at least 6.8% under the limit (hold-margin.rst)
   * - trial F (timing ECO routed incrementally, timed on its own route)
     - 4df8e6d with this attempt's flow, on full-12's 5_2_route (old RTL)
     - 6_2_eco_route with its own extraction, before the last ECO
     - -151.7
     - -455.6
     - +7.5
     - 0 tiles
     - 6 router, deck not run
     - 79,691 / not read
     - not read
     - the timing ECO keeps its whole reroute as the default (eco_reroute all): setup misses by 151.7 ps and 108 slew violations remain (eco-incremental.rst, fifth attempt)
   * - base13 (new RTL, tree stage)
     - 4df8e6d
     - tree and its repair (4_cts)
     - +1.5
     - 0
     - +7.3
     - n/a
     - n/a
     - 80,074 / 97,169
     - 54.2%
     - the select copies cost nothing at placement (-1.8 ps against full-12's -5.9); the baseline of the trials below
   * - trial S (spare cells)
     - 4df8e6d with the spare stage
     - tree and its repair (4_cts)
     - 0.0
     - 0
     - +9.0
     - n/a
     - n/a
     - 80,074 / 84,183 placed
     - 54.4%
     - 16 groups, 224 cells, every one kept to 4_cts; placement slack unchanged (spares.rst)
   * - trial T (one clock tree)
     - 4df8e6d with -no_insertion_delay
     - global routing
     - +35.4
     - 0
     - -1.1
     - 0 tiles
     - n/a
     - 80,074 / 92,633
     - 53.6%
     - one tree for gate copies and free registers: hold buffers 9,796 to 4,442, no worst path shares only the clk pin (clock-trunk.rst)
   * - int13 (spares and one tree, density 0.60)
     - 6027f97
     - global routing
     - -0.5
     - -0.5
     - -2.1
     - 0 tiles
     - n/a
     - 80,074 / 92,753
     - 53.6%
     - the combination reaches global routing with no overflow after 11 extra passes (west-end.rst)
   * - d50 (as int13, density 0.50)
     - 6027f97 with place_density 0.50
     - global routing, stopped
     - not reached
     - not reached
     - not reached
     - 39 or more extra passes
     - n/a
     - 80,074 / 92,698 at 4_cts
     - 53.7% at 4_cts
     - the target density stays at 0.60; the west end's emptiness is explained by trials d42 and d50 (west-end.rst)
   * - trial F2 (timing ECO, freed route, new RTL)
     - 2c21049 with eco_reroute freed, on full-13's 5_2_route
     - 6_2_eco_route with its own extraction
     - +28.6
     - 0
     - -3.4
     - 0 tiles
     - 0 router, deck not run
     - 80,064 / not read
     - not read
     - with the broadcast gone the freed route keeps setup (whole reroute: +27.3, -4.2); 97 slew violations against 23 (eco-incremental.rst)
   * - full-13 (routed, both ECOs, last repair, sign-off)
     - 2c21049
     - one make signoff from a clean checkout and an empty build folder, hand-off
     - +27.8
     - 0
     - +10.4
     - 0 tiles
     - 0 router, 0 deck
     - 80,064 / 95,627
     - 54.2%
     - SIGNOFF OPEN on mutants alone ('tool:' row); hold and slew with the hand-off margins; release 1.1 (full-13.rst, doc/release.rst)
   * - trial eco-1 (grid realignment ECO on full-13's database)
     - e4df218
     - ECO final stage and sign-off of the ECO's configuration
     - +27.8
     - 0
     - +10.4
     - 0 tiles (22 nets)
     - 0 in the scratch route, 13 in sign-off's routing check
     - 80,064 / 95,627 (no cell added)
     - 54.2%
     - the router skips end-of-line and corner rules against special wiring, so a rule check of the spliced database and keep-outs follow; taps only on nets within M2 to M5, since M6 lost two VIA56; M1 cannot be held (eco-realign.rst)
   * - full-14 (release 1.1's stages, the ECO, sign-off of both, hand-off)
     - 50c21d1 (base stages built at cfdc43e)
     - make signoff of both configurations, make handoff of the ECO
     - +27.8
     - 0
     - +10.4
     - 0 tiles
     - 0 router, 0 deck
     - 80,791 / 95,627 (patched RTL)
     - 54.2%
     - both SIGNOFF OPEN on mutants alone; frozen and goals pass (0 cells changed, 22 nets); release 1.2 (eco-realign.rst, doc/release.rst)
   * - tree-A to tree-D (release 2.0 tree trials on the new RTL)
     - aa6ff75 (D in a worktree with clusters of 32 in 40 um)
     - 4_1_tree (A, C), 4_cts (B, D), 5_1_grt (B)
     - +2.9 (B at 4_cts), +36.8 (B at 5_1_grt)
     - 0
     - +9.7 (B at 4_cts), +4.4 (B at 5_1_grt)
     - 0 tiles (B)
     - n/a
     - 80,363 / 88,434 (B at 5_1_grt)
     - 52.3% (B at 5_1_grt)
     - drivers sized to each level's median at their own loads (B); subtree means rejected (C, 67.9 ps spread); clusters stay at 20 in 30 um (D: 17 ps more skew); 2,547 hold buffers against 4,366 (tree-2.0.rst)
   * - full-15 (release 2.0 candidate: one clean make signoff, make handoff)
     - 9ac0000
     - make signoff and make handoff
     - +44.9
     - 0
     - +7.3
     - 0 tiles
     - 0 router markers in the flow; sign-off: 2 routing and 36 deck markers from the clock's double-width rule
     - 80,353 / 90,028
     - 52.7%
     - SIGNOFF FAIL on routing, drc and goals (hold at FF 7.3 ps, insertion 18.2 ps under the plan); clock power 8.18 mW, power 81.66 mW, skew 61.4 ps, abstract equal to release 1.2's (full-15.rst)
   * - full-16 (RTL freeze 5d9c79e, shift mode with scan_en free, trunk at three times the width)
     - ed0bde6 to 0294ae8
     - make gds, make signoff
     - -31.0
     - -31.2
     - -18.8
     - 0 tiles
     - 0 router markers; sign-off drc passes
     - 80,932 / 94,126
     - 53.6%
     - SIGNOFF FAIL: the last routes of 0294ae8 moved the trunk and H-tree to M2 to M5 after the last hold repair (insertion 375.0 to 443.7 ps, skew 92.7 ps); reverted (full-16.rst)
   * - full-17 (trunk on its own line, plan attempt 3, DRT-0206 retry)
     - a9b8581
     - make gds, make signoff, make handoff
     - +33.2
     - 0
     - +14.0
     - 0 tiles
     - 0 router markers; sign-off: 95 M6 and 24 M7 spacing markers beside the wide-rule clock wires; drc passes
     - 80,922 / 93,170
     - 53.3%
     - SIGNOFF FAIL on routing only (and three stale pending rows); insertion 386.4 ps against the plan's 391.5 ps, skew 73.7 ps, port registers 39.9 ps (full-17.rst)
   * - full-18 (clock rule's spacing 0.104 um)
     - daba62d (sign-off at 43d7151)
     - make gds, make signoff, make handoff-views
     - +37.0
     - 0
     - +13.3
     - 0 tiles
     - 0 router markers; sign-off routing and drc pass
     - 80,922 / 93,316
     - 53.3%
     - SIGNOFF OPEN on mutants alone ('tool:' row); insertion 378.9 ps against the plan's 391.5 ps, skew 61.4 ps, port registers 34.3 ps (full-18.rst)
   * - full-19 (timing ECO's freed-net route)
     - 05acf31, from full-18's 5_2_route
     - make gds from 6_1_eco, make signoff (twice), make handoff
     - +41.7
     - 0
     - +14.0
     - 0 tiles
     - 0 router markers; sign-off routing and drc pass
     - 80,922 / 93,084
     - 53.2%
     - SIGNOFF OPEN on mutants alone ('tool:' row), in a second sign-off alone after a first one beside make handoff failed rtl on a second read of the RTL; insertion 393.5 ps against the plan's 391.5 ps, skew 67.2 ps, port registers 39.5 ps (full-19.rst)
