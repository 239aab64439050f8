Closure by class
================

The table follows each class of miss through the base outline's runs. The
third database is the one the earlier floorplan and flow routed (commits
7d22719 and ce3fc38), first at its final stage and then after three ECO
rounds, when the full sign-off passed. The rebuild is ``make signoff`` from
a clean checkout of commit 16cc646, whose placement keeps no timing-driven
buffering, read at its final stage before the ECO rounds. Slack is the
final stage's or sign-off's extraction at the slow corner (setup) and at
both corners (hold). The reduced outline never reached a routed database
(Reduced outline), so it has no column.

.. list-table::
   :header-rows: 1

   * - class
     - third database, final stage
     - third database after three rounds, sign-off
     - rebuild at 16cc646, final stage
   * - setup, slow corner
     - -0.113 ns, 11 endpoints
     - +0.038 ns
     - -0.946 ns, TNS -5.134 ns
   * - hold, fast and slow
     - -0.081 ns fast, -0.094 ns slow
     - +0.030 ns fast, +0.114 ns slow
     - -0.091 ns fast, -0.166 ns slow
   * - slew and capacitance
     - 1 and 6 (sign-off)
     - 0 and 0
     - 23 and 7 (final stage)
   * - fanout
     - not read
     - 0 (sign-off electrical)
     - 10 (final stage)
   * - clock-pin slew, typical corner
     - 3 pins over 150 ps (232 ps)
     - 147.5 ps worst
     - not read
   * - port buffers, port-register skew
     - scan_out unbuffered; skew 0.125 ns
     - pass; 0.117 ns
     - not read
   * - antennas, router violations
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - DRC, LVS
     - pass (DRC without density)
     - pass (DRC without density)
     - not run
   * - static IR drop, VDD and VSS
     - 0.052% and 0.076%
     - 0.053% and 0.077%
     - not run
   * - cell area, utilization
     - 878,242 um2
     - 879,720 um2, 60.6%
     - 796,625 um2, 54.9%

Setup
-----

On the third database the worst paths were the matcher's lane broadcasts,
which the ECO rounds closed by resizing their fanout buffers. The rebuild
lost 0.83 ns more at its final stage. Its worst path runs from
``u_pair.lane_position[6]`` through an ``sg13g2_a221oi_1`` that takes
2.81 ns into a single load 285 um away. The kit has that gate in one size
only, so the round's sizing-only repair could not touch it, and the
timing-driven placement's kept buffers, which used to split such wires, are
gone. The round now puts a buffer beside a single-size gate that takes over
a nanosecond into a wire longer than 100 um on a failing path (commit
a18d11d).

Hold
----

The hold misses sit at the SRAM data inputs, where the write data reach the
banks straight from the pair registers. The round repairs hold with delay
buffers at 0.03 ns of margin, only where hold fails, because every buffer
reroutes nets that setup then reads again.

Slew, capacitance and fanout
----------------------------

The misses are on drivers of long broadcast nets. The round sizes each
driver over a limit, or within 3% of its Liberty capacitance limit, to twice
its strength, and gives a single-size driver a buffer.

Clock pins and port skew
------------------------

Registers far from their tree buffer had clock pins over 150 ps. The clock
tree stage gives registers more than 250 um from their buffer a leaf buffer
of their own, and the round does the same at 300 um.

Antennas, DRC, LVS and IR
-------------------------

These passed on every routed database. DRC runs without density checks and
with the SRAMs as black boxes, and the GDS has no metal fill.
