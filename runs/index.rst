Runs
====

One row per run that decided something. Area is the standard-cell area
with the utilization of the core less the SRAMs; overflow is the global
router's total at placement with the flow's layer adjustments (Metal2 0.65,
Metal3 0.5, above 0.15). Slack is at the slow corner (setup) and the fast
corner (hold).

.. list-table::
   :header-rows: 1

   * - run (record)
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - 32 templates, plan outline (outline)
     - global placement
     - -4.262
     - -902.65
     - +1.01
     - 122,732
     - not routed
     - 64.4%
   * - 24 templates, derived outline, repair of 10 passes (placement)
     - global placement
     - -1.693
     - -23.784
     - not read
     - 103,798
     - not routed
     - 741 k um2, 54%
   * - lane hits registered, commit 79f7b88 (placement)
     - global placement
     - -0.100
     - -1.885
     - not read
     - 106,598
     - not routed
     - 741 k um2, 54%
   * - matcher registers set down in the plan's grid (congestion)
     - global placement
     - -0.196
     - -0.965
     - not read
     - 119,430
     - not routed
     - 741 k um2, 54%
   * - lower layer adjustments on the commit 79f7b88 placement (congestion)
     - global route
     - not read
     - not read
     - not read
     - 197,052
     - not routed
     - 741 k um2, 54%
   * - tie cells beside their pins, commit 028c802 (congestion)
     - global placement
     - -0.100
     - -1.883
     - not read
     - 44,545
     - not routed
     - 741 k um2, 54%
   * - short strap vias, one cut over the SRAMs, add split, commit b5b62b8 (congestion)
     - global placement
     - -0.285
     - -1.554
     - not read
     - 6,861
     - not routed
     - 54%
   * - b5b62b8, scan chains, clock tree, global route (back end)
     - global route, stopped on overflow
     - -1.199 after the tree
     - -4.409
     - +0.041
     - 21,361 after 30 rounds
     - not routed
     - 63,668 instances
   * - pair write registers, outline 1,934.40 x 1,488.00 um, commit d63e1bb (congestion)
     - global placement
     - -0.147
     - -0.594
     - not read
     - 6,860
     - not routed
     - 763 k um2, 52.6%
   * - d63e1bb, scan chains, clock tree, global route (back end)
     - global route, stopped on overflow
     - -0.612 after the tree
     - -4.666
     - -0.044 (one endpoint)
     - 16,265 after 30 rounds, 73.6% demand
     - not routed
     - 65,252 instances
   * - pair write registers held at the channel mouths (congestion)
     - global placement
     - -0.102
     - -1.207
     - not read
     - 8,407
     - not routed
     - taken out
   * - matcher compare cones seeded in the plan's grid (congestion)
     - global placement
     - -0.188
     - -1.197
     - not read
     - 6,352
     - not routed
     - dropped
   * - updater and pair flops held in the band (congestion)
     - global placement
     - -0.109
     - -0.754
     - not read
     - 25,855
     - not routed
     - dropped
   * - channel keep-outs, routing range to TopMetal1, commit 9e6d933 (congestion)
     - global placement
     - -0.063
     - -0.437
     - not read
     - 762, 52.6% demand
     - not routed
     - 51.3% of open rows
   * - 9e6d933, serpentine scan chains, clock tree, global route (congestion)
     - global route, stopped on overflow
     - -0.050 after the tree
     - -0.182
     - +0.034
     - 2,623 after 30 rounds, 61.0% demand
     - not routed
     - 
   * - same database, adjustments 0.45, 0.3, 0.1 (congestion)
     - global route
     - not read
     - not read
     - not read
     - 0, 45.5% demand
     - not routed
     - 
   * - 9e6d933 placement, back end of df9f5e1, first routed database (first_route)
     - GDS, sign-off
     - -2.497 (sign-off)
     - -430.2
     - -0.085 (sign-off, fast)
     - 0, 45.3% demand
     - 0 router, DRC and LVS pass
     - 841,967 um2
   * - wire capacitance scaled by 1.8 at placement (first_route)
     - global placement
     - -0.239
     - -6.141
     - not read
     - 783, 54.0% demand
     - not routed
     - not committed
   * - 9e6d933 placement, back end of bb7eca7, all scan flops chained (second_route)
     - GDS, sign-off
     - -2.820 (sign-off)
     - -444.2
     - -0.018 (sign-off, slow)
     - 0, 45.6% demand
     - 0 router, LVS pass
     - 842,860 um2
   * - 7d22719 placement, repair_clock_nets after the tree (third_route)
     - global route, stopped
     - -0.839 (flow's estimate)
     - -4.182
     - +0.027 (fast)
     - 0, 45.6% demand
     - not routed
     - 69,001 instances
   * - 7d22719 placement, back end of ce3fc38, third routed database (third_route)
     - GDS, sign-off (recorded)
     - -0.113 (sign-off)
     - -0.564
     - -0.094 (sign-off, slow)
     - 0, 45.8% demand
     - 0 router, DRC and LVS pass
     - 878,277 um2, 60.5%
   * - reduced outline, fitted wire values (reduced_outline)
     - global route, stopped in repair
     - -5.692 before repair (flow's estimate)
     - -375.7
     - -0.354 (fast)
     - 0, 53.0% demand after 100 rounds
     - not routed
     - 
   * - ECO round on the third database, full reroute (third_route)
     - GDS, final stage
     - -0.630 (extraction)
     - -9.18
     - -0.063 (fast)
     - 0
     - 0 router, 0 antenna
     - not signed off
   * - ECO round on the third database, incremental reroute (third_route)
     - GDS, final stage
     - -1.802 (extraction)
     - -19.48
     - -0.278 (fast)
     - 0
     - 0 router, 0 antenna
     - not signed off
   * - ECO round on the third database, incremental, sizing only (third_route)
     - GDS, final stage
     - -0.213 (extraction)
     - -0.30
     - -0.290 (fast)
     - 0
     - 0 router, 0 antenna
     - not committed
   * - reduced outline, sg13g2_buf_1 out of repair, third attempt (reduced_outline)
     - global route, stopped
     - -1.111 after the clock tree
     - -14.51
     - +0.004 (fast)
     - 3,951 after 100 rounds
     - not routed
     - 1,957,863 um2 with SRAMs
   * - reduced outline, second attempt's placement, full route after repair, fourth attempt (reduced_outline)
     - global route after repair, stopped
     - -6.192 before repair (flow's estimate)
     - -372.5
     - -0.820 (fast)
     - 970 at 57.6% demand after repair
     - not routed
     -
   * - ECO rounds, sizing, leaf buffer beside the register, first run (eco_rounds)
     - GDS, final stage
     - -0.289 (extraction)
     - -1.70
     - -0.209 (fast)
     - 0
     - 0 router, 0 antenna
     - 879,055 um2
   * - ECO rounds 1 and 2, far registers over 350 um (eco_rounds)
     - GDS, sign-off after round 1
     - +0.006 (sign-off, round 1); +0.052 (round 2)
     - 0
     - +0.021 (sign-off, fast, round 1)
     - 0
     - 0 router, DRC and LVS pass (round 1)
     - 878,242 um2
   * - ECO rounds 1 and 2, far registers over 300 um (eco_rounds)
     - GDS, sign-off (recorded)
     - +0.046 (sign-off)
     - 0
     - +0.030 (sign-off, fast)
     - 0
     - 0 router, DRC and LVS pass; 1 capacitance miss
     - 879,710 um2, 60.6%
   * - ECO round 3 with a 3% capacitance margin on the views of rounds 1 and 2 (eco_rounds)
     - GDS, sign-off (recorded), SIGNOFF PASS
     - +0.038 (sign-off)
     - 0
     - +0.030 (sign-off, fast)
     - 0
     - 0 router, DRC and LVS pass
     - 879,720 um2, 60.6%
   * - reduced outline, fourth attempt's route read again: worst paths, clock nets, overflow by region (reduced_outline, Diagnosis)
     - global route (diagnosis)
     - -6.192 (reduced), -1.198 (base)
     - not read
     - -0.903 (slow, reduced)
     - 970 after repair, 710 gcells over SRAMs with no vertical track
     - not routed
     - 792,265 um2 placed (reduced)
   * - reduced outline, fifth attempt: no kept timing-driven buffering (reduced_outline)
     - global route, stopped
     - -0.258 placed; -0.319 after the tree
     - -3.300 placed
     - +0.035 (fast, after the tree)
     - 1,531; first route not cleared after 55 extra iterations
     - not routed
     - 710,329 um2 placed
   * - reduced and base, sixth attempt: soft keep-outs over the pin strips (reduced_outline)
     - placement diverged; global route stopped
     - -1.643 (reduced), -0.622 (base) placed
     - -15.009, -6.675
     - +0.032, +0.039 (fast, after the tree)
     - 16,264 and 9,083
     - not routed
     - 719,239 and 724,691 um2 placed
   * - reduced and base, seventh attempt: pin strips narrowed to 7.2 um (reduced_outline)
     - legalization failed (DPL-0036)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
   * - reduced, eighth attempt: Metal2 freed in the channel keep-outs at global route (reduced_outline)
     - global route, not cleared after 91 extra iterations
     - not read
     - not read
     - not read
     - not read (report not written)
     - not routed
     - 710,329 um2 placed
   * - base rebuilt by make signoff at commit 16cc646, no kept timing-driven buffering (closure)
     - final stage, stopped in the first ECO round
     - -0.946 (final stage)
     - -5.134
     - -0.091 (fast), -0.166 (slow)
     - 0 at global route
     - 0 router, 0 antenna
     - 796,625 um2, 54.9%
   * - base, ECO rounds and sign-off by make signoff at commit a18d11d on the rebuild's stages (closure)
     - GDS, sign-off (recorded), SIGNOFF PASS
     - +0.048 (sign-off)
     - 0
     - +0.008 (sign-off, fast)
     - 0
     - 0 router, DRC and LVS pass
     - 799,524 um2 (sign-off), 55.0%
   * - reduced, ninth attempt: read gates kept per channel, commit b3903d2 (reduced_outline)
     - clock tree, legalization failed (DPL-0036, 58 cells)
     - -0.321 (placed)
     - -3.731 (placed)
     - not read
     - 1,244
     - not routed
     - 57.3% of the open rows
   * - base, ninth attempt: make signoff at b3903d2, final stage (closure)
     - final stage; the first ECO rounds stopped on two faults of the round script
     - -0.833 (final stage)
     - -5.514
     - -0.087 (fast), -0.120 (slow)
     - 202 at placement, 0 at global route
     - not read
     - 796,589 um2
   * - base, ECO rounds, sign-off and own checks by make signoff at f9be7e6 on that run's stages (closure)
     - GDS, sign-off (recorded), SIGNOFF PASS
     - +0.003 (sign-off)
     - 0
     - +0.031 (sign-off)
     - 0
     - 0 router, DRC and LVS pass
     - 799,354 um2 (sign-off), 55.1%
   * - reduced, tenth try: strips cleared by incremental placement, not committed (reduced_outline)
     - legalization failed (DPL-0036, 167 cells)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - 70.2% without the strips
   * - reduced, eleventh attempt: capture registers held mid-array, commit fbfce35 (reduced_outline)
     - placement, stopped
     - -1.077
     - -26.115
     - not read
     - 3,228
     - not routed
     - 57.3%
   * - reduced, twelfth attempt: read words buffered at the mouths, write data at its pins, commit c4e4a31 (reduced_outline)
     - placement, stopped
     - -0.341
     - -5.203
     - not read
     - 1,475
     - not routed
     - 57.6%
   * - reduced, thirteenth attempt: stray read-gate cells returned, commits ebb3159 and 5538e21 (reduced_outline)
     - global route after repair, 5 overflow (GRT-0230)
     - -6.619 (first global route, before repair)
     - -368.143
     - -0.674 (fast, before repair)
     - 1,433 at placement; 0 at the first route, 5 after repair
     - not routed
     - 57.6%
   * - reduced, fourteenth attempt: address and control drivers at their pins, commit 4e2ec07 (reduced_outline)
     - global route after repair, 464 overflow (GRT-0230)
     - -6.292 (first global route, before repair)
     - -508.642
     - -0.288 (fast, before repair)
     - 1,525 at placement; 0 at the first route, 464 after repair
     - not routed
     - 57.6%
   * - reduced, fifteenth attempt: address and control drivers at the mouths, commit df54657 (reduced_outline)
     - first global route, 234 overflow (GRT-0230); step taken out again
     - -13.610 (first global route)
     - -1430.436
     - -1.061 (slow, first global route)
     - 2,746 at placement; 234 at the first route
     - not routed
     - 57.6%
   * - reduced, sixteenth attempt: Metal2 freed in the channel keep-outs, commit 5026dbf (reduced_outline)
     - global route after repair, 953 overflow (GRT-0230); legalization after repair failed in the default window
     - -7.360 (first global route, before repair)
     - -504.394
     - -0.305 (slow, before repair)
     - 1,433 at placement; 0 at the first route, 953 after repair
     - not routed
     - 57.6%
   * - reduced, seventeenth attempt: tie cells held at their pins, commit c93c5f4 (reduced_outline)
     - global route after repair, 677 overflow (GRT-0230); legalization after repair failed in the default window
     - -5.397 (first global route, before repair)
     - -465.936
     - -0.087 (slow, before repair)
     - not read at placement; 0 at the first route, 677 after repair
     - not routed
     - 57.6%
   * - reduced, eighteenth attempt: keep-outs soft after placement, tie cells held, commit 7c585a0 (reduced_outline)
     - final stage; first ECO round stopped on DRT-0218
     - -2.750 (final stage; -3.282 at the end of the global-route stage, -4.674 before repair)
     - -31.493
     - -0.147 (fast, final stage)
     - 1,433 at placement; 0 at the first route, 0 after repair
     - 0 router, 0 antenna; sign-off DRC passes
     - 797,387 um2, about 60.1%
   * - reduced, sign-off run of the eighteenth attempt's final stage (reduced_outline)
     - SIGNOFF FAIL, 26 passed; slack, clocks, electrical, record fail
     - -2.7504
     - -31.49
     - -0.14796 (typical)
     - not read
     - DRC (2,383 s) and LVS pass
     - 798,400 um2 (sign-off's count)
   * - base, channel rules, commit b98fdef, resumed in its folder after a session's end (closure)
     - first ECO round, stopped in its detailed route
     - -1.515 (final stage)
     - -12.196
     - -0.063 (fast, final stage)
     - 489 at placement; 0 at both routes
     - 0 router, 0 antenna at the final stage
     - 796,364 um2
   * - base, head's flow (tie cells held, keep-outs soft), commit b6bdc0f (closure)
     - final stage; stopped after the global-route stage and resumed in its folder
     - -2.084 (final stage; -2.301 at the end of the global-route stage)
     - -11.150
     - -0.134 (fast, final stage)
     - 0 at both routes
     - 0 router, 0 antenna
     - 795,714 um2
   * - reduced, nineteenth attempt: single-size gates buffered in the global-route stage, commit c700b3e (reduced_outline)
     - global-route stage only
     - -3.111 (end of the global-route stage)
     - -61.459
     - -0.206 (fast, end of the global-route stage)
     - 0 at the first route, 0 after repair
     - not routed
     - 57.6% at placement
   * - base, channel data rules off in the base, commit f438b1b, clean make signoff (Closure by class, Base at f438b1b)
     - sign-off: SIGNOFF FAIL, 28 passed, electrical failed on one pin (A_DOUT[33], 64.27 fF for 64)
     - +0.040 (sign-off; -1.441 at the final stage before the rounds)
     - 0.000
     - +0.031
     - 0 at both routes
     - DRC (1,963 s) and LVS pass
     - 798,271 um2, 55.0%
   * - reduced, first ECO round with the guide fix, eighteenth attempt's folder, round script of ac18f80 and 0e580ef (Reduced outline, ECO round guides)
     - first ECO round, stopped twice: pins of 32 changed nets outside their guides; then DRT-0218 on one net
     - -2.151 (round's estimate)
     - -6.178
     - +0.030 (round's estimate)
     - not read
     - not routed
     - not read
   * - reduced, twentieth attempt: global-route stage with the ECO rounds' reserve, on the eighteenth attempt's clock-tree database (Reduced outline, Twentieth attempt)
     - global-route stage only
     - -0.559 (end of the global-route stage; -1.060 before repair)
     - -0.652
     - +0.046 (fast)
     - 0 at the first route, 0 after repair
     - not routed
     - as the eighteenth attempt at placement
   * - base, commit 454915b, clean make signoff (Closure by class, Base signed off from one clean run at 454915b)
     - sign-off: SIGNOFF PASS, 29 passed; own checks 6 of 6
     - +0.018 (sign-off; -0.166 at the final stage before the rounds)
     - 0.000
     - +0.009
     - 0 at both routes
     - DRC (1,938 s) and LVS pass
     - 795,529 um2, 54.8%
   * - reduced, commit 454915b, clean make OUTLINE=reduced signoff (Reduced outline, Twentieth attempt)
     - first ECO round, routing when recorded (no DRT-0218)
     - -0.439 (final stage before the rounds; -0.559 at the end of the global-route stage)
     - -1.912
     - -0.020 (fast, final stage)
     - 0 at both routes
     - 0 router, 0 antenna after 32 iterations and two antenna rounds
     - 789,266 um2 at the final stage
   * - reduced, first ECO round at 243790f (chains of rebuffer cells removed) on the build folder of the clean run at 454915b, ``sb23r_eco`` (Reduced outline, Twenty-first attempt)
     - first ECO round's detailed route, 153 violations after 18 iterations, not ended
     - +0.052 (round's estimate; -0.191 after the chain's removal, -0.439 before)
     - 0.000 (estimate)
     - +0.030 (fast, estimate)
     - not read
     - not routed to the end
     - not read
   * - reduced, clean make OUTLINE=reduced signoff at 243790f, ``sb23r`` (Reduced outline, Twenty-first attempt)
     - detailed route's second iteration; stopped (6 to 7 hours left)
     - -0.559 (end of the global-route stage, as at 454915b)
     - -0.652
     - +0.046 (fast)
     - 0 at the first route, 0 after repair
     - 54,998 and 39,158 violations in the first two iterations, as at 454915b
     - as at 454915b
   * - reduced, first-iteration detailed routes on copies of the final database at 454915b (Reduced outline, ECO routes of the reduced outline)
     - detailed route's first iteration, six sessions
     - not read
     - not read
     - not read
     - not read
     - 0 in each: database as written, guides recreated, fillers removed, incremental global route; 156 and 314 with six long changed nets' wires destroyed, with their own guides and with box guides
     - not read
   * - reduced, Metal2 reserve 0.35 (``exp_adj2``), detailed route (Reduced outline, ECO routes of the reduced outline)
     - detailed route's second iteration when recorded
     - -0.538 (end of the global-route stage)
     - not read
     - +0.046 (fast)
     - 0
     - 46,405 violations at the first iteration and 198 after the eleventh (611 and 327 at the tenth and eleventh with Metal2 0.25); not ended
     - as the eighteenth attempt at placement
   * - base, commit 243790f, clean make signoff, ``sb23b`` (Closure by class, Base signed off again from one clean run at 243790f)
     - sign-off: SIGNOFF PASS, 29 passed; own checks 6 of 6
     - +0.018 (sign-off; -0.166 at the final stage before the rounds)
     - 0.000
     - +0.009
     - 0 at both routes
     - DRC (3,276 s) and LVS pass
     - 795,529 um2, 54.8%
   * - base, commit 7169d95, clean make signoff, ``sb24b`` (Closure by class, Base signed off at 7169d95)
     - sign-off: SIGNOFF PASS, 29 passed; own checks 6 of 6
     - +0.018 (sign-off)
     - 0.000
     - +0.009
     - 0 at both routes
     - DRC (2,794 s beside other runs) and LVS pass
     - 795,529 um2, 54.8%
   * - reduced, commit 7169d95, clean make OUTLINE=reduced signoff, Metal2 reserve 0.35, ``sb24r`` (Reduced outline, Twenty-second attempt)
     - first ECO round's detailed route, first iteration, when recorded
     - -0.448 (final stage before the rounds); -0.268 in the round's repair estimate
     - -2.536 (final stage)
     - -0.031 (fast, final stage); +0.031 in the round's estimate
     - 0 at both routes
     - stage route: 0 router and 0 antenna violations after 49 iterations and two antenna rounds (5 h 39 min); round route: 14,789 at its first iteration
     - 790,436 um2 at the final stage (57,944 cells without fill and diodes)
   * - reduced, ``eco_probe``: the first ECO round's script at 7169d95 run on ``sb24r``'s final database up to its repair report, with report_checks (Reduced outline, Twenty-second attempt)
     - the round's repair report
     - -0.268 in the estimate, at a buffered single-size gate whose net keeps the old extraction
     - -0.268
     - +0.031 (fast, estimate)
     - not routed
     - not run
     - not read
   * - base, commit ee748ca (two-column grid via stacks), clean make signoff, ``sb25b`` (Closure by class, Both outlines signed off at ee748ca)
     - sign-off: SIGNOFF PASS, 29 passed; own checks 6 of 6
     - +0.006 (sign-off; -0.105 at the final stage before the rounds)
     - 0.000
     - +0.030 (fast)
     - 0 at both routes
     - DRC (2,401 s) and LVS pass; route 1 h 18 min
     - 793,524 um2, 54.7%
   * - reduced, commit ee748ca (two-column grid via stacks), clean make OUTLINE=reduced signoff, ``sb25r`` (Reduced outline, Twenty-third attempt; Closure by class, Both outlines signed off at ee748ca)
     - sign-off: SIGNOFF PASS, 29 passed; own checks 6 of 6
     - +0.057 (sign-off; -0.157 at the final stage before the round)
     - 0.000
     - +0.024 (fast)
     - 0 at both routes
     - DRC (2,054 s) and LVS pass; route 1 h 28 min
     - 788,001 um2, 59.3%
   * - both outlines, ``signoff run --release`` at edd71a8 on the build folders of ``sb25b`` and ``sb25r`` (``rel25b``, ``rel25r``; Codling-BHD releases, Release 1.0)
     - sign-off: SIGNOFF PASS, 30 passed each (record included)
     - +0.006 (base), +0.057 (reduced)
     - 0.000
     - +0.030 (base), +0.024 (reduced)
     - as ``sb25b`` and ``sb25r``
     - DRC and LVS pass
     - as ``sb25b`` and ``sb25r``
   * - both outlines, ``make check-handoff`` and ``make compare-pins`` on the views of ``sb25b`` and ``sb25r`` (Hand-off figures at ee748ca)
     - 11 of 11 steps each; pin comparison passes on databases and abstracts
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - base, release 1.1 sources, commit 8335094, clean make signoff, ``sb29b`` (Release 1.1 layout)
     - sign-off: SIGNOFF PASS, 29 passed; own checks 6 of 6
     - +0.009 (sign-off; -0.211 at the final stage before one round)
     - 0.000
     - +0.021 (fast)
     - 0 at both routes
     - DRC (2,186 s) and LVS pass; route 1 h 32 min
     - 793,089 um2, 54.6%
   * - reduced, release 1.1 sources, commit 8335094, clean make OUTLINE=reduced signoff, ``sb29r`` (Release 1.1 layout)
     - first ECO round's antenna step: DRT-0218 on 40 untouched nets
     - -0.295 (final stage before the rounds); -0.004 in the round's repair estimate
     - -1.544 (final stage)
     - -0.079 (fast, final stage)
     - 0 at both routes
     - stage route and round route: 0 violations; antenna route stopped
     - not read
   * - base, ``signoff run --release`` at 3a4ce99 on ``sb29b``'s folder, ``rel30b`` (Release 1.1 layout)
     - sign-off: SIGNOFF PASS, 30 passed (record included)
     - +0.009
     - 0.000
     - +0.021 (fast)
     - as ``sb29b``
     - DRC and LVS pass
     - as ``sb29b``
   * - reduced, ``sb29r`` resumed at 2b44d4b in the same folder (Release 1.1 layout)
     - sign-off: SIGNOFF PASS, 29 passed; own checks 6 of 6; not a run from an empty folder
     - +0.044 (sign-off; -0.019 after the first of two rounds)
     - 0.000
     - +0.030 (fast)
     - as ``sb29r``
     - DRC (2,036 s) and LVS pass
     - 791,654 um2, 59.6%
   * - base, release 1.1, commit ad3ab94, clean make signoff, ``sb30b`` (Release 1.1 layout)
     - sign-off: SIGNOFF PASS, 29 passed; own checks 6 of 6; same final DEF and netlist as ``sb29b``
     - +0.009 (sign-off; -0.211 at the final stage before one round)
     - 0.000
     - +0.021 (fast)
     - 0 at both routes
     - DRC (2,011 s) and LVS pass; route 1 h 20 min
     - 793,089 um2, 54.6%
   * - reduced, release 1.1, commit ad3ab94, clean make OUTLINE=reduced signoff, ``sb30r`` (Release 1.1 layout)
     - sign-off: SIGNOFF PASS, 29 passed; own checks 6 of 6; same final DEF and netlist as the resumed ``sb29r``
     - +0.044 (sign-off; -0.295 at the final stage before two rounds)
     - 0.000
     - +0.030 (fast)
     - 0 at both routes
     - DRC (1,741 s) and LVS pass; route 1 h 19 min
     - 791,654 um2, 59.6%
   * - both outlines, ``signoff run --release`` at ad3ab94 on the build folders of ``sb30b`` and ``sb30r`` (``rel31b``, ``rel31r``; Codling-BHD releases, Release 1.1)
     - sign-off: SIGNOFF PASS, 30 passed each (record included)
     - +0.009 (base), +0.044 (reduced)
     - 0.000
     - +0.021 (base), +0.030 (reduced)
     - as ``sb30b`` and ``sb30r``
     - DRC and LVS pass
     - as ``sb30b`` and ``sb30r``
   * - both outlines, ``make check-handoff``, ``make check-handoff-faults`` and ``make compare-pins`` on the views of ``sb30b`` and ``sb30r`` (Hand-off figures at ad3ab94)
     - 11 of 11 steps each; every planted fault caught; pin comparison passes on databases and abstracts and against release 1.0
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - bench at 48 templates, scratch copy of ad3ab94, ``t48`` (Release 1.1 layout)
     - ``signoff run --only bench``: nine runs pass, 12 of 12 items
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
