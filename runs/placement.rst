Placement and setup at the slow corner
======================================

All runs are timing-driven global placement of the 24-template scan netlist
in the derived outline (1,903.20 x 1,464.00 um, and 1,934.40 x 1,488.00 um from
commit d63e1bb on), slow corner with OCV derates and
0.25 ns of uncertainty, ideal clocks, placement parasitics. The bar for placement
is a WNS no worse than -0.42 ns (5% of the period).

The first placement without sizing read -4.26 ns (at 32 templates in the
plan's outline). Its worst path was a chain of minimum buffers that
``repair_design`` builds for the kit's fanout limit of 8::

    0.31  0.62 v place21847/X (sg13g2_buf_1)
    1.35  1.96 ^ _092391_/Y (sg13g2_nor2_1)
    1.05  3.01 ^ fanout25635/X (sg13g2_buf_1)
    ...
   -4.26   slack (VIOLATED)

Placement now ends with setup repair. Limited to ten passes it left
-1.69 ns on the matcher's per-lane OR over every template::

    1.04  1.04 ^ u_pair.lane_angle[70]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    ... six fanout buffers of the lane broadcast, 4.2 ns ...
    0.49  8.78 ^ _171969_/Y (sg13g2_nor4_1)
    0.28  9.39 v _171973_/Y (sg13g2_a21oi_1)
   -1.69   slack (VIOLATED)

The RTL now registers the 144 lane hits and ORs them in the next cycle, and
repair runs until it converges.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - design area, util. of core
   * - unsized, 32 templates, plan outline
     - -4.26
     - -902.65
     - 64.4% of core less SRAMs
   * - repair of 10 passes, lane OR in the pass cycle
     - -1.693
     - -23.784
     - 1,885,348 um2, 69%
   * - the same database, repair to convergence
     - 0.000
     - 0.000
     - not saved
   * - lane hits registered, repair to convergence (commit 79f7b88)
     - -0.100
     - -1.885
     - 1,885,348 um2, 69%
   * - grid and tie-cell fixes, lane OR, add split into the write-back stage (b5b62b8)
     - -0.285
     - -1.554
     - 54%
   * - pair write registers, derived outline (d63e1bb)
     - -0.147
     - -0.594
     - 763,282 um2, 52.6%

The last three rows meet that bar. Between them the running-average
update read -0.730 ns once the grid changed the placement (subtract, shift
and add in one cycle), and the add moved to the write-back stage. The worst
paths now end in the template accumulators and the lane hit registers,
after the lane broadcast and the compare.
