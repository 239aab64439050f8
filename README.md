# Codling-BHD

Codling-BHD is the beam-halo and background discriminator of a forward-proton
trigger ASIC. It pairs near- and far-station tracklets, matches every pair
against a set of halo templates, keeps a running average of out-of-time hit
counts for each of the 3,564 bunch slots in seven SRAMs, and gives one 32-bit
trigger word per bunch crossing. It is one flat block, `codling_bhd`, in IHP
SG13G2 at 120.24 MHz (8.32 ns), with 24 templates and eight SRAMs.

**Status: not signed off.** The base outline is routed to GDS with no
router or antenna violation, and `signoff run` has run on it
(runs/second_route.rst): 25 checks pass, among them routing, DRC, LVS, the
gate-level bench, equivalence, power and crossings; setup, electrical limits,
two clock pins' slew and static IR drop are open. The reduced outline is
routed globally but not in detail. The open items below say what is missing
and why.

![Routed layout, base outline](runs/routed_layout.png)

## Targets

Figures come from the runs named in the last column (records in runs/). The
routed figures are from the second routed database: placement of commit
9e6d933 and the back end of commit bb7eca7, whose stage scripts the head of
main keeps but for later changes to the ECO stage (flow/7_eco.tcl) and the
port-register clock check. The RTL is frozen at the content of commit c2e29ef.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner with OCV | 8.32 ns | sign-off setup -2.820 ns, 446 of 8,851 endpoints (flow's estimate at global route -0.083 ns) | runs/second_route.rst |
| hold, fast and slow corners | >= 0 | sign-off -0.018 ns (slow) and -0.012 ns (fast), 3 endpoints at SRAM data inputs | runs/second_route.rst |
| uncertainty | 0.25 ns setup, 0.05 ns hold | in both modes' SDC | flow/codling_bhd_func.sdc, flow/codling_bhd_shift.sdc |
| port budgets | near 3.7, far 4.2, hit 3.3 in, trig 4.2 out | in the SDC; sign-off sdc, constrained and exceptions pass | runs/second_route.rst |
| latency | <= 8 cycles | 8 (bench_latency_cycles) | runs/signoff.csv |
| throughput | 3.0 cycles a crossing, no crossing missed | 3.0 and 0 | runs/signoff.csv |
| modes | func and shift | both timed at sign-off | runs/second_route.rst |
| full scan, clock gating | every flop, 8 chains | 4,109 scan flops in chains of 513 and 514 (reset synchronizer outside); scan shift passes on the routed netlist; 24 template clock gates | runs/second_route.rst |
| outline | W = 1.3 H, notch W/4 x H/3, 44% | 1,934.40 x 1,488.00 um, notch 483.84 x 495.18 um, bounding box 2.878 mm2; 44.0% of the scan netlist | runs/outline.rst |
| pin edges | per the requirements | held by scripts/check_floorplan.tcl | check-floorplan |
| layers | signals Metal1..Metal5, grid Metal5 and TopMetal1, no TopMetal2 | signals Metal2..Metal5, grid Metal1, Metal5, TopMetal1; sign-off routing passes; no TopMetal2 shape | runs/second_route.rst |
| routing, DRC, LVS | clean | 0 router violations; routing, DRC and LVS pass (DRC without density, SRAMs as black boxes) | runs/second_route.rst |
| static IR drop | 3% a rail | VDD 6.44%, VSS 5.17% at 64.98 mW | runs/second_route.rst |
| cell count | about 30,000 (24 to 48 templates) | 46,901 cells after scan replacement at 24 templates, the smallest count allowed; 65,295 routed | runs/trial_synthesis.rst, runs/second_route.rst |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines, 98.8% branches; 30 of 30 and 20 of 20 | `signoff run --only coverage,mutants` |
| reduced outline | signs off with the same targets | strip 64.26 um, 48.1% of the scan netlist; placed WNS -0.073 ns; global route after the clock tree 0 overflow at 50.7% demand; pins of the four held edges unchanged (compare-pins) | runs/reduced_outline.rst |

## Test command

```
bash .ci/run
```

`.ci/run` installs what it needs and runs `make ci`: the sign-off command on
lock, design, bench, mutants and coverage, the flow through global placement
with its checks (unconstrained endpoints, unmatched constraints, illegal
macros, unconnected supplies), `signoff run --early` on the placed database,
and the floorplan check. It ends with a line `N passed, N failed`. From a
fresh clone with an empty HOME it took 17 minutes on a loaded machine and gave
`4 passed, 0 failed` (commit 8e90c8d).

`make signoff` rebuilds everything from a clean checkout to GDS and runs the
whole sign-off and the project's own checks (scan shift, four-state reset,
port-register clocks, TopMetal2). `make OUTLINE=reduced` builds the reduced
outline in build/reduced, `make handoff` writes the hand-off views (GDS, LEF,
netlist, SPEF, Liberty for each corner, SDC for each mode), and
`make compare-pins` compares the pins of the two outlines. Stages redo when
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

- Setup at sign-off, -2.820 ns at the slow corner on the lane broadcast
  trees. The flow's wire estimates are about half of the extracted load on
  long nets, so repair left minimum buffers driving over 200 fF. Next:
  correlate the flow's layer capacitance with the extraction from placement
  on (measured at placement, runs/first_route.rst). The ECO round
  (flow/7_eco.tcl) repaired a copy of the database to -0.146 ns by its own
  estimate, but its detailed route stopped on a non-orthogonal wire
  (DRT-1010) and it produced no database (runs/second_route.rst).
- Slew and capacitance limits (46 and 76 pins), two clock pins over 150 ps of
  slew at the typical corner, and hold at -0.018 ns: same round.
- Static IR drop 6.44% (VDD) and 5.17% (VSS) against 3%: the Metal1 rails
  reach the Metal5 straps through short via arrays only.
- DRC at sign-off does not check density, and the GDS has no metal fill.
- Own checks on the routed database: scan shift, port-register clocks and
  TopMetal2 pass. The four-state reset check fails on scan_out[1:0], which
  show mask-word bits from the unreset mask SRAM, and the floorplan check
  gives no verdict on a routed database (runs/second_route.rst).
- The reduced outline is routed globally but not in detail, and not signed
  off.
- Hand-off views are written by `make handoff` and were tested on the
  clock-tree database only; those of the routed database are not built.
- The cell count is 1.5 times the estimate at the smallest template count the
  requirements allow.
- The locked limits give `cells = 60000` as the planned size, where the
  requirements give about 30,000; the project works to the requirements.
