# Codling-BHD

Codling-BHD is the beam-halo and background discriminator of a forward-proton
trigger ASIC. It pairs near- and far-station tracklets, matches every pair
against a set of halo templates, keeps a running average of out-of-time hit
counts for each of the 3,564 bunch slots in seven SRAMs, and gives one 32-bit
trigger word per bunch crossing. It is one flat block, `codling_bhd`, in IHP
SG13G2 at 120.24 MHz (8.32 ns), with 24 templates and eight SRAMs.

**Status: the base outline is signed off from one clean `make signoff` at commit 7169d95 (`sb24b`): `SIGNOFF PASS codling_bhd-base` in 29 checks, setup +0.018 ns, hold +0.009 ns, and scan shift, four-state reset, port-register clocks, TopMetal2 and the floorplan check pass (6 of 6); the figures equal those of the clean runs at 243790f and 454915b. The reduced outline is not signed off.** Its clean run at 7169d95 (`sb24r`, Metal2 global-route reserve 0.35) routed clean in 5 h 39 min and reached its final stage at -0.448 ns setup and -0.031 ns hold; the first ECO round removed the 46-cell `rebuffer` chain but its repair estimate read -0.268 ns, and its detailed route (14,789 violations at the first iteration) had not ended when the session's runs stopped (run record Reduced outline, Twenty-second attempt). Release 1.0 is not made, because it needs both outlines signed off. The head differs from 7169d95 in documents only.

![Routed layout, base outline, signed off at 454915b (scripts/layout_picture.tcl, shrunk with ImageMagick): SRAM columns with their channels in the south, the logic band above them, the notch at the northeast](runs/base_layout.png)

## Targets

Base figures come from `make signoff` from a clean checkout of commit
7169d95 with an empty build folder and 7 threads (`sb24b`, beside the
reduced outline's clean run), with `signoff run --record`; the recorded
figures are in runs/signoff.csv. They equal those of the clean runs at
243790f (`sb23b`) and 454915b (`sb22b`). Where the reduced column names
7169d95, the figure comes from the clean `make OUTLINE=reduced signoff` at
that commit (`sb24r`), read at its final stage and first ECO round. The reduced column gives the
eighteenth attempt, ``make OUTLINE=reduced signoff`` at commit 7c585a0 with
8 threads, read at its final stage before the ECO rounds, and a full
`signoff run` of that database in a folder of its own (``red_pre``, no
record written); that run's folder started with the thirteenth attempt's
databases up to the power grid, so it is not a clean run. Its later
figures come from the clean run at 454915b (`sb22r`) and the ECO round at
243790f on that run's build folder (`sb23r_eco`), which had not ended
(run record Reduced outline, Twenty-first attempt). Records are in runs/,
under the titles named in the last column.

| target | required | base | reduced | run |
| --- | --- | --- | --- | --- |
| core clock, slow corner with OCV | 8.32 ns | sign-off setup +0.018 ns | -0.448 ns at the final stage before the ECO rounds at 7169d95; -0.268 ns in the first ECO round's estimate, not routed to its end; -2.750 ns at sign-off of the eighteenth attempt before the ECO rounds | Closure by class, Reduced outline |
| hold, fast and slow corners | >= 0 | sign-off +0.009 ns (fast, SRAM data input) | -0.147 ns before the ECO rounds (22 endpoints at the fast corner), at SRAM data inputs; -0.024 ns at the final stage at 454915b | Closure by class, Reduced outline |
| uncertainty | 0.25 ns setup, 0.05 ns hold | in both modes' SDC | same SDC | flow/codling_bhd_func.sdc, flow/codling_bhd_shift.sdc |
| port budgets | near 3.7, far 4.2, hit 3.3 in, trig 4.2 out | sign-off sdc, constrained and exceptions pass; port-register skew 0.174 ns (slow) | sign-off sdc, constrained and exceptions pass before the ECO rounds | Closure by class, Reduced outline |
| latency | <= 8 cycles | 8 (bench_latency_cycles) | same RTL | Closure by class |
| throughput | 3.0 cycles a crossing, no crossing missed | 3.0 and 0 | same RTL | Closure by class |
| modes | func and shift | both timed at sign-off | both timed at sign-off before the ECO rounds | Closure by class, Reduced outline |
| full scan, clock gating | every flop, 8 chains | 4,111 scan flip-flops, 4,109 of them in 8 chains (the two reset synchronizer stages stay out); scan shift passes on the routed netlist; 24 template clock gates | same netlist; scan shift not run on the routed netlist | Closure by class |
| outline | W = 1.3 H, notch W/4 x H/3, 44% | 1,934.40 x 1,488.00 um, notch 483.84 x 495.18 um, 2.878 mm2; 44.0% of the scan netlist | strip of 64.26 um removed, 2.754 mm2, 48.0% | Outline, Reduced outline |
| die area goal | at most 2,878,388 um2 | 2.8784 mm2 by sign-off's count (goals pass) | 2,754,083 um2 | Closure by class |
| pin edges | per the requirements | floorplan check passes on the final database | compare-pins passes on the routed databases and on the LEF abstracts of both outlines | Reduced outline |
| layers | signals Metal1..Metal5, no TopMetal2 | signals Metal2..Metal5; TopMetal1 straps; no TopMetal2 shape | signals Metal2..Metal5 (sign-off routing passes); the own TopMetal2 script was not run on it | Closure by class, Reduced outline |
| clock tree | clock-pin slew at most 150 ps (typical), fanout 8 | worst clock pin 89.4 ps; sign-off clocks passes in both modes | 2 of 4,111 clock pins over, 284.5 ps at `u_occupancy.stage_address[5]` (sign-off clocks fails) | Closure by class, Reduced outline |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits, a buffer at each port | sign-off electrical passes at every corner in both modes | sign-off electrical fails: 59 slew and 25 capacitance pins over at the slow corner | Closure by class, Reduced outline |
| routing, DRC, LVS | clean | 0 router and 0 antenna violations; DRC (1,938 s) and LVS pass (DRC without density, SRAMs as black boxes) | 0 router and 0 antenna violations; sign-off routing, antenna, DRC (2,383 s, without density) and LVS pass | Closure by class, Reduced outline |
| static IR drop | 3% a rail | VDD 0.03%, VSS 0.10% at 61.8 mW | VDD 0.06%, VSS 0.05% (sign-off ir passes) before the ECO rounds | Closure by class, Reduced outline |
| cell count | about 30,000 estimated (24 to 48 templates); size bar 60,000 | planned 46,901 after scan replacement at 24 templates; 58,162 at the final stage | 58,172 at the final stage before the ECO rounds | Trial synthesis and the template count, Reduced outline |
| cell area, utilization | within 16 points of the start | 795,529 um2 at sign-off, 54.8%; floorplan check passes | 797,387 um2 before the ECO rounds, about 60.1% (the base's core less the strip); floorplan check not run on it | Closure by class, Reduced outline |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | sign-off coverage and mutants pass | same bench | Closure by class |

## Test command

```
bash .ci/run
```

`.ci/run` installs what it needs and runs `make ci`: the sign-off command on
lock, design, bench, mutants and coverage, the flow through global placement
with its checks (unconstrained endpoints, unmatched constraints, illegal
macros, unconnected supplies), `signoff run --early` on the placed database,
the floorplan check, and the reduced outline through global placement with
its floorplan check. It ends with a line `N passed, N failed`. From a fresh
clone with an empty HOME it gave `5 passed, 0 failed` at commit 243790f in
about 28 minutes, beside the base's clean run and the reduced outline's ECO
round (the reduced outline's placement step took 823 s), again at
30d49df in about 36 minutes, and at 7169d95 in about 39 minutes, beside
both outlines' clean runs. Outside this workspace the lock check has no
reference to compare and reports N/A.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the
ECO rounds, and runs the whole sign-off and the project's own checks (scan
shift, four-state reset, port-register clocks, TopMetal2, floorplan on the
final database). `make eco` runs the ECO rounds alone: up to four, each on
the views of the one before, until the final stage's extraction shows no
setup, hold, slew or capacitance violation and the check after the round
(flow/7_eco_check.tcl) finds no limit pin that OpenSTA's violator list
leaves out. `make layer-rc` fits the
flow's wire values (flow/layer_rc.tcl) to a routed database and its sign-off
extraction. `make OUTLINE=reduced` builds the reduced
outline in build/reduced, `make handoff` writes the hand-off views (GDS, LEF,
netlist, SPEF, Liberty for each corner, SDC for each mode), and
`make compare-pins` compares the pins of the two outlines, as databases or
as LEF abstracts. `make check-handoff` reads the hand-off views back as an
integrator would (LEF and Liberty under a small top level, GDS pins against
the LEF) and compares the models' port timing with the block's own at each
corner; `make check-handoff-faults` and `make check-pin-faults` see those
checks fail on planted faults. The chip team's notes are in
Codling-BHD integration notes (in doc/). Stages redo when
the content of their sources changes.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only `SIGNOFF PASS` is signed off), OpenROAD and OpenROAD-flow-scripts,
Yosys with its SystemVerilog reader, Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 kit.

## Repository

| folder | content |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench, clock-gate model for local simulation |
| model/ | reference model and case generator |
| tests/cases/ | generated bench cases (`python3 model/bhd_cases.py`) |
| flow/ | constraints, flow settings and the Tcl stages |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and locked limits |
| doc/ | specification, interface, design review |
| runs/ | run table, run records, layout picture |

## Open items

- The reduced outline is not signed off at 7169d95 (signoff/pending, run
  record Reduced outline, Twenty-second attempt): final stage -0.448 ns
  setup and -0.031 ns hold, first ECO round's estimate -0.268 ns, its
  detailed route not ended. Its stage route took 5 h 39 min with the
  Metal2 reserve at 0.35. The core grid's 4.0 um via stacks under every
  TopMetal1 strap block about 23% of the Metal2 and Metal4 tracks; a
  trial with two-column stacks routed clean in 2 h 35 min against 5 h 39 min
  (`exp_grid`, detailed route only, static IR drop not run, not committed).
  The worst path of the round's estimate was not read.
- Earlier (previous attempts): Its clean `make OUTLINE=reduced signoff` at 454915b
  (`sb22r`) routed to 0 router and 0 antenna violations after 32
  iterations (4 h 29 min) and reached its final stage at -0.439 ns setup
  and -0.024 ns hold. At 243790f the ECO round removed the 46-cell
  `rebuffer*` chain on its worst path and its repair met setup in its own
  estimate (+0.052 ns), but the round's detailed route had 153 violations
  left after 18 iterations (`sb23r_eco`, still routing when this was
  written). The round's route starts with about 20,000 violations in the
  reduced outline against 1,795 in the base; guide restoration, filler
  removal and the incremental global route were each ruled out as the
  cause by first-iteration routes on copies of the database, and the
  crowded Metal2 in the logic band (review finding H1) is the likely one.
- A clean `make OUTLINE=reduced signoff` at 243790f takes longer than a
  working session (about 7 h at present: 4 h 29 min of detailed route and
  a round route as long again). The one at 243790f (`sb23r`) repeated the
  clean run at 454915b through the global-route stage and its route's
  first two iterations and was then stopped.
- Base and reduced outline are not signed off at one commit, and release
  1.0 is not made.
- The base's hold margin at sign-off is 9 ps (fast corner, an SRAM data
  input), its setup margin 18 ps.
- Since 243790f the ECO rounds end only when a check after each round
  finds no slew or capacitance pin over its limit that OpenSTA's violator
  list leaves out (the base at f438b1b failed sign-off on such a pin, the
  mask memory's `A_DOUT[33]` at 64.27 fF for 64 fF); the stage reports
  themselves do not count such pins.
- The ECO round gives box guides to changed nets whose router guides do not
  join their pins (7 nets in the reduced outline's round at 243790f); those
  nets may route longer than the router's guides would have made them. In
  the runs at 243790f the net that survives a removed `rebuffer*` chain was
  one of them; since 776ae50 it is created again after the incremental
  route starts and gets router guides, and a chain is removed only under
  guards (review findings J1 and J2, tried on the reduced final database up
  to the detailed route, not through a whole round).
- The head's ECO round (776ae50) differs from the signed-off runs' at
  243790f in its chain handling only. The base's round found no chain at
  243790f, so that code has nothing to act on there; no `make signoff` has
  run at 776ae50.
- How the channel data rules reach the logic band's timing is not isolated:
  the band's cell density differs by under a point with and without them
  (run record Closure by class).
- Hand-off views of the reduced outline come from its eighteenth attempt's
  unsigned final stage (`make check-handoff` passed 11 of 11 on them); they
  are not signed-off views. The base's views were built from its database
  signed off at 243790f, and `make check-handoff` passed 11 of 11 on them
  (largest model-against-block difference 1.8 ps); `make compare-pins`
  between that database and the reduced outline's global-route stage at
  243790f passes (excerpt in runs/). The views are built, not committed,
  and no chip-level run has read them.
- Findings F2 to F5 and F9 of the floorplan review, G1, G3 to G5 and G7
  of the review of the channel rules, H1 to H3 and H5 of the review of the
  rules by outline and the global-route reserve are open; G2 is fixed in
  part, G6, H4 and J1, J2 and J4 of the review of the ECO round's chain
  removal are fixed, and J3 is noted in the run record (design review). H1: the smaller reserve slows the reduced outline's detailed
  route on Metal2 in the band; with a Metal2 reserve of 0.35 the
  global-route stage ended at -0.538 ns (against -0.559 ns) and the
  detailed route left 317 violations after its tenth iteration and 198
  after its eleventh (against 611 and 327); it had not ended when this was
  written.
- At sign-off DRC does not check density, and the GDS has no metal fill.
