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

Not done: the reduced outline's detailed route, sign-off and hand-off views.
Its global-route stage was still in setup repair (5_1_grt before repair:
-2.082 ns with the flow's estimate) when this record was written.
