Second routed database
======================

The same placement as the first routed database (commit 9e6d933), with the
back end of commit bb7eca7. It chains every scan flop (4,109 in eight chains
of 513 and 514, with the reset synchronizer left out) and uses no brackets
in the new scan cell and net names. The final stage now reads its extraction
back for each corner. The back-end stages ran with 8 threads.

.. image:: routed_layout.png

Route
-----

Global route ended with no overflow at 45.6% demand. Repair at that stage
left -0.083 ns of setup at the slow corner (flow's estimate). Detailed route
reached no violation, and one round of antenna repair (32 diodes) left none.
The routed design has 4.77 m of wire, 521,605 vias and 65,295 cells without
fill and diodes (841,651 um2).

The final stage's report, now on extracted parasitics, gave setup -2.059 ns
and hold -0.067 ns at the slow corner, close to sign-off's.

Sign-off
--------

``signoff run --only`` every check but DRC, with ``--record`` (13 minutes, 6
jobs), and DRC in a run of its own. The figures went into runs/signoff.csv::

    setup_slack_ns=-2.8199 hold_slack_ns=-0.018432 power_mw=64.98
    wire_length_um=4.7715e+06 cell_area_um2=8.4286e+05

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, size, goals
     - pass
   * - structure, constrained, equiv, rtl, gatesim
     - pass (the scan fix closed them)
   * - placement, macros, grid, routing, antenna, lvs, crossings, corners,
       parasitics, sdc, exceptions, power
     - pass; power 64.98 mW on the workload run
   * - slack
     - setup -2.820 ns (446 of 8,851 endpoints), from the lane registers
       through the broadcast trees into the matcher; hold -0.018 ns (slow)
       and -0.012 ns (fast) at SRAM data inputs
   * - electrical
     - 46 slew and 76 capacitance misses at the slow corner
   * - clocks
     - 2 register clock pins at 242 ps of slew at the typical corner
       (limit 150 ps)
   * - ir
     - VDD 6.44% (77.3 mV at an input buffer on the west edge), VSS 5.17%,
       against 3%
   * - drc (a run of its own, 46 minutes with 3 jobs)
     - pass; density not checked, SRAMs as black boxes

The IR drop is a new finding. The Metal1 rails reach the Metal5 straps
through short via arrays (four columns at each overlap), which were chosen to
free vertical tracks for the router. The worst points lie at the west end of
the band, far from the TopMetal1 feeds along the rails.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through every chain (scripts/scan_shift.tcl)
     - pass
   * - port-register clocks, both modes, slow and fast
     - pass: 235 port registers, skew 0.302 ns (slow) and 0.196 ns (fast)
   * - TopMetal2 (scripts/topmetal2.py)
     - pass, no TopMetal2 shape
   * - four-state reset (scripts/reset_x.tcl)
     - fail: every trigger word and status reply is known, but scan_out[1:0]
       stay unknown after reset. Chains 0 and 1 end on mask-word register
       bits, which take their value from the mask SRAM, and the SRAM has no
       reset. The check counts scan_out as a control output. It stays a miss
       until the specification decides whether it is one.
   * - floorplan on the final database
     - no verdict: the script stops on the routed database's signal wires
       (this OpenROAD has no getShapes on dbWire)

ECO round
---------

The ECO stage (flow/7_eco.tcl) ran on a copy of this database with its own
OpenRCX extraction, read back for each corner (the first attempt had no wire
parasitics, fixed in the stage). From that start (setup -2.059 ns, hold
-0.067 ns at the slow corner by the stage's report) it:

- found 10 slew, 22 fanout and 42 capacitance violations, and inserted 33
  buffers in 74 nets;
- upsized 627 cells on 278 failing setup endpoints, which the repair itself
  estimated at -0.146 ns (TNS -25.7 ns) afterwards;
- inserted 30 hold buffers for 34 endpoints;
- left 1,277 nets to reroute.

The detailed route then stopped at once::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(196.08, 623.42)
    end=(201.6, 620.76), layer Metal2 on net net1251

The segment starts on bank 0's pin edge. A second attempt, which also
rerouted every cell whose connections had changed (the repair swapped pins on
two cells), stopped on the same wire of the same net. The wire is therefore
on a net that the round did not touch. It is most likely the detailed
router's own access to that SRAM pin in the routed database, which the
router cannot read back as a fixed wire. The round produced no database, and
its figures are the repair's own estimate, not sign-off's.

Next
----

- The ECO round must reroute the nets whose routed wires the router cannot
  read back, starting with those at SRAM pins, so that its detailed route
  runs.

- Wire estimates correlated with the extraction from placement on (a scale of
  1.8 on the layer capacitance gave placed WNS -0.239 ns with 783 overflow;
  runs/first_route.rst), then the ECO round from sign-off's parasitics.
- A denser Metal1 to Metal5 connection, or more Metal5 straps, for IR drop.
- The reduced outline's detailed route (runs/reduced_outline.rst).
