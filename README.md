# Codling-BHD

Codling-BHD is the beam-halo and background discriminator of a forward-proton
trigger ASIC. It pairs near- and far-station tracklets, matches every pair
against a set of halo templates, keeps a running average of out-of-time hit
counts for each of the 3,564 bunch slots in seven SRAMs, and gives one 32-bit
trigger word per bunch crossing. It is one flat block, `codling_bhd`, in IHP
SG13G2 at 120.24 MHz (8.32 ns), with 24 templates and eight SRAMs.

**Status: base outline signed off on a database that this commit does not
rebuild; reduced outline not routed.** The base outline's third routed
database, taken through three ECO rounds (runs/eco_rounds.rst), ends
`SIGNOFF PASS` (recorded in runs/signoff.csv), but its stages ran at older
commits and its cells fill 60.6% of the core, over the floorplan check's 60%.
Placement now keeps no timing-driven buffering, which took 101,552 um2 of
that database's 879,720 um2 (runs/reduced_outline.rst, Diagnosis), and a
rebuild of the base by `make signoff` from a clean checkout of commit 16cc646
has not finished. The reduced outline missed global route in eight attempts:
logic in the channels' pin strips, joined across the array by read gates
that synthesis merged across channels, makes nets that cross the SRAMs where
no vertical track exists (runs/reduced_outline.rst).

![Routed layout, base outline, third routed database after three ECO rounds](runs/routed_layout.png)

## Targets

Figures come from the runs named in the last column (records in runs/). The
routed figures are from the third routed database after three ECO rounds. It
was placed by commit 7d22719 and taken through clock tree, routing and final
stage by commit ce3fc38. The first two rounds ran with the round script of
commit bbc3969 less its capacitance margin, from sign-off's extraction of the
third database, and the third with the script of commit a5250ee. `make` at
this commit would rebuild the stages before the rounds with later scripts
(scan-out port buffers in the scan stitch, far-register leaf buffers in the
clock-tree stage, a full route after the global-route repair) and run the
rounds with one script, so it would not give the same database. The RTL is
frozen at the content of commit c2e29ef.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner with OCV | 8.32 ns | sign-off setup +0.038 ns (third database before the rounds -0.113 ns) | runs/eco_rounds.rst |
| hold, fast and slow corners | >= 0 | sign-off +0.030 ns (fast) and +0.114 ns (slow), at SRAM data inputs | runs/eco_rounds.rst |
| uncertainty | 0.25 ns setup, 0.05 ns hold | in both modes' SDC | flow/codling_bhd_func.sdc, flow/codling_bhd_shift.sdc |
| port budgets | near 3.7, far 4.2, hit 3.3 in, trig 4.2 out | in the SDC; sign-off sdc, constrained and exceptions pass; port skew 0.117 ns | runs/eco_rounds.rst |
| latency | <= 8 cycles | 8 (bench_latency_cycles) | runs/eco_rounds.rst |
| throughput | 3.0 cycles a crossing, no crossing missed | 3.0 and 0 | runs/eco_rounds.rst |
| modes | func and shift | both timed at sign-off | runs/eco_rounds.rst |
| full scan, clock gating | every flop, 8 chains | 4,111 scan flops in 8 chains (reset synchronizer outside); scan shift passes on the routed netlist; scan_out gated by test_mode and buffered; 24 template clock gates | runs/eco_rounds.rst |
| outline | W = 1.3 H, notch W/4 x H/3, 44% | 1,934.40 x 1,488.00 um, notch 483.84 x 495.18 um, bounding box 2.878 mm2; 44.0% of the scan netlist | runs/outline.rst |
| pin edges | per the requirements | held by scripts/check_floorplan.tcl | check-floorplan |
| layers | signals Metal1..Metal5, grid Metal5 and TopMetal1, no TopMetal2 | signals Metal2..Metal5; grid Metal1 rails and TopMetal1 straps; no TopMetal2 shape | runs/eco_rounds.rst, runs/wire_parasitics.rst |
| clock tree | clock-pin slew at most 150 ps (typical), fanout 8 | worst clock pin 147.5 ps; sign-off clocks passes in both modes | runs/eco_rounds.rst |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits, a buffer at each port | sign-off electrical passes at every corner in both modes; every switching port buffered | runs/eco_rounds.rst |
| routing, DRC, LVS | clean | 0 router and 0 antenna violations; routing, DRC and LVS pass (DRC without density, SRAMs as black boxes) | runs/eco_rounds.rst |
| static IR drop | 3% a rail | VDD 0.053%, VSS 0.077% at 66.2 mW | runs/eco_rounds.rst |
| cell count | about 30,000 estimated (24 to 48 templates); size bar 60,000 in the limits | planned size 46,901 cells after scan replacement at 24 templates, the count nearest the estimate; 68,732 routed | runs/trial_synthesis.rst, runs/eco_rounds.rst |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines, 98.9% branches; 30 of 30 and 20 of 20 | runs/eco_rounds.rst |
| reduced outline | signs off with the same targets | not routed: eight attempts missed global route or legalization; the overflow lies over the SRAMs and down the channels, none in the logic band | runs/reduced_outline.rst |

## Test command

```
bash .ci/run
```

`.ci/run` installs what it needs and runs `make ci`: the sign-off command on
lock, design, bench, mutants and coverage, the flow through global placement
with its checks (unconstrained endpoints, unmatched constraints, illegal
macros, unconnected supplies), `signoff run --early` on the placed database,
and the floorplan check. It ends with a line `N passed, N failed`. From a
fresh clone with an empty HOME it took 17 minutes and gave `4 passed,
0 failed` (commit 805ff16). Outside this workspace the lock check has no
reference to compare and reports N/A.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the
ECO rounds, and runs the whole sign-off and the project's own checks (scan
shift, four-state reset, port-register clocks, TopMetal2, floorplan on the
final database). `make eco` runs the ECO rounds alone: up to four, each on
the views of the one before, until the final stage's extraction shows no
setup, hold, slew or capacitance violation. `make layer-rc` fits the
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
doc/integration.rst. Stages redo when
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

- The signed-off database is not reproducible from this commit. Its stages
  before the ECO rounds ran at commits 7d22719 and ce3fc38, and its rounds
  with three versions of the round script. The rebuild by `make signoff` at
  commit 16cc646 has not finished, and its figures are not in this README.
- The ECO rounds do not converge by themselves. Each resized cell sends its
  nets through the global router again, and the worst path moved by up to
  0.43 ns against the repair's own estimate (runs/eco_rounds.rst).
- The floorplan check on the signed-off database fails on utilization: 60.6%
  against the project's band of 40% to 60% (runs/eco_rounds.rst).
- At sign-off DRC does not check density, and the GDS has no metal fill.
- The reduced outline has no routed database after eight attempts
  (runs/reduced_outline.rst). A fix needs each bank's read gates kept apart
  in the netlist, placed at their pins, and a fence that keeps other logic out
  of the pin strips. Not signed off, no hand-off views, no pin comparison of
  routed databases.
- Findings F1 to F5 and F9 of the floorplan review are open (design review,
  Floorplan rework).
- Hand-off views of the base are written by `make handoff` and read back by
  `make check-handoff` (11 passed on the signed-off views). They are built,
  not committed, and no chip-level run has read them. The reduced outline's
  abstract gets its own ORIGIN and SIZE, which no reduced view has tried yet.
