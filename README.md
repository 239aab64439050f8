# Codling-BHD

Codling-BHD is the beam-halo and background discriminator of a forward-proton
trigger ASIC. It pairs near- and far-station tracklets, matches every pair
against a set of halo templates, keeps a running average of out-of-time hit
counts for each of the 3,564 bunch slots in seven SRAMs, and gives one 32-bit
trigger word per bunch crossing. It is one flat block, `codling_bhd`, in IHP
SG13G2 at 120.24 MHz (8.32 ns), with 24 templates and eight SRAMs.

**Status: the base outline is signed off on the current RTL by `make signoff`: `SIGNOFF PASS` in 29 checks, with setup +0.003 ns and hold +0.031 ns, and scan shift, four-state reset, port-register clocks, TopMetal2 and the floorplan check pass. Its stages up to the final one ran from a clean checkout of commit b3903d2, and its ECO rounds, sign-off and own checks at commit f9be7e6 in the same folder, so it is not one clean run of one commit. The reduced outline is not routed and not signed off.** After fifteen attempts its best, the thirteenth, cleared the first global route and left 5 overflowed gcells after the repair that follows it, against 970 in the fourth (run record Reduced outline). Release 1.0 is not made, because it needs both outlines signed off.

![Routed layout, base outline, signed off on the current RTL: SRAM columns with their channels in the south, the logic band above them, the notch at the northeast](runs/base_layout.png)

## Targets

Base figures come from `make signoff` as run here, with 7 threads. Its
stages up to the final one ran from a clean checkout of commit b3903d2 with
an empty build folder (109 minutes, beside other runs). Its first ECO rounds
stopped on two faults of the round script, fixed at commits c218c36 and
f9be7e6. The rounds, sign-off and own checks then ran as `make signoff` at
f9be7e6 in the same folder, where make redid only the rounds because only
the round script had changed (two rounds in 62 minutes, sign-off and own
checks in 62). Commit b3903d2 holds the one RTL change since the earlier
sign-off: each channel's read gates and pair OR stand in a module that
synthesis keeps whole (design review, Floorplan rework, F1). The function,
ports and pipeline are unchanged. The base's placement predates the channel
rules that the head's placement stage has (commits c4e4a31 and ebb3159), so
the head's base flow is not itself signed off. The reduced column gives the
best attempt, the thirteenth (commits ebb3159 and 5538e21). Records are in
runs/, under the titles named in the last column.

| target | required | base | reduced | run |
| --- | --- | --- | --- | --- |
| core clock, slow corner with OCV | 8.32 ns | sign-off setup +0.003 ns | not routed; -6.619 ns at the first global route, before repair | Closure by class, Reduced outline |
| hold, fast and slow corners | >= 0 | sign-off +0.031 ns | not routed; +0.085 ns (slow) and +0.042 ns (fast) after the clock tree | Closure by class, Reduced outline |
| uncertainty | 0.25 ns setup, 0.05 ns hold | in both modes' SDC | same SDC | flow/codling_bhd_func.sdc, flow/codling_bhd_shift.sdc |
| port budgets | near 3.7, far 4.2, hit 3.3 in, trig 4.2 out | sign-off sdc, constrained and exceptions pass; port skew 0.095 ns (slow) | not routed | Closure by class |
| latency | <= 8 cycles | 8 (bench_latency_cycles) | same RTL | Closure by class |
| throughput | 3.0 cycles a crossing, no crossing missed | 3.0 and 0 | same RTL | Closure by class |
| modes | func and shift | both timed at sign-off | not routed | Closure by class |
| full scan, clock gating | every flop, 8 chains | 4,111 scan flip-flops, 4,109 of them in 8 chains (the two reset synchronizer stages stay out); scan shift passes on the routed netlist; 24 template clock gates | not routed | Closure by class |
| outline | W = 1.3 H, notch W/4 x H/3, 44% | 1,934.40 x 1,488.00 um, notch 483.84 x 495.18 um, 2.878 mm2; 44.0% of the scan netlist | strip of 64.26 um removed, 2.754 mm2, 48.0% | Outline, Reduced outline |
| die area goal | at most 2,878,388 um2 | 2.8784 mm2 by sign-off's count (goals pass) | 2,754,083 um2 | Closure by class |
| pin edges | per the requirements | floorplan check passes on the final database | compare-pins passed on placed databases | Reduced outline |
| layers | signals Metal1..Metal5, no TopMetal2 | signals Metal2..Metal5; TopMetal1 straps; no TopMetal2 shape | not routed | Closure by class |
| clock tree | clock-pin slew at most 150 ps (typical), fanout 8 | worst clock pin 86.1 ps; sign-off clocks passes in both modes | not routed | Closure by class |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits, a buffer at each port | sign-off electrical passes at every corner in both modes | not routed | Closure by class |
| routing, DRC, LVS | clean | 0 router and 0 antenna violations; DRC (3,396 s) and LVS pass (DRC without density, SRAMs as black boxes) | not routed; 5 overflowed gcells after the global-route repair | Closure by class, Reduced outline |
| static IR drop | 3% a rail | VDD 0.037%, VSS 0.092% at 62.7 mW | not routed | Closure by class |
| cell count | about 30,000 estimated (24 to 48 templates); size bar 60,000 | planned 46,901 after scan replacement at 24 templates; 58,492 placed at sign-off | not routed | Trial synthesis and the template count, Closure by class |
| cell area, utilization | within 16 points of the start | 799,354 um2 at sign-off, 55.1%; floorplan check passes | 57.6% of the open rows at placement | Closure by class, Reduced outline |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | sign-off coverage and mutants pass | same bench | Closure by class |

## Test command

```
bash .ci/run
```

`.ci/run` installs what it needs and runs `make ci`: the sign-off command on
lock, design, bench, mutants and coverage, the flow through global placement
with its checks (unconstrained endpoints, unmatched constraints, illegal
macros, unconnected supplies), `signoff run --early` on the placed database,
and the floorplan check. It ends with a line `N passed, N failed`. From a
fresh clone with an empty HOME it took 21 minutes and gave `4 passed,
0 failed` (commit a173d9c). Outside this workspace the lock check has no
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

- The base's sign-off is not one clean run of one commit: its stages up to
  the final one ran at b3903d2 and its ECO rounds and sign-off at f9be7e6 in
  the same folder, after two faults of the round script had stopped the
  first rounds. Its setup margin at sign-off is 3 ps.
- The base has not been signed off with the channel rules of the head's
  placement stage. A run of commit b98fdef cleared both global routes
  (0 overflow before and after repair, -3.686 ns before repair); its later
  stages are not recorded (run record Closure by class).
- The reduced outline has no routed database after fifteen attempts (run
  record Reduced outline). The thirteenth cleared its first global route and
  left 5 overflowed gcells after repair, all in the row of the SRAMs' address
  and control pins. The fourteenth placed those pins' drivers at the pins and
  left 464 after repair; the fifteenth put them at the top of their mouths,
  and its first route failed with 234. That step was taken out again, so the
  flow places as the thirteenth attempt did. The estimate before repair is
  -6.6 ns, on single-size gates driving long wires in the matcher. So the reduced outline has no sign-off,
  no hand-off views and no pin comparison of routed databases.
- Findings F2 to F5 and F9 of the floorplan review and G1 to G7 of the
  review of the channel rules are open (design review).
- At sign-off DRC does not check density, and the GDS has no metal fill.
- Release 1.0 is not made: it needs both outlines signed off and `make
  signoff` at the release commit. `signoff run --release` on the current
  base's signed-off views ended `SIGNOFF PASS codling_bhd-base: 30 passed`,
  with the recorded figures compared (record 19 of 19; DRC 863 s).
- Hand-off views of the base are written by `make handoff` and read back by
  `make check-handoff` (11 passed on the views of a18d11d, the largest
  difference between the models and the block 1.0 ps). They are built, not
  committed, and no chip-level run has read them. On the views of the
  current RTL, `make check-handoff` passed 11 of 11, with the largest
  difference between the models and the block 1.5 ps (trigger-word output
  delay).
