# Codling-BHD

Codling-BHD is the beam-halo and background discriminator of a forward-proton
trigger ASIC. It pairs near- and far-station tracklets, matches every pair
against a set of halo templates, keeps a running average of out-of-time hit
counts for each of the 3,564 bunch slots in seven SRAMs, and gives one 32-bit
trigger word per bunch crossing. It is one flat block, `codling_bhd`, in IHP
SG13G2 at 120.24 MHz (8.32 ns), with 24 templates and eight SRAMs.

**Status: not signed off.** The design is placed in the base outline. Global
routing still overflows, so no routed database, GDS or full sign-off run
exists yet. The open items below say what is missing and why.

![Placed layout, base outline](runs/placed_layout.png)

## Targets

Figures come from the runs named in the last column (records in runs/). The
RTL, bench and placement figures are from commit d63e1bb, whose RTL, outline
and placement script the head of main keeps; later commits change documents,
records and an SDC comment only.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner with OCV | 8.32 ns | placed WNS -0.147 ns, TNS -0.594 ns (placement bar -0.42 ns); after the clock tree -0.612 ns | runs/placement.rst, back-end run of d63e1bb |
| hold, fast corner | >= 0 | -0.044 ns on one endpoint after the clock tree | back-end run of d63e1bb |
| uncertainty | 0.25 ns setup, 0.05 ns hold | in both modes' SDC | flow/codling_bhd_func.sdc, flow/codling_bhd_shift.sdc |
| port budgets | near 3.7, far 4.2, hit 3.3 in, trig 4.2 out | in the SDC, `signoff run --early` passes sdc, constrained, exceptions | CI |
| latency | <= 8 cycles | 8 (bench_latency_cycles) | `signoff run --only bench` |
| throughput | 3.0 cycles a crossing, no crossing missed | 3.0 and 0 | workload run |
| modes | func and shift | both constrained and checked at placement | check-place |
| full scan, clock gating | every flop, 8 chains | 4,082 scan flops in chains of 510 and 511 (reset synchronizer outside); 24 template clock gates | back-end run of d63e1bb |
| outline | W = 1.3 H, notch W/4 x H/3, 44% | 1,934.40 x 1,488.00 um, notch 483.84 x 495.18 um, bounding box 2.878 mm2; 44.0% of the scan netlist by derivation | runs/outline.rst |
| pin edges | per the requirements | held by scripts/check_floorplan.tcl | check-floorplan |
| layers | signals Metal1..Metal5, grid Metal5 and TopMetal1, no TopMetal2 | signals Metal2..Metal5, grid Metal1, Metal5, TopMetal1; nothing on TopMetal2 | check-floorplan |
| static IR drop | 3% a rail | not measured (no routed database) | open |
| cell count | about 30,000 (24 to 48 templates) | 46,901 cells after scan replacement at 24 templates, the smallest count allowed | runs/trial_synthesis.rst, runs/outline.rst |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines, 98.8% branches; 30 of 30 and 20 of 20 | `signoff run --only coverage,mutants` |
| reduced outline | signs off with the same targets | not built | open |

## Test command

```
bash .ci/run
```

`.ci/run` installs what it needs and runs `make ci`: the sign-off command on
lock, design, bench and mutants, the flow through global placement with its
checks (unconstrained endpoints, unmatched constraints, illegal macros,
unconnected supplies), `signoff run --early` on the placed database, and the
floorplan check. It ends with a line `N passed, N failed`. From a fresh clone
with an empty HOME it took about 12 minutes and gave `4 passed, 0 failed`
(commit fc403d6). `make signoff`
rebuilds everything from a clean checkout to GDS and runs the whole sign-off
and the project's own checks (scan shift, four-state reset, port-register
clocks, TopMetal2).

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

- Routing. The placed design still overflows global routing. The causes found
  so far and their fixes are in runs/congestion.rst (tie cells, the Metal5
  strap vias, the via pads over the SRAMs, the shared write bus); the last
  placement-stage figure is 6,860 overflow at 61.4% demand (commit d63e1bb),
  almost all of it below the top of the SRAM array. After the clock tree the
  back end's global route stopped on 16,265 overflow at 73.6% demand.
  The flow does not start detailed routing on an overflowed route, so there
  is no routed database, GDS, full sign-off run, IR drop, DRC or LVS yet.
- Setup after the clock tree, -0.612 ns at the slow corner, and one hold
  endpoint at -0.044 ns at the fast corner are to be repaired in the routing
  stages.
- The cell count is 1.5 times the estimate at the smallest template count the
  requirements allow.
- The RTL is not frozen, and the reduced outline, hand-off views, abstracts,
  timing models and pin comparison are not built.
- The locked limits give `cells = 60000` as the planned size, where the
  requirements give about 30,000; the project works to the requirements.
- The kit's SRAM Liberty gives `A_DOUT` a `max_capacitance` of 6.4e-14 in pF
  units. The flow reads a run-time copy with 0.064 pF; sign-off reads the
  kit's own files, so its electrical check will need a listed macro pin.
