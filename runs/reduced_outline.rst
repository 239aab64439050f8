Reduced outline
===============

The reduced outline is the base less a south strip of 64.26 um (17 rows),
drawn in the base coordinates, with the same RTL, constraints and flow
(``make OUTLINE=reduced``). The SRAM array stands on the raised core edge,
the south pins move up with it, and every other pin keeps its base
coordinates. The channel keep-outs follow the macros.

.. list-table::
   :header-rows: 1

   * - figure
     - reduced
     - base
   * - die bounding box
     - 2,754,083 um2, y from 64.26 um
     - 2,878,387 um2
   * - scan netlist over core less SRAMs
     - 48.1%
     - 44.0%
   * - row utilization at placement, target density
     - 57.0%, 0.67
     - 51.3%, 0.61
   * - placed WNS, TNS (slow corner, flow's estimate)
     - -0.073 ns, -1.202 ns
     - -0.063 ns, -0.437 ns
   * - placement-stage overflow
     - 1,903 at 55.5% demand
     - 762 at 52.6%
   * - after the clock tree, setup and hold (slow)
     - -0.245 ns, +0.078 ns
     - -0.174 ns, +0.046 ns
   * - global route after the clock tree
     - 0 overflow at 50.7% demand
     - 0 at 45.3%

check-place passes in both modes, check-floorplan passes at the scan netlist
and on the placed database, and compare-pins passes on the 2_3_pins and
3_place databases (219 pins: 65 west, 65 north, 34 notch and 20 east
unchanged, 35 south raised by 64.26 um in the same order).

That first attempt was stopped in its global-route repair (5_1_grt before
repair: -2.082 ns with the flow's estimate).

Second attempt, with the fitted wire parasitics
-----------------------------------------------

The reduced outline was built again with the base's flow of commit 7d22719
(fitted wire values, no Metal5 straps), its clock tree and global route at
ce3fc38 and 3f6e187, with 4 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - reduced
   * - placement: row utilization, WNS, TNS, overflow
     - 57.0%; -0.294 ns; -2.065 ns; 1,251 at 55.4% demand
   * - clock tree, after repair (slow)
     - setup -0.031 ns, hold +0.042 ns, clock arrival spread 0.648 ns
   * - global route, 30 congestion iterations
     - 2 overflow, stage stopped
   * - global route, 100 iterations (3f6e187)
     - 0 overflow at 53.0% demand after 36 extra iterations, 6.44 m
   * - global-route estimate before repair
     - setup -5.692 ns, 262 slew and 87 capacitance violations

The 2 overflow of the first route sat in two gcells over banks 4 and 5, where
the SRAMs leave no vertical track: a buffered net that crosses the array and a
tie cell's net jogged there. With 100 iterations the router cleared them, but
the repair that followed inserted 247 buffers in 200 nets, and legalization
moved cells by 62,438 um in all. The base's repair at the same point inserted
61 buffers, and legalization moved cells by 4,160 um. The incremental route after that repair
then ran for 68 minutes without a line of output, single-threaded, and we
stopped it. The reduced outline therefore has no routed database. The cause
to work on is local density: at 57% of the open rows before repair, the
reduced core has no room near the broadcast trees for the buffers that the
fitted wire loads call for.

Not done: the reduced outline's detailed route, sign-off and hand-off views.

Third attempt, minimum-size buffers left out of repair
------------------------------------------------------

On the base's third routed database the worst setup paths and all six
capacitance misses sat on sg13g2_buf_1 fanout buffers. The third attempt
therefore ran the whole flow from synthesis with sg13g2_buf_1 kept from every
repair, with far registers given leaf buffers in the clock-tree stage, and with
a full global route after the global-route repair in place of the incremental
one that had not finished. It ran with 4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - second attempt
     - third attempt
   * - placement-stage repair, added area
     - 87,237 um2 (+11.8%)
     - 98,122 um2 (+13.3%)
   * - design area after placement, SRAMs included
     - 1,936,162 um2
     - 1,957,863 um2
   * - clock tree, after repair (slow)
     - setup -0.031 ns, hold +0.042 ns
     - setup -1.111 ns, hold +0.026 ns
   * - global route, 100 iterations
     - 0 overflow after 36 extra iterations
     - 3,951 overflow after 100, stage stopped

The larger buffers added 21,700 um2 to a core that had routed with no room
to spare, and the first global route never cleared. The exclusion of
sg13g2_buf_1 was taken out of the flow again. The base closes those paths in
its ECO round by resizing instead. The far-register leaf buffers and the full
route after repair stay.

Fourth attempt
--------------

The fourth attempt started from the second attempt's placement, which the
flow reproduces unchanged, and ran scan stitching, the clock tree with leaf
buffers for far registers (placed beside their registers, as the clock-tree
stage then did), and the global route with a full route after repair. It ran
with 4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - fourth attempt
   * - clock tree, after repair (slow)
     - setup -0.026 ns, hold +0.042 ns, 7 far registers given leaf buffers
   * - first global route
     - 0 overflow at 52.95% demand, after about 32 extra iterations
   * - global-route estimate before repair
     - setup -6.192 ns, 249 slew and 92 capacitance violations, clock
       arrival spread 1.271 ns
   * - repair_design
     - 258 buffers in 205 nets, legalization moved cells by 60,696 um
   * - full global route after repair
     - 970 overflow at 57.57% demand after 100 iterations, stage stopped

The full route after repair did what the incremental one could not, and
finished, but the design no longer fits. Legalizing the 258 buffers moved
cells across the logic band, and demand rose by 4.6 points. The congestion
map shows every gcell of the logic band above 80% in both routes.

The reduced outline has now missed global route in four attempts, each with a
different change. What limits it is routing capacity in the logic band above
the SRAM array: 57% of the open rows at placement, with the broadcast nets of
the matcher, routes at 53% of the derated capacity before repair. A fifth
attempt would need a different floorplan for this outline, for example SRAM
pairs that leave taller logic rows. That is not done.
