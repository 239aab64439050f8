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
     - rebuild, final stage
     - rebuild after two rounds, final stage
     - rebuild after two rounds, sign-off
   * - setup, slow corner
     - -0.113 ns, 11 endpoints
     - +0.038 ns
     - -0.946 ns, TNS -5.134 ns
     - +0.048 ns
     - +0.048 ns
   * - hold, fast and slow
     - -0.081 ns fast, -0.094 ns slow
     - +0.030 ns fast, +0.114 ns slow
     - -0.091 ns fast, -0.166 ns slow
     - +0.008 ns fast, +0.104 ns slow
     - +0.008 ns (fast)
   * - slew and capacitance
     - 1 and 6 (sign-off)
     - 0 and 0
     - 23 and 7
     - 0 and 0
     - electrical passes
   * - fanout
     - not read
     - 0 (sign-off electrical)
     - 10
     - 10 (flow's count)
     - electrical passes
   * - clock-pin slew, typical corner
     - 3 pins over 150 ps (232 ps)
     - 147.5 ps worst
     - not read
     - not read
     - 99.1 ps worst
   * - port buffers, port-register skew
     - scan_out unbuffered; skew 0.125 ns
     - pass; 0.117 ns
     - not read
     - not read
     - pass; 0.087 ns
   * - antennas, router violations
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - antenna and routing pass
   * - DRC, LVS
     - pass (DRC without density)
     - pass (DRC without density)
     - not run
     - not run
     - pass (DRC without density, 2,966 s)
   * - static IR drop, VDD and VSS
     - 0.052% and 0.076%
     - 0.053% and 0.077%
     - not run
     - not run
     - 0.044% and 0.067% at 64.0 mW
   * - cell area, utilization
     - 878,242 um2
     - 879,720 um2, 60.6%
     - 796,625 um2, 54.9%
     - 798,343 um2
     - 799,524 um2, 55.1%

The rebuild ran ``make signoff`` from a clean checkout of commit 16cc646 with
an empty build folder and 7 threads, up to its first ECO round. Its ECO
rounds and sign-off then ran as ``make signoff`` at commit a18d11d, in a copy
of that build folder, because only the round script had changed and every
earlier stage's inputs were equal (make redid the rounds and sign-off only).
A second clean checkout of a18d11d with an empty folder reproduced the first
run's figures stage by stage through the final stage (setup -0.946 ns, TNS
-5.134 ns, 796,625 um2) and was then stopped, so that the rounds and
sign-off ran once.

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
a18d11d). The first round buffered five ``a221oi_1`` gates and resized or
buffered 27 drivers over their slew or capacitance limits, and the final stage read -0.720 ns, 0.30 ns worse than the round's
own estimate (-0.417 ns), because the estimate still timed each buffered
wire on its gate. The second round resized cells only, estimated +0.053 ns,
rerouted 40 nets, and the final stage read +0.048 ns, so the rounds stopped
clean.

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

Sign-off
--------

``make signoff`` at commit a18d11d ran ``signoff run`` with ``--record``
and then the project's own checks::

    SIGNOFF PASS codling_bhd-base: 29 passed; not applicable: frozen,
    rebuilt, levels, faults, record
    setup_slack_ns=0.047624 hold_slack_ns=0.007908 power_mw=64.006

The worst clock pin has 99.1 ps of slew, against 147.5 ps on the third
database. The recorded figures are in runs/signoff.csv. The own checks then passed:
scan shift through all eight chains, the four-state reset simulation,
port-register clocks in both modes at both corners, TopMetal2, and the
floorplan check on the final database at 55.1% (799,524 um2 of cells). The
whole ``make signoff`` took 82 minutes from synthesis to the final stage at
commit 16cc646 and 150 minutes for the rounds, sign-off and own checks at
a18d11d, with 7 threads. DRC
ran without density checks and with the SRAMs as black boxes, and the GDS has
no metal fill.

``signoff run --release`` on the same views, at the same commit, compared the
recorded figures as well::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS codling_bhd-base: 30 passed; not applicable: frozen,
    rebuilt, levels, faults

Rebuild of the current RTL
--------------------------

The base was built again with each channel's read gates kept as a module
(commit b3903d2), by ``make signoff`` from a clean checkout with 7 threads
(``sb9b``); its placement predates the channel rules. Its stages up to the
final one compare with the rebuild of 16cc646 as follows:

.. list-table::
   :header-rows: 1

   * - figure
     - 16cc646
     - b3903d2
   * - clock tree, setup (slow)
     - -0.642 ns
     - -1.012 ns, 525 hold buffers
   * - global route, before and after repair (slow)
     - -2.943 ns, -1.060 ns
     - -1.550 ns, -1.248 ns
   * - final stage, setup and hold
     - -0.946 ns, -0.091 ns (fast)
     - -0.833 ns, -0.087 ns (fast), -0.120 ns (slow)
   * - final stage, slew and capacitance violations
     - 23 and 7
     - 12 and 13
   * - cell area at the final stage
     - 796,625 um2
     - 796,589 um2

The first ECO rounds of this run stopped short. Two SRAM read-data pins
(``u_occupancy.g_bank[1].u_bank.u_macro/A_DOUT[19]`` and bank 5's
``A_DOUT[62]``, 0.07 pF against 0.064 pF) stayed over their limit through
four rounds, because the round's buffer step took the macro as its driver
and buffered its last output pin, at the macro's origin, so make signoff
stopped with ``ECO rounds left violations``. The rounds otherwise closed
setup and hold (+0.027 ns and +0.031 ns after the second). Commit c218c36
buffers the violating pin's own net at the pin, and commit f9be7e6 passes
the output pin from the single-size-gate step as well, where the first fix
had left an instance (``Invalid method`` in the next run). The rounds and
sign-off were started again at f9be7e6 in the same folder, from the final
stage's saved database, and ended ``SIGNOFF PASS codling_bhd-base: 29
passed``, recorded in runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - class
     - first round, final stage
     - second round, final stage
     - sign-off
   * - setup, slow corner
     - -0.660 ns, TNS -3.850 ns
     - +0.003 ns
     - +0.003 ns (``u_pair.lane_position[34]`` to
       ``u_matcher.template_accumulator[19]``)
   * - hold
     - +0.033 ns (slow), +0.031 ns (fast)
     - +0.031 ns (fast)
     - +0.031 ns (``pair_data`` to bank 6's ``A_DIN[29]`` is the worst
       at the slow corner, +0.033 ns)
   * - slew, capacitance
     - 0 and 1 (a fanout buffer, 0.31 pF for 0.30)
     - 0 and 0
     - electrical passes
   * - clock-pin slew (typical), port-register skew
     - not read
     - not read
     - 86.1 ps; 0.095 ns (slow)
   * - antennas, router violations
     - 1 antenna pin, mended in the round
     - 0 and 0
     - antenna and routing pass
   * - DRC, LVS
     - not run
     - not run
     - pass (DRC without density, 3,396 s)
   * - static IR drop, VDD and VSS
     - not run
     - not run
     - 0.037% and 0.092% at 62.7 mW
   * - cell area, utilization
     - 798,116 um2
     - 798,249 um2
     - 799,354 um2, 55.1% (floorplan check)

Scan shift through the 8 chains, the four-state reset, the port-register
clocks in both modes at both corners, TopMetal2 and the floorplan check on
the final database passed after it (6 passed, 0 failed). Each round buffered
the same four single-size gates three times over in its electrical loop,
because a driver's net keeps its extracted wire after its loads move to the
new buffer. That costs delay on those paths and is left as it is.
The setup margin of 3 ps is thin; the estimate of the second round and
the sign-off's extraction agreed to the picosecond.

``signoff run --release`` on the same views, in a folder of its own, ended
``SIGNOFF PASS codling_bhd-base: 30 passed``, with the recorded figures
compared (record 19 of 19) and DRC in 863 s. ``make handoff`` wrote the
hand-off views from them, and ``make check-handoff`` passed 11 of 11, with
the largest difference between the models and the block 1.5 ps, on the
trigger word's output delay.

Base with the channel rules
---------------------------

``make signoff`` of the base from a clean checkout of commit b98fdef, whose
placement has the channel rules, 7 threads (``sb16b``), was started after
the sign-off above and had reached the global-route stage's timing repair
when this record was written:

.. list-table::
   :header-rows: 1

   * - figure
     - b3903d2 (signed off)
     - b98fdef
   * - placed WNS, TNS (slow)
     - -0.620 ns, -4.666 ns
     - -0.181 ns, -4.051 ns
   * - placement's congestion estimate
     - 202 at 51.8%
     - 489 at 50.9%
   * - clock tree, setup and hold (slow)
     - -1.012 ns, +0.053 ns, 525 hold buffers
     - -0.054 ns, +0.115 ns, 764 hold buffers
   * - first global route, estimate before repair (slow)
     - 0 overflow, -1.550 ns
     - 0 overflow, -3.686 ns, 80 slew and 43 capacitance violations
   * - repair_design, route after it
     - 61 buffers, 0 overflow
     - 110 buffers, 0 overflow

The write-data registers at their pins add about 240 hold buffers (design
review, Channel rules, G2).

The run was stopped by the end of a working session during its detailed
route, and ``make signoff`` was started again in the same folder at the same
commit and thread count, where make went on from the detailed route:

.. list-table::
   :header-rows: 1

   * - stage
     - b98fdef
   * - end of the global-route stage (slow; fast hold)
     - setup -1.806 ns, TNS -22.120 ns; hold -0.053 ns
   * - detailed route
     - 0 router and 0 antenna violations
   * - final stage, before the ECO rounds
     - setup -1.515 ns, TNS -12.196 ns; hold -0.052 ns (slow) and
       -0.063 ns (fast); 18 slew and 11 capacitance violations;
       58,020 cells, 796,364 um2
   * - first ECO round
     - 34 drivers resized, 23 single-size gates buffered, repair estimate
       -0.998 ns; 957 nets to route again; stopped

The final stage's worst path is again a single-size gate on a long wire: an
``sg13g2_nand3_1`` takes 3.78 ns on the way from ``u_pair.lane_angle[50]``
to ``u_matcher.template_accumulator[16]`` at the global-route stage. The
first ECO round's detailed route started at 37,346 violations and was still
at 1,480 after eight iterations and about two hours, against 1,175 at its
first iteration in the signed-off base's last round (42 nets). It was
stopped there, because neither the rounds nor sign-off could end within
the session, so this run has no sign-off.

A run of the base at commit b6bdc0f, whose flow has the held tie cells and
the soft keep-outs of the reduced outline's eighteenth attempt, 4 threads
(``sb19b``), was stopped after its global-route stage to give the reduced
outline's runs the cores:

.. list-table::
   :header-rows: 1

   * - figure
     - b6bdc0f
   * - placed WNS, TNS (slow)
     - -0.181 ns, -4.051 ns
   * - clock tree, setup and hold (slow)
     - +0.023 ns, +0.067 ns (fast +0.038 ns), 719 hold buffers
   * - first global route, estimate before repair (slow)
     - 0 overflow at 44.24%, -2.942 ns
   * - repair_design, route after it
     - 110 buffers, 5,434 um moved; 0 overflow at 44.26%
   * - end of the global-route stage (slow; fast hold)
     - setup -2.301 ns, TNS -24.927 ns; hold -0.159 ns (fast)
   * - detailed route (resumed in the same folder at the same commit and
       thread count)
     - 0 router and 0 antenna violations
   * - final stage, before the ECO rounds
     - setup -2.084 ns, TNS -11.150 ns; hold -0.098 ns (slow) and
       -0.134 ns (fast); 15 slew and 9 capacitance violations; 57,976
       cells, 795,714 um2

A full ``signoff run`` of that final stage, in a folder of its own
(``base_pre``, 6 threads, no record written), ended::

   SIGNOFF FAIL codling_bhd-base (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Setup -2.0839 ns (20 endpoints) from ``u_pair.lane_position[12]`` to
``u_matcher.template_accumulator[17]``; hold -0.13404 ns at the fast corner
(21 endpoints) from ``u_occupancy.pair_data[65]`` to bank 3's
``A_DIN[1]``; 15 slew and 9 capacitance pins at the slow corner, among them
bank 0's ``A_DOUT[63]`` at 167.5 fF for its 64 fF limit; one clock pin at
152.33 ps (``u_occupancy.pair_data[64]``); and the record check, because
its setup slack and wire length differ from the signed-off base's recorded
row. DRC (2,315 s, without density), LVS, IR (0.06% on VDD, 0.05% on VSS),
routing, antenna and the rest passed. The same classes fail as in the
reduced outline's final stage, so the two outlines at the head's flow miss
for the same causes: single-size gates on long matcher wires, hold at the
SRAM data inputs behind the write-data registers, and read-data nets that
run far from their pins (design review, Channel rules, G2 and G5).

Its ECO rounds were started after that and are not in this record.

Detours at the head's flow, and the channel rules by outline
------------------------------------------------------------

The base's final stage at b6bdc0f (``sb19b``) was read with an odb script
(instance places, net bounding boxes, stored guides) and
``report_wire_length -detailed_route`` on its saved database before the ECO
rounds. The worst path, ``u_pair.lane_position[12]`` to
``u_matcher.template_accumulator[17]`` at -2.084 ns, loses its time on
four nets whose routed length is far above their bounding box:

.. list-table::
   :header-rows: 1

   * - net (driver)
     - sinks
     - bounding box
     - routed
     - stage delay on the path
   * - ``net34186`` (``rebuffer34187``, ``sg13g2_buf_16``)
     - 4
     - 721.6 um
     - 772.4 um
     - 0.168 ns
   * - ``net30238`` (``fanout30239``, ``sg13g2_buf_1``)
     - 4
     - 491.9 um
     - 1,025.2 um
     - 1.283 ns (256.7 fF, 1.611 ns slew)
   * - ``net30237`` (``fanout30238``, ``sg13g2_buf_1``)
     - 6
     - 417.6 um
     - 1,389.3 um
     - 1.639 ns (280.4 fF, 1.764 ns slew)
   * - ``_023876_`` (``_113451_``, ``sg13g2_o21ai_1``)
     - 1
     - 273.8 um
     - 1,246.5 um
     - 3.067 ns (274.9 fF, 4.083 ns slew)

The tool's lines for the last net::

    [INFO GRT-0240] Net _023876_ detailed route wire length: 1246.52um
        Layer Metal2: 129.16um
        Layer Metal3: 400.89um
        Layer Metal4: 198.66um
        Layer Metal5: 517.80um

Its driver stands at (665.8, 1421.3) um and its only sink at
(592.8, 1220.9) um. The stored guides run west on Metal5 to x = 532.8 um,
step west and north on Metal2 and Metal3 through x = 165 to 260 um up to
y = 1,396 um, reach the die's top row (y = 1,476 to 1,488 um) on Metal4,
and come back east on Metal3 along that row to x = 669.6 um: the router
went round the part of the logic band between the two cells, which the
global-route stage's congestion map shows at 90 to 100% of its capacity.
Both fanout buffers on the path are minimum buffers that placement's repair
sized for their placement-estimated wires. The single-size gate and the two
buffers are the class that the ECO rounds size or buffer, and in the
signed-off base they closed a final stage of -0.833 ns; at -2.084 ns the
first round's sizing estimate reached -1.313 ns.

The congestion maps of the base with and without the channel rules look
alike at global route (both bands at 80 to 100% over most of their area),
and an odb count of cell area by region on the placed databases gives the
logic band 55.5% of its rows without the rules (b3903d2) and 56.1% with them
(b6bdc0f), so the rules do not crowd the band as a whole, and how they reach
its timing is not isolated. The first global route before repair varies
too much between runs to show it (-1.550 and -2.943 ns without the rules,
at b3903d2 and 16cc646; -3.686 and -2.942 ns with them, at b98fdef and
b6bdc0f). The final stage does: -0.833 and -0.946 ns without the rules,
-1.515 and -2.084 ns with them. The base's channels route without the rules,
which were made for the reduced outline's pin strips, so since commit
f438b1b they apply to the reduced outline only and the base places as it
did when it signed off.

The same count on the reduced outline's eighteenth placement gives its logic
band 889,341 um2 of rows, 92,843 um2 less than the base's, because the
SRAM array moves north with the south edge; with the same logic the band
stands at 61.8%:

.. list-table::
   :header-rows: 1

   * - region (rows, cells at placement)
     - base b3903d2
     - base b6bdc0f
     - reduced, eighteenth attempt
   * - logic band
     - 982,184 um2, 55.5%
     - 982,184 um2, 56.1%
     - 889,341 um2, 61.8%
   * - band under the notch
     - 91,195 um2, 57.2%
     - 91,195 um2, 57.2%
     - 60,351 um2, 65.6%
   * - channel mouths
     - 33,091 um2, 65.9%
     - 33,091 um2, 60.6%
     - 33,091 um2, 74.8%
   * - pin strips
     - 134,654 um2, 69.3%
     - 134,654 um2, 62.2%
     - 134,654 um2, 68.8%

Congestion at global route, both outlines
-----------------------------------------

The global-route stage draws its congestion map with flow/backend_images.tcl;
the pictures below are those maps, shrunk with ImageMagick (``convert
-resize 600x600 -colors 64``). Each map shows demand against the capacity
left after that run's layer adjustments, so a run with a smaller reserve has
more capacity under the same colours. The first route's table (usage and
share of that capacity; 0 overflow in all four):

.. list-table::
   :header-rows: 1

   * - run
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - total
   * - base b6bdc0f, reserve 0.45, 0.3, 0.1
     - 115,295, 68.77%
     - 190,914, 59.98%
     - 138,282, 49.89%
     - 182,294, 27.89%
     - 626,785, 44.24%
   * - base 454915b, reserve 0.25, 0.15, 0.05
     - 148,252, 62.86%
     - 207,978, 52.74%
     - 116,089, 39.48%
     - 140,941, 20.29%
     - 613,260, 37.88%
   * - reduced 7c585a0 (eighteenth attempt), reserve 0.45, 0.3, 0.1
     - 111,845, 72.82%
     - 187,246, 64.11%
     - 143,467, 56.58%
     - 203,408, 32.82%
     - 645,966, 48.97%
   * - reduced 454915b, reserve 0.25, 0.15, 0.05
     - 141,553, 65.54%
     - 200,901, 55.55%
     - 114,336, 42.51%
     - 140,090, 21.28%
     - 596,880, 39.66%

.. figure:: congestion_base_b6bdc0f.png

   Base at b6bdc0f: the logic band at 80 to 100% of its adjusted capacity
   over most of its area, the channels' mouths and strips lighter.

.. figure:: congestion_base_454915b.png

   Base at 454915b (channel data rules off, smaller reserve).

.. figure:: congestion_reduced_7c585a0.png

   Reduced outline, eighteenth attempt: the band 64.26 um lower than the
   base's and fuller.

.. figure:: congestion_reduced_454915b.png

   Reduced outline at 454915b (smaller reserve).

In both outlines the smaller reserve moves wire from Metal4 and Metal5 to
Metal2 and Metal3 and cuts the total by 2 to 8%: the nets no longer go round
the band. The estimate before repair moved from -2.942 to -1.156 ns in the
base and from -4.674 to -1.060 ns in the reduced outline, and the stage
ended at -0.059 ns and -0.559 ns (``sb22b``, ``sb22r``). The base's two runs also differ in the channel data rules, which 454915b leaves off in the base, so its gain is not the reserve's alone; the base's run at f438b1b (rules off, larger reserve, ``sb21b``) read -1.550 ns before repair and -1.233 ns at the stage's end.

Base at f438b1b: one clean run, one pin over
--------------------------------------------

``make signoff`` of the base from a clean checkout of commit f438b1b (the
channel data rules off in the base, the global-route stage's larger reserve),
empty build folder, 7 threads (``sb21b``; its ECO rounds and sign-off ran at
nice 10 beside the runs below). Its placement repeated the signed-off base's
(placed WNS -0.620 ns, 525 hold buffers at the tree); the global-route stage
then also buffered 19 single-size gates and ended at -1.233 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - end of the global-route stage (slow)
     - -1.233 ns, TNS -7.647 ns; hold +0.010 ns
   * - detailed route
     - 34,585 violations at the first iteration, 0 at the end
   * - final stage, before the ECO rounds
     - -1.441 ns, TNS -6.795 ns; hold -0.107 ns (slow), -0.104 ns (fast);
       20 slew and 13 capacitance violations; 796,168 um2
   * - first round
     - repair estimate -1.207 ns, 649 nets routed again, 0 router
       violations; final stage -0.472 ns, hold +0.031 ns, 0 slew and 0
       capacitance violations by the flow's count
   * - second round
     - sizing only, estimate +0.059 ns, 4 nets routed again; final stage
       +0.040 ns, hold +0.031 ns, 0 and 0; the rounds stopped
   * - sign-off
     - ``SIGNOFF FAIL codling_bhd-base (not signed off): 28 passed; failed:
       electrical``

The one failure::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_mask_memory.u_macro/A_DOUT[33] 64.27 fF (at most 64)

Setup +0.0399 ns, hold +0.0306 ns, 62.5 mW, static IR drop 0.05% on VDD and
0.09% on VSS, 798,271 um2 at 55.0% (floorplan check), DRC (1,963 s), LVS,
clocks, routing and the rest passed, and so did scan shift, the four-state
reset, port-register clocks, TopMetal2 and the floorplan check. The flow's
own extraction read the same pin at 64.27 fF, but OpenSTA's violator list
leaves out a slack this close to zero, so the final stage counted 0
capacitance violations and the rounds stopped one round early. Commit
11dadf5 counts such a pin in the stage reports and in the round's violator
list (on this run's final stage the count becomes 1); it came after the
runs below had started, which therefore do not have it.

Base signed off from one clean run at 454915b
---------------------------------------------

``make signoff`` of the base from a clean checkout of commit 454915b (channel
data rules off in the base, the global-route stage's smaller reserve, the
ECO round's guide fix), empty build folder, 7 threads (``sb22b``), beside
the reduced outline's run and the base's run at f438b1b:

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement, clock tree (slow)
     - as at f438b1b (placed -0.620 ns; tree -1.012 ns, 525 hold buffers)
   * - first global route, estimate before repair (slow)
     - 0 overflow at 37.88%, -1.156 ns
   * - end of the global-route stage
     - -0.059 ns, TNS -0.134 ns; hold +0.101 ns (slow); 9 single-size gates
       buffered
   * - detailed route
     - 51,405 violations at the first iteration, 0 after 16; two antenna
       rounds; 0 router and 0 antenna violations
   * - final stage, before the ECO rounds
     - -0.166 ns, TNS -0.444 ns; hold -0.086 ns (slow), -0.077 ns (fast);
       3 slew and 1 capacitance violations; 793,644 um2
   * - first round
     - estimate +0.051 ns, 485 nets routed again; final stage -0.223 ns,
       hold +0.065 ns (slow) and +0.009 ns (fast), 0 slew and 0 capacitance
   * - second round
     - sizing only, estimate +0.020 ns, 6 nets routed again; final stage
       +0.018 ns; the rounds stopped
   * - sign-off (``signoff run --record``)
     - ``SIGNOFF PASS codling_bhd-base: 29 passed; not applicable: frozen,
       rebuilt, levels, faults, record``
   * - own checks
     - scan shift through the 8 chains, four-state reset, port-register
       clocks in both modes and corners, TopMetal2, floorplan on the final
       database: 6 passed, 0 failed

Sign-off's figures (runs/signoff.csv, written by ``signoff run --record``)::

   setup_slack_ns=0.01832 hold_slack_ns=0.00922 power_mw=61.837 cell_area_um2=7.9553e+05 wire_length_um=4.6129e+06

Static IR drop 0.03% on VDD and 0.10% on VSS; DRC 1,938 s (without density,
SRAMs as black boxes); LVS 522 s; utilization 54.8% (795,529 um2) by the
floorplan check. The whole run took 3 h 15 min of wall-clock time (synthesis
to the global-route stage 18 min, detailed route 107 min beside two other
8-thread routes, ECO rounds 25 min, sign-off 32 min, own checks 12 min).

The first round moved the worst path by 0.27 ns against its estimate
(+0.051 to -0.223 ns), the second by 2 ps. The first round's repair counts
each resized cell's old extracted wire, and its 485 rerouted nets then took
other routes. Hold at the fast corner is the thinnest figure, +0.009 ns at
an SRAM data input; the round repairs hold to 0.03 ns in its own estimate.
Commit 11dadf5 (stage reports and the round count limit pins under
OpenSTA's tolerance) came after this run and is not in it.

``signoff run --release`` on the same database and views, in a folder of its
own in the same run folder, at the same commit, compared the recorded
figures as well::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS codling_bhd-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

(DRC 772 s, LVS 780 s.) ``make handoff`` and ``make check-handoff`` in that
folder wrote the hand-off views from the signed-off database and passed 11
of 11, with the largest difference between the models and the block 1.8 ps
(``output_max`` at ``trig_data[3]``). ``make compare-pins`` between that
database and the reduced outline's global-route stage at the same commit
passed; an excerpt of its table is committed with the run records.

Base signed off again from one clean run at 243790f
---------------------------------------------------

Commit 243790f changes the ECO round only: chains of four or more
``rebuffer*`` cells on failing paths are removed before the repair, and a
check after each round counts limit pins that OpenSTA's violator list
leaves out (flow/7_eco_check.tcl, flow/limit_pins.tcl). That check reads 1
on the base's final database at f438b1b (the mask memory's ``A_DOUT[33]``,
max capacitance at the slow corner, the pin that failed sign-off there) and
0 on the signed-off database at 454915b. The stage report went back to its
content at 454915b, so the stages before the rounds have the same inputs at
both commits.

``make signoff`` of the base from a clean checkout of 243790f, empty build
folder, 7 threads (``sb23b``), beside the reduced outline's round and its
clean run:

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - global-route stage
     - -1.156 ns before repair, -0.059 ns at its end, as at 454915b; the
       global-route database is byte for byte the one of 454915b
   * - detailed route
     - 51,405 violations at the first iteration and the same counts
       iteration by iteration as at 454915b
   * - final stage, before the ECO rounds
     - -0.166 ns, TNS -0.444 ns; hold -0.086 ns (slow); 3 slew and 1
       capacitance violations; 58,128 cells, 793,644 um2
   * - first round
     - no rebuffer chain on a failing path; estimate +0.051 ns; final stage
       -0.223 ns, hold +0.009 ns (fast); limit check 0
   * - second round
     - final stage +0.018 ns; limit check 0; the rounds stopped
   * - sign-off (``signoff run --record``)
     - ``SIGNOFF PASS codling_bhd-base: 29 passed; not applicable: frozen,
       rebuilt, levels, faults, record``
   * - own checks
     - scan shift through the 8 chains, four-state reset, port-register
       clocks in both modes and corners, TopMetal2, floorplan on the final
       database: 6 passed, 0 failed

Sign-off's figures are those of 454915b to the last digit, so
runs/signoff.csv did not change::

   setup_slack_ns=0.01832 hold_slack_ns=0.00922 power_mw=61.837 cell_area_um2=7.9553e+05 wire_length_um=4.6129e+06

Static IR drop 0.03% on VDD and 0.10% on VSS; DRC 3,276 s (without
density, SRAMs as black boxes); LVS 1,026 s; utilization 54.8%
(795,529 um2) by the floorplan check. The run took 4 h 13 min of
wall-clock time (synthesis to the global-route stage 20 min, detailed
route 2 h 14 min beside two other 8-thread routes, fill and final stage
7 min, ECO rounds 34 min, sign-off 55 min, own checks 4 min).

``make handoff`` and ``make check-handoff`` in the same folder wrote the
hand-off views from the signed-off database and passed 11 of 11, with the
largest difference between the models and the block 1.8 ps (``output_max``
at ``trig_data[3]``, functional mode, typical corner). ``make
compare-pins`` between that database and the reduced outline's global-route
stage of the clean run at 243790f passed; an excerpt of its table is
committed with the run records.

Base signed off at 7169d95
--------------------------

Commit 7169d95 changes the global-route reserve of the reduced outline
only (run record Reduced outline, Twenty-second attempt); the base's
figures are the same as before. ``make signoff`` from a clean checkout of
7169d95 with an empty build folder and 7 threads (``sb24b``, beside the
reduced outline's clean run, a CI run and a trial) ended in 4 h 38 min
(08:04 to 12:42) with ``SIGNOFF PASS codling_bhd-base: 29 passed`` and the
own checks 6 of 6 (scan shift through 8 chains, four-state reset,
port-register clocks, TopMetal2, floorplan on the final database). Its
detailed route gave the same violation counts in every iteration as the
run at 243790f (51,405 at the first, 0 at the end), and sign-off the same
figures: setup +0.018 ns, hold +0.009 ns, 795,529 um2, static IR drop
within the limit at 61.8 mW, DRC (2,794 s) and LVS pass. The recorded
figures equal those in runs/signoff.csv.

Both outlines signed off at ee748ca
-----------------------------------

Commit 9831bbf narrows the core grid's Metal1 to TopMetal1 via stacks to two
columns of cuts in both outlines (run record Reduced outline, Twenty-third
attempt), and ee748ca empties signoff/pending. ``make signoff`` and ``make
OUTLINE=reduced signoff`` ran from clean checkouts of ee748ca with empty
build folders, 7 threads each, side by side (``sb25b``, ``sb25r``). Both
ended with ``SIGNOFF PASS`` in 29 checks (``not applicable: frozen,
rebuilt, levels, faults, record``) and the own checks 6 of 6: scan shift
through the 8 chains, four-state reset, port-register clocks in both modes
and corners, TopMetal2, and the floorplan check on the final database.
The figures are sign-off's (report.json of each run, and runs/signoff.csv
for the recorded ones).

.. list-table::
   :header-rows: 1

   * - class
     - base, final stage
     - base, sign-off
     - reduced, final stage
     - reduced, sign-off
   * - setup, slow corner
     - -0.105 ns, TNS -0.191 ns
     - +0.006 ns (func); typical +1.909 ns
     - -0.157 ns, TNS -0.639 ns
     - +0.057 ns (func); typical +1.785 ns
   * - hold, fast and slow
     - -0.089 ns fast, -0.049 ns slow
     - +0.030 ns fast, +0.098 ns slow
     - -0.066 ns fast, -0.074 ns slow
     - +0.024 ns fast, +0.083 ns slow
   * - slew and capacitance
     - 2 and 1
     - electrical passes (19 items)
     - 4 and 1
     - electrical passes (19 items)
   * - clock-pin slew, clock skew at the registers
     - not read
     - 87.0 ps worst; 0.450 ns
     - not read
     - 86.8 ps worst; 0.335 ns
   * - port-register skew (sign-off's figure)
     - not read
     - 0.179 ns
     - not read
     - 0.099 ns
   * - antennas, router violations
     - 0 and 0
     - antenna and routing pass
     - 0 and 0
     - antenna and routing pass
   * - DRC, LVS
     - not run
     - pass (DRC 2,401 s, without density; LVS 700 s)
     - not run
     - pass (DRC 2,054 s, without density; LVS 698 s)
   * - static IR drop
     - not run
     - VDD 0.14%, VSS 0.17% (2.04 mV) at 61.3 mW
     - not run
     - VDD 0.17%, VSS 0.17% (2.07 mV) at 61.1 mW
   * - cells, cell area, utilization
     - 57,880 cells without fill and diodes, 791,452 um2
     - 58,150 placed cells, 793,524 um2, 54.7% (floorplan check)
     - not read
     - 57,907 placed cells, 788,001 um2, 59.3% (floorplan check)
   * - wire length
     - not read
     - 4,538,759 um
     - not read
     - 4,323,884 um

The base took two ECO rounds: the first (533 nets routed again) met setup
and left one fast hold endpoint at -0.005 ns, which the second repaired
with one buffer (3 nets routed again). The reduced outline took one round
(812 nets, 17 cells resized, 6 hold buffers). Neither round found a
``rebuffer`` chain, and neither round's route left a violation.

Causes and fixes at ee748ca, by class: setup and the slow routes had one
cause in common, the core grid's 4.0 um via stacks, which took about 23%
of the Metal2 and Metal4 tracks; with stacks of two cuts the global-route
estimate before repair improved by 0.96 ns (base) and 0.52 ns (reduced), the
repair built no ``rebuffer`` chain, and the routes took half (base) and a
quarter (reduced) of their time at 7169d95. Hold at the SRAM data inputs and
the few slew and capacitance pins left at the final stage were repaired by
the scripted ECO rounds against the final stage's extraction. Static IR drop
rose from 0.03% and 0.10% to 0.14% and 0.17% with the narrower stacks, still
under a tenth of the 3% a rail.

Wall clock: 2 h 39 min for the base (15:59 to 18:38) and 2 h 37 min for
the reduced outline (15:59 to 18:36), beside each other and a CI run.
