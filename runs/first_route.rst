First routed database
=====================

The first layout of ``codling_bhd`` that reached GDS: the placement of commit
9e6d933 (channel keep-outs, routing range up to TopMetal1), the serpentine
scan chains, the clock tree, global route with adjustments of 0.45, 0.3 and
0.1, detailed route, fill and the final views. The back-end stages ran from
commit df9f5e1 with 8 threads. ``signoff run`` then ran on it in full, with
``--record``.

.. image:: routed_layout.png

Global and detailed route
-------------------------

Global route ended with no overflow at 45.3% demand and 5.88 m of wire.
Repair at that stage left -0.025 ns of setup at the slow corner (flow's
estimate) and met hold at both corners. The detailed router needed 24 passes,
most of them on a handful of stubborn tiles::

    pass        0       1       2      3     4    5    6 ..  23
    violations  36969   17737   18062  1351  144  36   21 ..   0

Metal2 held 13,400 of the 18,062 violations after the third pass; the ripup
passes from the fourth on cleared them. Three rounds of antenna repair added
35 diodes, each followed by another detailed route, and left one net over the
rule. The routed design has 4.77 m of wire and 519,702 vias; 65,235 cells
without fill and diodes, 840,715 um2.

Sign-off
--------

``signoff run`` on this database took 40 minutes with 8 jobs, 26 of them in
DRC. Its last line was ``SIGNOFF FAIL``, and the figures went into
runs/signoff.csv::

    setup_slack_ns=-2.497 hold_slack_ns=-0.08533 wire_length_um=4.7684e+06
    cell_area_um2=8.4197e+05 die_area_um2=2.8784e+06 bench_latency_cycles=8

By check:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - routing, drc, lvs, placement, macros, grid, crossings, corners
     - pass (the run failed them only for their stale pending rows, now
       removed); DRC did not check density, and saw the SRAMs as black boxes
     -
   * - structure, constrained, equiv, rtl, gatesim
     - fail
     - 27 scan flops upsized to sg13g2_sdfrbpq_2 at placement were left out of
       the chains, with open scan inputs, so their next state differed and
       the gate-level bench saw the input-error bit set
   * - slack
     - setup -2.497 ns (452 of 8,825 endpoints), hold -0.085 ns (10)
     - the flow's wire estimates were about half of the extracted load on the
       lane broadcast trees (0.12 pF against 0.25 pF on one net), so repair
       left sg13g2_buf_1 driving over 200 fF
   * - electrical
     - 34 slew and 84 capacitance misses
     - the same broadcast trees, and a template clock-gate enable
   * - clocks
     - 2 of 4,111 clock pins over 150 ps of slew at the typical corner
     - a leaf of the pair write registers
   * - antenna
     - one net, ratio 225 against 200
     - left after the third repair round
   * - parasitics, power, ir
     - fail, no figure
     - the scan-out buffers' bracketed names did not match between the
       netlist and the parasitics

The project's own checks ran on a copy of this database after sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - TopMetal2 (scripts/topmetal2.py)
     - pass, no TopMetal2 shape
   * - port-register clocks, both modes, slow and fast
     - pass: 235 port registers, skew 0.321 ns at the slow corner and 0.216
       ns at the fast corner. The first attempt stopped on a hold delay cell
       that the search took for a latch; the search now takes latches only.
   * - four-state reset (scripts/reset_x.tcl)
     - fail: 589 unknown or wrong control outputs in 602 cycles. The
       unchained flops' open scan inputs are the likely cause; not yet
       confirmed on a fixed netlist.
   * - scan shift
     - not run: the chain list of this database had already been replaced by
       the next run's stitch

The final stage's own timing report read the extraction without a SPEF for
each corner, so it ran without wire parasitics (setup +1.949 ns, hold
-0.775 ns); those figures mean nothing and the stage now reads the SPEF back.

What followed
-------------

- The stitch takes scan flops of every drive strength (commit 1847867).
- New scan cells and nets have no brackets in their names (commit 9a18ad5).
- The final stage reads its extraction back for each corner (commit bb7eca7).
- Not adopted yet: correlating the flow's wire estimates with the
  extraction. On long nets the extracted load is about 1.7 to 2 times the
  estimate, and over 429 sampled nets, pin loads included, 1.19 times. A
  placement of the same netlist with every layer's wire capacitance scaled by
  1.8 (a scratch run of global_place.tcl, not committed) gave::

      scale  repair buffers  placed WNS   TNS       placement-stage overflow
      1.0    6,503           -0.063 ns    -0.437    762 at 52.6% demand
      1.8    7,319           -0.239 ns    -6.141    783 at 54.0% demand

  The slack of the scaled run is read with the scaled wires, so it is the
  nearer one to sign-off's. It has not been routed.
- Not done yet: an ECO round from the sign-off parasitics for setup, slew and
  capacitance (flow/7_eco.tcl).
