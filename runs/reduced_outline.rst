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

Diagnosis
---------

We went back over the fourth attempt and the base's third database at the
same stage, the first global route after the clock tree, before its repair.
The routes were run again from the saved clock-tree databases with the
global-route stage's settings, and lengths were read with
``report_wire_length -global_route`` against the half-perimeter of each
net's pins. The reduced outline's parasitics could not be estimated again
from the saved route, so its slacks are those of the fourth attempt's own
log.

.. list-table::
   :header-rows: 1

   * - figure, first global route before repair
     - reduced (fourth attempt)
     - base (third database)
   * - setup WNS, slow corner
     - -6.192 ns
     - -1.198 ns
   * - hold WNS, slow corner
     - -0.903 ns
     - -0.155 ns
   * - register clock arrival spread, slow
     - 1.271 ns (0.648 ns after the tree)
     - 0.631 ns
   * - clock nets, routed over half-perimeter length
     - 1.77 (580 nets)
     - 1.69 (593 nets)

The reduced outline's worst path runs from ``u_occupancy.g_bank[2].u_bank.gate_open``
through four fanout buffers to an ``sg13g2_a221oi_1`` read gate, which
takes 5.27 ns, and on to ``read_capture[52]``::

   1.39    3.81 v u_occupancy.g_bank[2].u_bank.gate_open$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   1.91    5.72 v fanout31473/X (sg13g2_buf_1)
   ...
   5.27   13.42 ^ _169340_/Y (sg13g2_a221oi_1)
   1.96   15.38 ^ place20511/X (sg13g2_buf_4)
  -6.19   slack (VIOLATED)

The gate stands in channel 1's pin strip at y = 421 um, 330 um below its
load at the mouth, and the fanout net ``net31471`` has loads in channel 1
(x 762 to 778 um) and in channel 2 (x 1,187 to 1,273 um), 857 um apart with
banks 3 and 4 between them. Such a net can only reach the other channel over
the SRAMs on Metal5 and down again in the far channel. The worst clock nets
are the same kind: ``clknet_6_11_0_clk_regs`` joins leaf buffers in channels
0 and 1 and was routed 3,449 um for 1,179 um of half-perimeter,
``clknet_6_10_0`` 2,174 um for 955 um, and ``clknet_6_14_0`` 1,606 um for
395 um. In the base the worst path starts at the matcher broadcast
``u_pair.lane_position[63]`` (0.239 pF at its flop), and its launch clock
crosses ``clknet_1_0_2_clk_regs``, a two-pin trunk net routed 1,202 um for
197 um.

The 970 overflow left after the fourth attempt's repair was not in the
logic band at all (the picture below is the router's map of that route):

.. list-table::
   :header-rows: 1

   * - region
     - overflowed gcells, vertical
   * - over the SRAMs and their pair gaps
     - 755
   * - channels below the mouths
     - 208
   * - logic band
     - 0

710 of those gcells have a vertical capacity of 0 and a use of 1. They are
nets that reach a cell deep in a channel from another channel, cross the
SRAMs on Metal5 and jog over them, where no vertical track exists. The gap
of 5 ns is therefore not density alone: logic placed down the pin strips,
far from the band and joined to other channels, made the long nets.

.. image:: reduced_congestion_attempt4.png
   :width: 600

Cell area and free rows by region, in the placements before the rework (the
base third database's placement and the fourth attempt's), with cells counted
by their centres:

.. list-table::
   :header-rows: 1

   * - region
     - base rows
     - base cells
     - reduced rows
     - reduced cells
   * - logic band
     - 982,184 um2
     - 623,620 um2, 63.5%
     - 889,341 um2
     - 620,264 um2, 69.7%
   * - band under the notch
     - 91,195 um2
     - 59,944 um2, 65.7%
     - 60,351 um2
     - 43,749 um2, 72.5%
   * - channel mouths
     - 33,091 um2
     - 24,195 um2, 73.1%
     - 33,091 um2
     - 26,323 um2, 79.5%
   * - pin strips below the mouths
     - 134,654 um2
     - 89,116 um2, 66.2%
     - 134,654 um2
     - 101,929 um2, 75.7%
   * - channel keep-outs
     - 145,116 um2, blocked
     - none
     - 145,116 um2, blocked
     - none

The pin strips were meant for the 1,655 tie cells and the read gates, about
9,000 um2, and held ten times that. Among the flops below the mouths in the
base placement were 251 ``u_occupancy.pair_data`` bits, 35
``read_capture`` bits and 34 ``u_decision.mask_word`` bits, about 550 in all,
and each is a clock sink down a channel.

The channels carry fewer nets than their width suggests. We counted the
distinct nets with a vertical Metal2 or Metal4 wire across seven heights of
each channel in the signed-off base (``6_final.def``):

.. list-table::
   :header-rows: 1

   * - channel
     - width
     - nets at 50 um
     - at 400 um
     - at 600 um
     - at 780 um
     - most
   * - 0 (banks 0, 1)
     - 100.5 um
     - 43
     - 131
     - 153
     - 154
     - 154
   * - 1 (banks 2, 3)
     - 100.5 um
     - 72
     - 178
     - 165
     - 149
     - 178
   * - 2 (banks 4, 5)
     - 100.5 um
     - 61
     - 163
     - 193
     - 144
     - 193
   * - 3 (bank 6, mask)
     - 135.5 um
     - 13
     - 176
     - 231
     - 201
     - 231

With the global router's adjustments a micron of channel gives 3.0 vertical
tracks (Metal2 at 0.55 of 2.08, Metal4 at 0.9 of 2.08), so the bank channels
ran at up to 64% and the mask channel at 57%. The keep-outs block 0.145 mm2
of rows, more than the strip's 0.124 mm2, but narrowing the channels to 75%
of their tracks would free only about 0.06 mm2.

The cells grew from the scan netlist's 638,041 um2 to the signed-off base's
879,720 um2 (38%). By class, from the instance names in the final database:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area
     - share of the scan netlist
   * - buffers kept from timing-driven global placement (``place*``)
     - 11,679
     - 101,552 um2
     - 15.9%
   * - fanout repair after placement (``fanout*``)
     - 6,807
     - 51,892 um2
     - 8.1%
   * - clock tree (``clkbuf*``, ``clkload*``, leaf buffers)
     - 1,499
     - 59,108 um2
     - 9.3%
   * - long-wire repair (``wire*``)
     - 846
     - 12,826 um2
     - 2.0%
   * - hold buffers
     - 703
     - 11,476 um2
     - 1.8%
   * - slew, capacitance and setup buffers (``load_slew``, ``max_cap``, ``rebuffer``, ECO)
     - 83
     - 1,281 um2
     - 0.2%
   * - port buffers, scan-out gates and scan buffers
     - 222
     - 1,673 um2
     - 0.3%
   * - antenna diodes
     - 227
     - 1,236 um2
     - 0.2%
   * - resized cells (difference)
     - 268
     - 689 um2
     - 0.1%

The broadcast nets among the repair buffers are ``scan_en`` (728 buffers,
5,302 um2), the reset after its scan multiplexer (721 buffers, 5,253 um2) and
the SRAM read-data outputs (about 100 a bank, for their 64 fF limit). The
rest of the buffering spreads over 11,000 nets. The tree and the repairs
proper come to about 20%, as expected on this kit. The timing-driven
placement's buffers are the outlier: the placer repairs the netlist while
its cells are still spread over 0.63 overflow, against slacks that the nets
held out of its buffering make hundreds of nanoseconds negative
(``Timing-driven: worst slack -2.465669e-07``), and keeps the result
(``keep resizer changes at: 1``).

Fifth attempt: no kept timing-driven buffering
----------------------------------------------

The first fix went at the largest cause of growth. Global placement now runs
its timing-driven passes virtually (``-keep_resize_below_overflow 0``,
``keep resizer changes at: 0`` in the log), and repair_design buffers the
placed netlist. Placement at commit c2352b2's other settings, 4 threads
(``exp_red``, ``exp_base``):

.. list-table::
   :header-rows: 1

   * - figure
     - reduced, fourth attempt
     - reduced, fifth
     - base, fifth
   * - cell area after placement
     - 792,265 um2
     - 710,329 um2
     - 712,058 um2
   * - logic band, use of its rows
     - 69.7%
     - 61.3%
     - 55.9%
   * - pin strips below the mouths, use
     - 75.7%
     - 76.4%
     - 66.0%
   * - placed WNS, TNS (slow)
     - -0.294 ns, -2.065 ns
     - -0.258 ns, -3.300 ns
     - -1.514 ns, -7.522 ns
   * - placement's congestion estimate
     - 1,251
     - 1,531 at 54.1%
     - 476 at 51.7%
   * - after the clock tree, setup and hold (slow)
     - -0.026 ns, +0.042 ns
     - -0.319 ns, +0.059 ns
     - not run
   * - first global route after the tree
     - 0 overflow after about 32 extra iterations
     - overflow left after 55 of 100 extra iterations, stopped
     - not run

The buffers went, but the pin strips stayed full, and the reduced outline's
first route did not clear. The area gain is kept for both outlines. What
limits the reduced outline is the logic down the pin strips, as the
diagnosis found.

Sixth attempt: soft keep-outs over the pin strips
-------------------------------------------------

The sixth attempt made the 25 um pin strips below the mouths soft keep-outs,
which the global placer avoids and the legalizer ignores, so that the tie
cells could still stand beside their pins (``exp_redB``, ``exp_baseB``).
The strips then held 33,000 to 35,000 um2 of cells instead of 89,000 to
103,000, and the clock-arrival spread after the tree fell from 0.540 to
0.214 ns in the reduced outline and from 0.648 to 0.370 ns in the base. But
global placement diverged in both outlines and went back to a snapshot at
0.25 overflow::

   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter: 2692 overflow: 0.250 HPWL: 2813800899

.. list-table::
   :header-rows: 1

   * - figure
     - reduced
     - base
   * - open rows' utilization, target density
     - 65.1%, 0.75
     - 57.8%, 0.68
   * - logic band, use of its rows
     - 73.6%
     - 63.5%
   * - placed WNS, TNS (slow)
     - -1.643 ns, -15.009 ns
     - -0.622 ns, -6.675 ns
   * - placement's congestion estimate
     - 16,264 at 56.2%
     - 9,083 at 54.9%
   * - after the clock tree, setup and hold (slow)
     - +0.090 ns, +0.037 ns
     - -0.096 ns, +0.064 ns

The unconverged placement left 266 of the 384 read-gate cells of the reduced
outline below the mouths anyway, and flat synthesis had merged the read gates
of banks in different channels into single ``a221oi`` cells, so the gates
could not have stood at one mouth (design review, Floorplan rework, F1 and F2). The
global routes were stopped before they finished, and the soft strips were
withdrawn.

Seventh attempt: narrow pin strips
----------------------------------

The seventh attempt kept the fifth's placement and narrowed the open pin
strips below the mouths from 25 um to 7.2 um, with the rest of each channel a
hard keep-out, so that the strips had room for the tie cells and little else
(``exp_redD``, ``exp_baseD``). Legalization failed in both outlines::

   Total Placement Failures:        130
   [ERROR DPL-0036] Detailed placement failed.

The cells that found no site were read-gate cells, wire buffers that repair
put on the SRAM output nets, and tie cells: the global placer still pulled
the read gates down to their SRAM pins, and the narrow strips could not hold
them beside the ties. The reduced outline has now missed global route in
seven attempts.

An eighth attempt routed the fifth attempt's clock-tree database again with
Metal2 freed in the channel keep-outs (a region adjustment of 0.1 where the
stage gives 0.45, since no cell there needs pin access), 8 threads
(``exp_redE``). The first route still did not clear: the router gave up
after 91 extra iterations (``GRT-0230 Congestion iterations cannot increase
overflow``). The run then stopped on writing its congestion report to a
folder that did not exist, so its count and map were not read.

What limits it is the placement of the read path. The read gates are merged
across channels by flat synthesis, so they pull logic down the pin strips of
two channels at once, and the nets between channels then cross the SRAMs,
where no vertical track exists. A fix needs the netlist to keep each bank's
gates apart (a hierarchy for the bank module and the pair OR), the gates
placed at their pins by script, and a fence that keeps other logic out of
the strips. None of that is done, so the reduced outline has no routed
database, no sign-off and no hand-off views. A first try at the netlist part
stopped in synthesis: the SystemVerilog reader gives each bank instance a
module of its own (``bhd_sram_512x64$codling_bhd.u_occupancy.g_bank[0].u_bank``),
and the flow's list of modules to keep lost the ``$`` part of those names
between make and the shell (``No such module``).

Ninth attempt: each channel's read gates in a module of their own
-----------------------------------------------------------------

The read gates and the pair OR of each channel now stand in ``bhd_read_gate``,
which synthesis keeps as a hierarchy of its own (commit b3903d2, the RTL
attribute ``keep_hierarchy``, which the flow's SystemVerilog reader passes
on). The synthesized netlist holds four such modules, 2,690 um2 for each
pair and 1,460 um2 for bank 6, and 93,548 cells against 93,539 before.
``signoff run --only size,equiv`` passed on it. The rest of the flow was
that of commit a18d11d. ``make OUTLINE=reduced signoff`` ran from a clean
checkout with 7 threads (``sb9r``), and the base the same way (``sb9b``).

.. list-table::
   :header-rows: 1

   * - figure
     - reduced, fifth attempt
     - reduced, ninth
     - base, ninth
   * - read-gate cells in their own channel's pin strips
     - none kept apart
     - 1,543 of 1,580, each pair in its own channel
     - 1,491 of 1,532
   * - pin strips below the mouths, use
     - 76.4%
     - 79.1%
     - 69.3%
   * - placed WNS, TNS (slow)
     - -0.258 ns, -3.300 ns
     - -0.321 ns, -3.731 ns
     - -0.620 ns, -4.666 ns
   * - placement's congestion estimate
     - 1,531 at 54.1%
     - 1,244 at 54.4%
     - 202 at 51.8%
   * - nets with pins below the mouths of two channels
     - 749
     - 802
     - not counted
   * - clock-tree stage
     - setup -0.319 ns, hold +0.059 ns
     - 347 hold buffers, then legalization failed (DPL-0036, 58 cells)
     - setup -1.012 ns, hold -0.026 ns (fast), 525 hold buffers

Keeping the gates apart did not take the nets between channels away. Of the
802 nets, 413 ran from a read gate to a cell in another channel: the capture
registers and their data cones gather the four channels' words, and the
placer put 42 of the 64 registers and 44 of their data drivers down the pin
strips, at the centroid of those words. The legalization that failed was
that of the clock-tree stage, after its hold repair put 347 buffers at the
SRAM data inputs of strips already 79% full.

A tenth try, not committed, took every cell out of the strips that neither
belongs to a read gate, a tie or a bank's gate registers, nor is wired by a
net of at most nine pins to an SRAM pin or a port (3,677 cells, 65,948 um2),
and placed them again with the strips blocked (``global_placement
-incremental``). The incremental placer started them at an overflow of
0.97, took the wire length from 2.44 m to 4.57 m, and 167 cells found no
legal site (DPL-0036), among them write-data registers that it left in the
blocked strips. The open rows' utilization without the strips would have been
70.2%. It was withdrawn.

Eleventh attempt: capture registers held above the middle of the array
----------------------------------------------------------------------

Commit fbfce35 placed the 64 capture registers and their data cones (192
cells, traced back through single-load nets to the read gates) in 16 rows of
the logic band above the middle of the array, between the mouths of
channels 1 and 2, and held them during global placement. The clock-tree and
global-route stages now legalize once more in a window of 2,000 sites and
400 rows when the default window fails (commit 259a37b); a stage that
legalizes at the first try is unchanged by that. ``make OUTLINE=reduced
signoff`` from a clean checkout, 7 threads (``sb11r``), stopped after
placement:

.. list-table::
   :header-rows: 1

   * - figure at placement
     - ninth
     - eleventh
   * - capture registers and their data drivers in the pin strips
     - 42 and 44 of 64
     - none
   * - nets with pins below the mouths of two channels
     - 802 (413 from read gates, 79 from write-data registers)
     - 616 (299 from read gates, 79 from write-data registers)
   * - pin strips, use
     - 79.1%
     - 73.0%
   * - placed WNS, TNS (slow)
     - -0.321 ns, -3.731 ns
     - -1.077 ns, -26.115 ns
   * - placement's congestion estimate
     - 1,244 at 54.4%
     - 3,228 at 57.8%
   * - of it over the SRAMs (gcells, vertical)
     - 37
     - 529

The read words still ran on diagonals from the read gates deep in their
channels to the held registers, which stood above banks 3 and 4, and the
repair buffers on those diagonals were legalized into the strips of the
channels on the way. Of bank 6's 64 write-data registers, 50 stood in
channel 2's strips, 400 um from their pins. Overflow in the logic band
rose too (2,331 against 1,197), most of it 400 to 600 um above the array
between x = 600 and 1,200 um, where it lay in the ninth attempt as well.
The held registers were withdrawn.

Twelfth attempt: read words buffered at their mouths, write data at its pins
----------------------------------------------------------------------------

Commit c4e4a31 took the held capture registers out again. Instead, each
channel's read word gets an ``sg13g2_buf_4`` at the top of its own mouth
(256 buffers, eight columns of eight in each mouth), and each write-data
register goes to the height of its data pins, on the inner edge of its own
channel's strips (256 registers); both are held during global placement
and legalized with the rest. Clean checkout, 7 threads (``sb12r``), stopped
after placement:

.. list-table::
   :header-rows: 1

   * - figure at placement
     - ninth
     - twelfth
   * - nets with pins below the mouths of two channels
     - 802
     - 453 (150 from read gates, none from write-data registers)
   * - capture registers and data drivers in the pin strips
     - 42 and 44
     - 1 and 1
   * - pin strips, use
     - 79.1%
     - 70.2%
   * - placed WNS, TNS (slow)
     - -0.321 ns, -3.731 ns
     - -0.341 ns, -5.203 ns
   * - placement's congestion estimate
     - 1,244 at 54.4%
     - 1,475 at 54.7%
   * - of it over the SRAMs (gcells, vertical)
     - 37
     - 297

The read-gate cells that still crossed were a pair's own cells standing in
the next channel, with the gate registers of the odd bank: 164 of pair 1's
369 in channel 2, and in the ninth attempt about half of every pair
(pair 0: 241 of 449 in channel 1). The placer spills cells of a full strip
over the SRAM beside it, and its density force pushes them off the far
side. Commit ebb3159 therefore returns each read-gate cell and gate
register that stands below the top of the array outside its own channel to
its channel's strip, on the side it came from, at the same height, before
repair. On this placement that moved 197 cells and left none outside.

Thirteenth attempt: read gates returned to their channels
---------------------------------------------------------

``make OUTLINE=reduced signoff`` from a clean checkout of commit ebb3159,
7 threads (``sb13r``). Placement:

.. list-table::
   :header-rows: 1

   * - figure
     - fourth attempt
     - thirteenth
   * - read-gate cells and gate registers returned to their channels
     - none
     - 153
   * - nets with pins below the mouths of two channels
     - not counted (749 in the fifth)
     - 301, none from read gates or write-data registers; 211 are the
       write data's arithmetic results, which reach the write-data
       registers of all four channels at the height of their pins
   * - pin strips, use
     - 75.7%
     - 70.2%
   * - placed WNS, TNS (slow)
     - -0.294 ns, -2.065 ns
     - -0.341 ns, -5.456 ns
   * - placement's congestion estimate
     - 1,251
     - 1,433 at 54.1%, 255 of it over the SRAMs
   * - clock tree
     - setup -0.026 ns, hold +0.042 ns
     - 655 hold buffers, legalized at the first try; setup -1.239 ns,
       hold +0.085 ns (slow) and +0.042 ns (fast), arrival spread
       0.481 ns
   * - first global route after the tree
     - 0 overflow after about 32 extra iterations
     - 0 overflow after about 35, at 50.97% demand
   * - estimate before repair (slow)
     - -6.192 ns
     - -6.619 ns, 266 slew and 109 capacitance violations, arrival
       spread 1.135 ns
   * - repair_design
     - 258 buffers, legalization moved cells by 60,696 um
     - 313 buffers, 7,335 um
   * - full route after repair, 100 iterations
     - 970 overflow at 57.57%
     - 2 overflow at 55.41%

The worst path of the estimate is no longer a read: it runs from the matcher
broadcast ``u_pair.lane_position[61]`` through two minimum fanout buffers
(2.10 and 2.36 ns) to an ``sg13g2_a221oi_1`` that takes 5.51 ns into
``u_matcher.template_accumulator[23]``, a single-size gate on a long wire,
as in the base's final stage before its ECO round. The two gcells left
after repair were one in channel 1's strip (9 wires for 8 tracks) and one
over bank 1 with no vertical track, on a read-gate net of pair 1. The route
was still falling at the limit, so commit 5538e21 allows 200 iterations;
a route that clears sooner, as the base's do, is unchanged by that. The
run went on from global route in the same folder at that commit, since the
earlier stages' inputs are unchanged. Its first route again cleared, and
the route after repair stopped short of the new limit::

   [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number of times the total overflow can be increased.
   Metal4          253564        150770           59.46%             0 /  1 /  5
   Total          1318984        734565           55.69%             0 /  1 /  5
   global route after repair_design left 5 overflow

All five gcells lie in one row, y = 582.66 to 589.86 um, three in channels
0, 1 and 3 and two over the SRAMs: the row of the SRAMs' address and
control pins. A review of the channel rules found at the same time that 43
of the 71 address pins were driven from another channel's strips and bank
6's write and read enables from channel 0 (design review, Channel rules,
G4). Commit 4e2ec07 places each driver of one channel's address or control
pins in that channel at the pins' height, with a register that feeds it
alone, and gives a control net that reaches several channels a buffer at
each mouth.

Fourteenth attempt: address and control drivers at their pins
-------------------------------------------------------------

``make OUTLINE=reduced signoff`` from a clean checkout of commit 4e2ec07,
7 threads (``sb14r``). The new step moved 35 drivers of single-channel
address and control nets, with their registers, into their channels at the
pins' height, and gave 8 multi-channel control nets a buffer at each mouth.

.. list-table::
   :header-rows: 1

   * - figure
     - thirteenth
     - fourteenth
   * - placement's congestion estimate
     - 1,433 at 54.1%
     - 1,525 at 54.1%, 313 of it over the SRAMs
   * - clock tree, setup and hold (slow)
     - -1.239 ns, +0.085 ns
     - -1.259 ns, +0.060 ns
   * - first global route
     - 0 overflow after about 35 extra iterations
     - 0 overflow after 33
   * - estimate before repair (slow)
     - -6.619 ns, 266 slew and 109 capacitance violations
     - -6.292 ns, 308 slew and 107 capacitance violations
   * - repair_design
     - 313 buffers, legalization moved cells by 7,335 um
     - 272 buffers, 66,072 um
   * - route after repair
     - 5 overflow at 55.69% (GRT-0230 after 98 iterations)
     - 464 overflow at 54.69% (GRT-0230 after 116), 362 over the SRAMs
       and 101 in the channels below the mouths

Placed at the pins' height, the drivers drew the address broadcast of the
timebase across the array in the pins' own row, and repair's legalization
moved nine times as much. Commit df54657 puts those drivers at the top of
their channel's mouth instead, so that the broadcast stays in the logic
band and each channel's nine address nets run down its own channel. That
fifteenth attempt (``sb15r``) was started from a clean checkout at 7
threads.

The router's map of the thirteenth attempt's route after repair (the flow's
own picture of ``5_1_grt_overflow.odb``, reduced to 640 pixels and 64
colours) shows the logic band above 80% throughout, as in the fourth
attempt. The SRAMs show as full because they leave no vertical track:

.. image:: reduced_congestion_attempt13.png
   :width: 600

Fifteenth attempt: address and control drivers at the mouths
------------------------------------------------------------

``make OUTLINE=reduced signoff`` from a clean checkout of commit df54657,
7 threads (``sb15r``). The same 35 drivers and 8 buffers went to the top of
their channels' mouths. The clock-tree stage ended better (setup -0.837 ns,
hold +0.060 ns), but placement's congestion estimate rose to 2,746, 1,125
of it over the SRAMs, and the first global route itself failed::

   [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number of times the total overflow can be increased.
   Total          1318984        714026           54.13%             1 /  3 / 234
   5_1_grt_routed slow: setup WNS -13.610 ns, TNS -1430.436 ns, hold WNS -1.061 ns, TNS -60.155 ns

185 of the 234 overflowed gcells lay over the SRAMs. Moving the address
and control drivers made the route worse in both places we put them, so the
step was taken out again. The flow is back at the thirteenth attempt's
placement, which is the best the reduced outline has reached: its first
route clears, and 5 gcells stay overflowed after the repair that follows.
What is left for the next attempt:

- The estimate before repair is 6.3 to 6.6 ns short on single-size gates
  (``sg13g2_a221oi_1``, ``sg13g2_o21ai_1``) that drive long wires in the
  matcher, the fault that the base's ECO round mends by buffering. Buffering
  them at placement, where legalization moves little, would leave repair
  at global route less to insert.
- The write-data registers at their pins need 461 hold buffers, which push
  tie cells off their pins (design review, Channel rules, G2).
- The address and controls still cross channels (G4). Neither placement of
  their drivers tried here helped.

Sixteenth attempt: Metal2 freed in the channel keep-outs
--------------------------------------------------------

Commit 5026dbf gave Metal2 a reserve of 0.1 instead of 0.45 in the four
channel keep-outs, where no cell needs pin access, for the three overflowed
gcells of the thirteenth attempt that were one vertical track short in the
channels. The route stage ran from the thirteenth attempt's clock-tree
database, whose inputs are unchanged, 8 threads (``sb16r``). The first route
cleared again (0 overflow at 51.86%; estimate -7.360 ns, 262 slew and 111
capacitance violations). repair_design inserted 335 buffers in 224 nets, and
their legalization failed in the default window::

   Total Placement Failures:         36
   [ERROR DPL-0036] Detailed placement failed.
   legalization failed within the default window (DPL-0036); again within 2000 sites and 400 rows
   total displacement      29293.4 u
   max displacement          476.0 u

The route after repair then stopped with 953 overflowed gcells at 57.54%
(Metal4 858, Metal2 84, Metal5 11), 764 of them vertical over the SRAMs,
where no vertical track exists, and 184 in the channels below the mouths.
The thirteenth attempt's legalization of 313 buffers had passed in the
default window with 7,335 um in all. The cells that found no site in the
default window were repair buffers (``load_slew*``) and write-data
registers, in pin strips that placement leaves about 70% full: moved out of
their strips by up to 476 um, their nets crossed the SRAMs. The keep-out
adjustment was taken out again (commit 4c43b54), since the failure is in the
legalization that follows repair and not in the channels' capacity.

Seventeenth attempt: tie cells held at their pins
-------------------------------------------------

Commit c93c5f4 (on 5026dbf) holds each tie cell FIRM where the placement
stage legalized it beside its SRAM pin, because the clock-tree stage's hold
buffers had pushed 607 of them more than 10 um away, mostly along the
channel (design review, Channel rules, G2). From the floorplan databases,
4 threads (``sb17r``). All 1,655 tie cells were held, and the clock-tree
stage legalized its 658 hold buffers at the first try (setup -1.601 ns,
hold +0.103 ns at the slow corner). The first route cleared (0 overflow at
51.46%), with the estimate before repair at -5.397 ns, 1.2 ns better than
the thirteenth attempt. repair_design inserted 372 buffers, and legalization
failed again in the default window (35 cells); the wider window moved cells
by 46,432 um in all and up to 506 um. The route after repair stopped with
677 overflowed gcells (GRT-0230), 550 of them vertical over the SRAMs.

Both attempts failed in the same step: the global-route stage's repair puts
buffers on SRAM pin nets inside full pin strips, and the legalizer finds
them no site there.

Eighteenth attempt: keep-outs soft after placement, tie cells held
------------------------------------------------------------------

Commit 7c585a0 holds the tie cells as the seventeenth attempt did and, once
the placement stage has legalized, turns the four channel keep-outs into
soft blockages, which the legalizer ignores, so that the hold, clock and
repair buffers of later stages find sites in their own channel beside the
full strips. The global-route stage is back without the keep-out
adjustment. ``make OUTLINE=reduced signoff`` at 7c585a0, 8 threads
(``sb18r``); the folder started with the thirteenth attempt's databases up
to the power grid, whose inputs are unchanged (make redid placement and
every later stage). Placement matched the thirteenth attempt's (-0.341 ns,
TNS -5.456 ns, 153 read-gate cells returned).

.. list-table::
   :header-rows: 1

   * - figure
     - thirteenth
     - eighteenth
   * - clock tree: hold buffers, legalization
     - 655, first try
     - 674, first try, largest move 33.1 um
   * - clock tree, setup and hold (slow)
     - -1.239 ns, +0.085 ns
     - -1.018 ns, +0.062 ns (fast +0.035 ns)
   * - first global route
     - 0 overflow at 50.97%, about 35 extra iterations
     - 0 overflow at 48.97%
   * - estimate before repair (slow)
     - -6.619 ns, 266 slew and 109 capacitance violations
     - -4.674 ns, 193 slew and 75 capacitance violations
   * - repair_design, legalization
     - 313 buffers, 7,335 um in all
     - 175 buffers in 148 nets, default window, 9,942 um in all, largest
       move 210.7 um
   * - route after repair
     - 5 overflow at 55.69% (GRT-0230)
     - **0 overflow at 48.73%**
   * - end of the global-route stage (slow; fast hold)
     - not reached
     - setup -3.282 ns, TNS -51.698 ns; hold -0.186 ns (slow) and
       -0.255 ns (fast); 50 slew and 26 capacitance violations

The reduced outline has cleared both global routes for the first time. The
band's demand after repair, by layer: Metal2 72.8%, Metal3 63.9%, Metal4
56.6%, Metal5 32.4% (the whole core; the band alone was not split out).

The stage's worst path is the class that the ECO round buffers: from
``u_pair.lane_angle[51]`` an ``sg13g2_a221oi_1``, which has no larger size,
takes 4.93 ns into a long wire on its way to
``u_matcher.template_accumulator[3]`` (-3.28 ns); the next ones are of the
same kind (-2.95 and -2.13 ns). Detailed routing therefore started at
-3.282 ns, which is further from met than the rule for starting detailed
routing asks; the base's runs started it at -1.2 to -1.8 ns. Buffering such
gates already in the global-route stage is the next step for the flow.

The eighteenth attempt went on to the first routed database of the reduced
outline. Its detailed route (11:23 to 13:27, 8 threads, beside the base's
runs) ended with 0 router violations; 32 antenna violations were repaired
with diodes in one round, and the route after it left 0 router and 0
antenna violations (4.79 m of wire). The final stage before the ECO rounds,
with its own extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - reduced, final stage before the ECO rounds
   * - setup (slow)
     - -2.750 ns, TNS -31.493 ns
   * - hold
     - -0.146 ns (slow), -0.147 ns (fast)
   * - register clock arrival spread
     - 0.506 ns (slow), 0.297 ns (fast)
   * - slew, capacitance, fanout (flow's count)
     - 59, 25, 16
   * - cells and area
     - 58,172 cells without fill and diodes, 797,387 um2

``make compare-pins`` on the two routed databases (the base's
``5_2_route.odb`` of commit b98fdef and this one) passes: every west, north,
notch and east pin unchanged, and the 35 south pins in the same order,
raised by 64.26 um (an excerpt of its table is committed with these
records). The layout
picture of the routed database (cells and macros only, scripts/layout_picture.tcl):

.. image:: reduced_routed_layout.png
   :width: 600

The ECO rounds of ``make OUTLINE=reduced signoff`` started from this final
stage; whether they converge is not in this record. The same final stage
was copied to its own folder (``red_pre``) for a sign-off run and the
hand-off views of the reduced outline's best routed database so far.

A full ``signoff run`` of that final stage (``red_pre``, 4 threads, no
record written) ended::

   SIGNOFF FAIL codling_bhd-reduced (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -2.7504 ns (55 of 8,851 endpoints, TNS -31.49 ns) from
       ``u_pair.lane_angle[51]`` to ``u_matcher.template_accumulator[3]``;
       hold -0.14796 ns (typical), -0.14671 ns (fast, 22 endpoints) from
       ``u_occupancy.pair_data[132]`` to bank 4's ``A_DIN[4]``
   * - electrical
     - 59 slew and 25 capacitance pins over at the slow corner; worst slew
       5.865 ns at the input of the gate after the ``sg13g2_a221oi_1``,
       worst load 537.6 fF on ``fanout28292``
   * - clocks
     - 2 of 4,111 clock pins over 150 ps at the typical corner, 284.52 ps
       at ``u_occupancy.stage_address[5]``
   * - record
     - no row for the reduced outline in runs/signoff.csv, since the run
       was made without ``--record``
   * - DRC, LVS, IR, routing, antenna, power, parasitics, exceptions, sdc,
       constrained, goals and the rest
     - pass; DRC 2,383 s without density and with the SRAMs as black
       boxes; static IR drop 0.06% on VDD and 0.05% on VSS; 64.2 mW

``make OUTLINE=reduced handoff`` wrote the hand-off views from the same
database, and ``make OUTLINE=reduced check-handoff`` passed 11 of 11 on
them, with the largest model-against-block difference 1.1 ps (output delay
of ``trig_data[13]``). They are the views of an unsigned database.

The first ECO round of ``make OUTLINE=reduced signoff`` resized drivers,
buffered 40 single-size gates (its repair estimate was -2.151 ns, which
still counts the old extracted wire on each buffered net) and marked 1,054
nets to route again. Its detailed route then stopped before routing::

   [ERROR DRT-0218] Guide is not connected to design for net far_data[9]
   Error: 7_eco.tcl, 344 DRT-0218

The router named 36 nets. Of eight that were read on the database, one
carries antenna diodes; the others, input ports ``far_data[*]`` and repair
nets among them, carry none. Whether the round changed those nets was not
read. The cause is not found, and the base's rounds never met this error.
Two scratch sessions on a copy of the final stage's database narrowed it: an
incremental global route with no edit, and one with the wires of four of the
named nets (``far_data[9]``, ``far_data[61]``, ``net29291``,
``_067508_``) destroyed, both went into detailed routing without DRT-0218.
The error therefore comes with the round's edits.

A third session ran the round's own script on a copy of the database up to
the point before its detailed route and saved the database there
(``drt218``). The failing nets' cells, masters and wires were unchanged, but
each had lost a guide, and all its guides stood on another gcell grid. The
database before the round has its guides on the router's grid, which starts
at the die's south edge (y = 64.26 um, 7.2 um gcells); after the round's
incremental global route most nets' guides start at y = 0 instead::

   6_final_pre_eco grid: nets with guides 58585, die-anchored 58584, zero-anchored 1, other 0
   7_eco_before_route grid: nets with guides 58667, die-anchored 4920, zero-anchored 53747, other 0

For ``far_data[21]`` the guides before the round were Metal2, Metal3 and
Metal1 boxes from y = 1475.46 to 1488.00 um, joined by the Metal3 box; after
it, Metal2 and Metal1 boxes from y = 1468.80 um with no Metal3 box, so the
port and its input buffer are no longer joined. After the round's edits the global router lays most nets' guides on a grid
anchored at the origin; a die that starts at y = 0, as the base's does,
keeps them in place, while the reduced die, drawn in the base's coordinates,
starts at 64.26 um. Two more scratch sessions: a full global route (not
incremental) of the database after the round's edits also gave 53,214 nets
zero-anchored guides and DRT-0218 on the same nets, while a full global
route of the database before the round printed no routing report at all
and left its guides on the die-anchored grid, so it may have routed
nothing. Which of the round's edits turns the router to the other grid is not
found. A full route after the edits is therefore no way round it; the
reduced outline's die drawn from y = 0, with every coordinate moved by the
strip and the pin comparison allowing for it, is the next one to try. The reduced outline therefore has no ECO round and no sign-off. (The cause was found later and the round changed instead: section ECO round guides, below.)

Nineteenth attempt: single-size gates buffered in the global-route stage
------------------------------------------------------------------------

Commit c700b3e moves the ECO round's step for single-size gates on long
wires into flow/single_size.tcl and runs it in the global-route stage as
well, after repair_design and before the full route. The global-route stage
alone ran from the eighteenth attempt's clock-tree database, 4 threads
(``sb20r``). The first route and repair_design repeated the eighteenth
attempt's figures (-4.674 ns, 175 buffers); 33 single-size drivers were
buffered, legalization moved cells by 10,461 um in all, and the route after
repair cleared (0 overflow at 48.77%).

.. list-table::
   :header-rows: 1

   * - end of the global-route stage
     - eighteenth
     - nineteenth
   * - setup (slow)
     - -3.282 ns, TNS -51.698 ns
     - -3.111 ns, TNS -61.459 ns
   * - hold (slow, fast)
     - -0.186 ns, -0.255 ns
     - -0.108 ns, -0.206 ns
   * - slew, capacitance (flow's count)
     - 50, 26
     - 42, 24

The gain is 0.17 ns. The worst path is again an ``sg13g2_a221oi_1``
(3.46 ns, ``u_pair.lane_position[70]`` to
``u_matcher.template_accumulator[17]``) that the step did not pick: before
the full route its delay or its wire was under the step's thresholds, and
the route after repair made its wire long. Buffering at global route does
not reach gates whose wires the later route lengthens; that remains the
ECO round's work, or a placement that keeps each such gate beside its load.
The stage was not taken further.

ECO round guides: the cause of DRT-0218
---------------------------------------

The global router's source (OpenROAD's GlobalRouter, read for this) and
three scratch sessions on a copy of the eighteenth attempt's final stage
before the ECO rounds found the cause. ``grt::have_routes`` at the start of
the round reads the stored guides back into the router, and
``global_route -end_incremental`` writes the guides of every net again, not
only of the nets routed again. In the round's session the router reads and
writes them on gcells counted from y = 0, while the global-route stage's
grid, and the database's gcell grid, start at the die's lower edge
(``gcell grid y 64260 71460 ...``, 197 rows of 7.2 um). The reduced die's
lower edge, 64.26 um, is 6.66 um above a multiple of 7.2 um, so every guide
came back 6.66 um low, and the top row's guides no longer reached the pins
along the north edge (``far_data[*]`` among them). A net that the round had
changed moved the same way::

   probe _061343_ before:   964800 921060 972000 928260 ...
   probe after:             Metal1 964800 914400 972000 921600 ...
   sample _007930_ before:  1548000 928260 1555200 935460
   sample after:            1548000 921600 1555200 928800
   test: nets off grid after end_incremental, before putting back: 58585

An earlier session's "incremental route with no edit" had no net to route
again, so the router never wrote guides in it; that is why it showed
nothing. The base's die starts at 0, where both grids agree, so its rounds
never met the error.

Commit ac18f80 keeps the error out in flow/7_eco.tcl: the round keeps
every net's guides before the router reads them, puts them back on every net
that it did not change, moves the changed nets' new guides up by the same
6.66 um onto the grid (the top row again to the die's edge), and then checks
that no unchanged net is left off the grid and that every pin of a changed
net lies in one of its guides. It stops with an error otherwise. A scratch
session of that code on the same database, with ten ``sg13g2_nand2_1``
resized, printed::

   eco: guides kept for 58585 nets, 1 of them off the gcell grid
   test: 30 nets changed
   test: nets off grid after end_incremental, before putting back: 58585
   eco: guides put back on 58561 unchanged nets, moved onto the grid on 24 changed nets; nets still off the gcell grid: 0; changed nets with a pin outside their guides: 0

and its detailed route passed the guide stage with no DRT-0218 (79
violations after the first iteration, the rest not run). Before the move,
the same check found the pins of all 30 changed nets outside their guides,
so it is seen to fail on the shifted guides. The one net off the grid
before the round (``net31352``) was written so by the global-route stage's
own incremental route and routed clean; it keeps its guides.

The same session on the base's final stage before its rounds (commit
b6bdc0f) printed::

   eco: guides kept for 58374 nets, 0 of them off the gcell grid
   test: nets off grid after end_incremental, before putting back: 0
   eco: guides put back on 0 unchanged nets, moved onto the grid on 0 changed nets; nets still off the gcell grid: 0; changed nets with a pin outside their guides: 0

so on the base the round's guides are unchanged by the fix.
