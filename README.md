# Codling-BHD

Codling-BHD is the beam-halo and background discriminator of a forward-proton
trigger ASIC. It pairs near- and far-station tracklets, matches every pair
against a set of halo templates, keeps a running average of out-of-time hit
counts for each of the 3,564 bunch slots in seven SRAMs, and gives one 32-bit
trigger word per bunch crossing. It is one flat block, `codling_bhd`, in IHP
SG13G2 at 120.24 MHz (8.32 ns), with 24 templates and eight SRAMs.

**Status: release 1.1 is signed off in both outlines from one commit, ad3ab94, and tagged `release-1.1`.** `make signoff` and `make OUTLINE=reduced signoff` from clean checkouts with empty build folders (runs `sb30b`, `sb30r`, 7 threads each) gave `SIGNOFF PASS codling_bhd-base` and `SIGNOFF PASS codling_bhd-reduced`, 29 checks each, own checks 6 of 6; `signoff run --release` of each outline passed 30 checks with nothing open. The hand-off views of both outlines pass `make check-handoff` 11 of 11, `make check-handoff-faults` catches every planted fault, and `make compare-pins` passes between the outlines and against release 1.0. CI at ad3ab94: 5 passed, 0 failed. Figures: run record Release 1.1 layout; release notes: Codling-BHD releases, in doc/.

Release 1.0 stays buildable at its tag (`release-1.0`, signed off at ee748ca; Codling-BHD releases, in doc/). Release 1.1 clears the clean bit (trigger word bit 17) on an input error, reads revision 1 in status register 0 bits 7:4, and commits an armed template write at a synchronizing marker, so that markers two cycles apart no longer lose it. It is a new layout of its own RTL by the 1.0 flow, not an ECO. The ECO form of release 1.1 on the 1.0 databases was tried and is not signed off (run record Release 1.1 ECO, signoff/pending).

![Routed layout of release 1.1, base outline, signed off at ad3ab94 in run sb30b (scripts/layout_picture.tcl, cells and macros only, shrunk with ImageMagick): eight SRAM columns with their channels in the south, the logic band above them, the notch at the northeast](runs/release_1_1_layout_base.png)

## Targets

Figures come from `make signoff` (base) and `make OUTLINE=reduced signoff`
from clean checkouts of commit ad3ab94 with empty build folders and 7
threads each, run side by side (`sb30b`, `sb30r`), with `signoff run
--record`; the recorded figures are in runs/signoff.csv, and the run record
Release 1.1 layout gives them against release 1.0's.

| target | required | base (`sb30b`, ad3ab94) | reduced (`sb30r`, ad3ab94) |
| --- | --- | --- | --- |
| core clock, slow corner with OCV | 8.32 ns | setup +0.009 ns | setup +0.044 ns |
| hold, fast and slow corners | >= 0 | +0.021 ns fast, +0.076 ns slow | +0.030 ns fast, +0.119 ns slow |
| uncertainty | 0.25 ns setup, 0.05 ns hold | in both modes' SDC (flow/codling_bhd_func.sdc, flow/codling_bhd_shift.sdc) | same SDC |
| port budgets | near 3.7, far 4.2, hit 3.3 in, trig 4.2 out | sign-off sdc, constrained and exceptions pass; port-register skew 0.127 ns | same checks pass; port-register skew 0.143 ns |
| latency | <= 8 cycles | 8 (bench_latency_cycles) | 8 |
| throughput | 3.0 cycles a crossing, no crossing missed | 3.0 and 0 | 3.0 and 0 |
| modes | func and shift | both timed at sign-off at every corner | both timed at sign-off at every corner |
| full scan, clock gating | every flop, 8 chains | 4,111 scan flip-flops, 4,109 of them in 8 chains (the two reset synchronizer stages stay out); scan shift passes on the routed netlist; 24 template clock gates | same; scan shift passes on its routed netlist |
| outline | W = 1.3 H, notch W/4 x H/3, 44% | 1,934.40 x 1,488.00 um, notch 483.84 x 495.18 um | strip of 64.26 um removed in the south |
| die area goal | at most 2,878,388 um2 | 2,878,387 um2 (goals pass) | 2,754,083 um2 (goals pass) |
| pin edges | per the requirements | floorplan check passes on the final database; pins equal release 1.0's | floorplan check passes; `make compare-pins` passes on both signed-off databases and both LEF abstracts, and against release 1.0 (excerpt in runs/) |
| layers | signals Metal1..Metal5, no TopMetal2 | signals Metal2..Metal5, TopMetal1 straps; TopMetal2 check passes | same |
| clock tree | clock-pin slew at most 150 ps (typical), fanout 8 | worst clock pin 100.2 ps; sign-off clocks passes | 107.3 ps; clocks passes |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits, a buffer at each port | sign-off electrical passes at every corner in both modes | same |
| routing, DRC, LVS | clean | 0 router and 0 antenna violations; DRC (2,011 s) and LVS pass | 0 and 0; DRC (1,741 s) and LVS pass |
| static IR drop | 3% a rail | VDD 0.16%, VSS 0.17% at 61.3 mW | VDD 0.15%, VSS 0.13% at 61.0 mW |
| cell count | about 30,000 estimated (24 to 48 templates); size bar 60,000 | planned 46,901 after scan replacement at 24 templates; 58,348 placed | 58,312 placed |
| cell area, utilization | within 16 points of the start | 793,089 um2, 54.6%; floorplan check passes | 791,654 um2, 59.6%; floorplan check passes |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | sign-off coverage (lines 100%, branches 98.9%) and mutants (100%, control 100%) pass | same bench, pass |

Wall clock of the clean runs: 2 h 30 min (base) and 3 h 24 min (reduced,
two ECO rounds), detailed route 1 h 20 min and 1 h 19 min.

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
clone with an empty HOME it gave `5 passed, 0 failed` at commit ad3ab94 in
about 22 minutes (`ci31`), at the lowest priority beside the reduced
outline's sign-off (earlier at 6b1861a, 3a4ce99, 21952f3 and ee748ca). Outside this workspace the lock check has
no reference to compare and reports N/A.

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

The ECO form of release 1.1 (eco/release_1_1.patch, flow/eco.mk,
flow/eco_patch.tcl, flow/eco_guides.tcl, scripts/eco_design.py,
scripts/spare_map.py, scripts/eco_timing_table.py,
signoff/codling_bhd_eco.toml) stays in the tree outside the build and CI.
Its targets (`make release-1.1` and the `-eco` checks) run at commit
59964a9, on release 1.0's sources.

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
| signoff/ | sign-off configuration, locked limits, pending list |
| eco/ | the RTL, model and case patch of the ECO form of release 1.1 |
| doc/ | specification, interface, integration notes, release notes, design review |
| runs/ | run table, run records, report excerpts, layout pictures |

## Open items

- Setup margins at sign-off are thin: +0.009 ns in the base and +0.044 ns
  in the reduced outline (slow corner, functional mode); hold +0.021 ns
  and +0.030 ns (fast corner). Both outlines need ECO rounds after the
  final stage (run record Release 1.1 layout).
- The ECO form of release 1.1 misses its goal on nets routed again
  (signoff/pending); it is superseded and not released.
- At sign-off DRC does not check density, the GDS has no metal fill, and
  the SRAMs are black boxes in DRC and LVS (the kit's views).
- The hand-off views are built by `make handoff`, not committed, and no
  chip-level run has read them; the typical-corner models and SPEF are not
  signed off.
- The ECO round gives box guides to changed nets whose router guides do not
  join their pins; those nets may route longer than the router's guides
  would have made them.
- How the channel data rules reach the logic band's timing is not isolated
  (run record Closure by class).
- Design review findings F3, F9, G1, G3 to G5, G7, H2, H3 and H5 are open,
  and F2 (its floorplan rule) and G2 are open in part; F4 to F8, F10, G6,
  H1, H4, J1, J2 and J4 are fixed, and J3 is noted in the run record
  (Codling-BHD design review).
