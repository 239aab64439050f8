# Codling-BHD

Codling-BHD is the beam-halo and background discriminator of a forward-proton
trigger ASIC. It pairs near- and far-station tracklets, matches every pair
against a set of halo templates, keeps a running average of out-of-time hit
counts for each of the 3,564 bunch slots in seven SRAMs, and gives one 32-bit
trigger word per bunch crossing. It is one flat block, `codling_bhd`, in IHP
SG13G2 at 120.24 MHz (8.32 ns), with 24 templates and eight SRAMs.

**Status: the base outline is signed off only by an earlier run that is not one clean run of one commit (`SIGNOFF PASS` in 29 checks, setup +0.003 ns, hold +0.031 ns; stages at b3903d2, ECO rounds and sign-off at f9be7e6). The reduced outline is not signed off.** A clean `make signoff` of the base at commit f438b1b (channel data rules off in the base) ended `SIGNOFF FAIL` with 28 checks passed and one failed: electrical, on one SRAM read-data pin at 64.27 fF for its 64 fF limit, which the flow's violator count had left out (fixed at commit 11dadf5); its setup (+0.040 ns), hold (+0.031 ns), IR, DRC and LVS passed (run record Closure by class, Base at f438b1b). The global-route stage's reserve was found to cause the matcher's long detours: with the ECO rounds' smaller layer adjustments (commit 0e580ef) the reduced outline's global-route stage ends at -0.559 ns instead of -3.282 ns and the base's at -0.059 ns. The reduced outline's ECO rounds stopped on DRT-0218 because the global router rewrote every guide 6.66 um low on the reduced die; the round now keeps and restores the guides (commits ac18f80, 454915b). Clean `make signoff` runs of both outlines at commit 454915b were in detailed routing when this was written (run record Reduced outline, Twentieth attempt). Release 1.0 is not made, because it needs both outlines signed off.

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
rules that the head's placement stage has (commits c4e4a31, ebb3159, 07869f1 and 7c585a0), so
the head's base flow is not itself signed off. The reduced column gives the
eighteenth attempt, ``make OUTLINE=reduced signoff`` at commit 7c585a0 with
8 threads, read at its final stage before the ECO rounds, and a full
`signoff run` of that database in a folder of its own (``red_pre``, no
record written). That run's folder started with the thirteenth attempt's
databases up to the power grid, whose inputs are unchanged, so it is not a
clean run either. Records are in runs/, under the titles named in the last
column.

| target | required | base | reduced | run |
| --- | --- | --- | --- | --- |
| core clock, slow corner with OCV | 8.32 ns | sign-off setup +0.003 ns | -2.750 ns at sign-off before the ECO rounds (55 endpoints, TNS -31.49 ns), on a single-size gate driving a long wire | Closure by class, Reduced outline |
| hold, fast and slow corners | >= 0 | sign-off +0.031 ns | -0.147 ns before the ECO rounds (22 endpoints at the fast corner), at SRAM data inputs | Closure by class, Reduced outline |
| uncertainty | 0.25 ns setup, 0.05 ns hold | in both modes' SDC | same SDC | flow/codling_bhd_func.sdc, flow/codling_bhd_shift.sdc |
| port budgets | near 3.7, far 4.2, hit 3.3 in, trig 4.2 out | sign-off sdc, constrained and exceptions pass; port skew 0.095 ns (slow) | sign-off sdc, constrained and exceptions pass before the ECO rounds | Closure by class, Reduced outline |
| latency | <= 8 cycles | 8 (bench_latency_cycles) | same RTL | Closure by class |
| throughput | 3.0 cycles a crossing, no crossing missed | 3.0 and 0 | same RTL | Closure by class |
| modes | func and shift | both timed at sign-off | both timed at sign-off before the ECO rounds | Closure by class, Reduced outline |
| full scan, clock gating | every flop, 8 chains | 4,111 scan flip-flops, 4,109 of them in 8 chains (the two reset synchronizer stages stay out); scan shift passes on the routed netlist; 24 template clock gates | same netlist; scan shift not run on the routed netlist | Closure by class |
| outline | W = 1.3 H, notch W/4 x H/3, 44% | 1,934.40 x 1,488.00 um, notch 483.84 x 495.18 um, 2.878 mm2; 44.0% of the scan netlist | strip of 64.26 um removed, 2.754 mm2, 48.0% | Outline, Reduced outline |
| die area goal | at most 2,878,388 um2 | 2.8784 mm2 by sign-off's count (goals pass) | 2,754,083 um2 | Closure by class |
| pin edges | per the requirements | floorplan check passes on the final database | compare-pins passes on the routed databases and on the LEF abstracts of both outlines | Reduced outline |
| layers | signals Metal1..Metal5, no TopMetal2 | signals Metal2..Metal5; TopMetal1 straps; no TopMetal2 shape | signals Metal2..Metal5 (sign-off routing passes); the own TopMetal2 script was not run on it | Closure by class, Reduced outline |
| clock tree | clock-pin slew at most 150 ps (typical), fanout 8 | worst clock pin 86.1 ps; sign-off clocks passes in both modes | 2 of 4,111 clock pins over, 284.5 ps at `u_occupancy.stage_address[5]` (sign-off clocks fails) | Closure by class, Reduced outline |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits, a buffer at each port | sign-off electrical passes at every corner in both modes | sign-off electrical fails: 59 slew and 25 capacitance pins over at the slow corner | Closure by class, Reduced outline |
| routing, DRC, LVS | clean | 0 router and 0 antenna violations; DRC (3,396 s) and LVS pass (DRC without density, SRAMs as black boxes) | 0 router and 0 antenna violations; sign-off routing, antenna, DRC (2,383 s, without density) and LVS pass | Closure by class, Reduced outline |
| static IR drop | 3% a rail | VDD 0.037%, VSS 0.092% at 62.7 mW | VDD 0.06%, VSS 0.05% (sign-off ir passes) before the ECO rounds | Closure by class, Reduced outline |
| cell count | about 30,000 estimated (24 to 48 templates); size bar 60,000 | planned 46,901 after scan replacement at 24 templates; 58,492 placed at sign-off | 58,172 at the final stage before the ECO rounds | Trial synthesis and the template count, Reduced outline |
| cell area, utilization | within 16 points of the start | 799,354 um2 at sign-off, 55.1%; floorplan check passes | 797,387 um2 before the ECO rounds, about 60.1% (the base's core less the strip); floorplan check not run on it | Closure by class, Reduced outline |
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
fresh clone with an empty HOME it took 13 minutes and gave `4 passed,
0 failed` (commit 5044bdc). Outside this workspace the lock check has no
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
- The base has not been signed off with the head's placement stage. A run
  of commit b98fdef (channel rules) reached its final stage at -1.515 ns
  setup; its first ECO round's detailed route was still at 1,480 violations
  after about two hours and was stopped. A run of commit b6bdc0f (the
  head's flow: tie cells held, keep-outs soft after placement) ended its
  clock tree at +0.023 ns and its global-route stage at -2.301 ns, was
  stopped there to give the reduced outline the cores, and, resumed in its
  folder, reached its final stage at -2.084 ns setup and -0.134 ns hold
  with 0 router and 0 antenna violations; a full `signoff run` of that
  stage passed 26 checks, DRC, LVS and IR among them, and failed slack,
  clocks, electrical and record, the same classes as the reduced outline
  (run record Closure by class). Its ECO rounds had not ended when this was
  written.
- The reduced outline is routed but not signed off (signoff/pending, run
  record Reduced outline). Its eighteenth attempt's final stage before the
  ECO rounds fails sign-off slack (setup -2.750 ns on single-size gates
  driving long wires in the matcher; hold -0.147 ns at SRAM data inputs),
  electrical (59 slew and 25 capacitance pins at the slow corner) and
  clocks (2 clock pins at 284.5 ps). Its first ECO round stopped before
  routing with DRT-0218 (Guide is not connected to design) on 36 nets
  (input ports `far_data[*]`, a template's gated clock and repair nets
  among them). After the round's edits the global router rewrote 53,747 nets'
  guides on a gcell grid anchored at y = 0, while the reduced die, drawn in
  the base's coordinates, starts at y = 64.26 um, so guides in the top row
  no longer join their pins; which edit causes it is not found (run record
  Reduced outline). Detailed routing of that attempt
  started at -3.282 ns, further from met than the flow's rule for starting
  it asks.
- The head's flow also buffers single-size gates in the global-route
  stage (commit c700b3e). On the reduced outline that stage then ended at
  -3.111 ns instead of -3.282 ns; no run has gone past that stage with it.
- Hand-off views of the reduced outline come from that unsigned final
  stage: `make OUTLINE=reduced handoff` wrote them and `make check-handoff`
  passed 11 of 11 on them (largest model-against-block difference 1.1 ps,
  trigger-word output delay; the models' single clock-to-output arc is up to
  20.2 ps later than the block's early clock to output at `scan_out[7]`,
  which the check shows and does not hold to its limit). They are not
  signed-off views.
- The ECO rounds' detailed route took about two hours in a round of 957
  nets on the base with the channel rules, against about 30 minutes a round
  on the signed-off base; the cause is not found.
- Findings F2 to F5 and F9 of the floorplan review and G1, G3 to G5 and G7
  of the review of the channel rules are open; G2 and G6 are fixed in part
  (design review).
- At sign-off DRC does not check density, and the GDS has no metal fill.
- Release 1.0 is not made: it needs both outlines signed off and `make
  signoff` at the release commit. `signoff run --release` on the current
  base's signed-off views ended `SIGNOFF PASS codling_bhd-base: 30 passed`,
  with the recorded figures compared (record 19 of 19; DRC 863 s).
- Hand-off views of the base are written by `make handoff` and read back by
  `make check-handoff`. On the views of the signed-off base, `make
  check-handoff` passed 11 of 11, with the largest difference between the
  models and the block 1.5 ps (trigger-word output delay). They are built,
  not committed, and no chip-level run has read them.
