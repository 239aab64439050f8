# Codling-BHD

Codling-BHD is the beam-halo and background discriminator of a forward-proton
trigger ASIC. It pairs near- and far-station tracklets, matches every pair
against a set of halo templates, keeps a running average of out-of-time hit
counts for each of the 3,564 bunch slots in seven SRAMs, and gives one 32-bit
trigger word per bunch crossing. It is one flat block, `codling_bhd`, in IHP
SG13G2 at 120.24 MHz (8.32 ns), with 24 templates and eight SRAMs.

**Status: not signed off.** See the targets table and the open items below.

<!-- LAYOUT -->

## Targets

<!-- TARGETS -->

## Test command

```
bash .ci/run
```

`.ci/run` installs what it needs and runs `make ci`: the sign-off command on
lock, design, bench and mutants, the flow through global placement with its
checks, `signoff run --early` on the placed database, and the floorplan
check. `make signoff` rebuilds everything from a clean checkout to GDS and
runs the whole sign-off and the project's own checks.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only `SIGNOFF PASS` is signed off), OpenROAD and OpenROAD-flow-scripts,
Yosys with its SystemVerilog reader, Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 kit.

## Layout of the repository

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
| runs/ | run table, run records, layout pictures |

## Open items

<!-- OPEN -->
