Codling-BHD integration notes
=============================

Codling-BHD (``codling_bhd``) is one flat hard block in IHP SG13G2. It runs
on one clock port at 120.24 MHz (8.32 ns) in functional mode and at 25 MHz
in scan shift, with eight single-port SRAMs inside. These notes are for the
chip team that places it. Behaviour and port timing are in the interface
description (Codling-BHD interface), the floorplan and its derivation in the
specification (Codling-BHD specification, Floorplan).

These notes describe release 1.1. Both outlines are signed off at commit
ad3ab94: ``make signoff`` and ``make OUTLINE=reduced signoff`` from clean
checkouts with empty build folders gave ``SIGNOFF PASS codling_bhd-base``
and ``SIGNOFF PASS codling_bhd-reduced``, 29 checks each, with the
project's own checks passing (run record Release 1.1 layout, runs ``sb30b``
and ``sb30r``). ``make handoff`` and ``make OUTLINE=reduced handoff`` then
wrote the views from those two databases in the runs' own build folders,
and ``make check-handoff`` read them back. The models' port timing at every
corner and mode, as that check printed it, is in the run record Hand-off
figures at ad3ab94, which a script writes from the check's reports; the
tables below give the budgets and point there for the figures. Sign-off
figures in these notes are those of the two runs at ad3ab94, unless a line
names another run.

Views
-----

``make handoff`` writes these into ``$(BUILD)/handoff``:

.. list-table::
   :header-rows: 1

   * - view
     - files
     - notes
   * - layout
     - ``codling_bhd.gds``
     - nothing on TopMetal2, no metal fill
   * - abstract
     - ``codling_bhd.lef``
     - CLASS BLOCK, pins with layer and box, obstructions from Metal1 to TopMetal1 and OVERLAP over the L-shaped outline
   * - netlist
     - ``codling_bhd.v``
     - no fill cells, no supply ports
   * - parasitics
     - ``codling_bhd_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - capacitance unit 1.12, 1 and 0.88 pF, as sign-off scales the extraction
   * - timing models, functional
     - ``codling_bhd_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - one OpenROAD session a corner
   * - timing models, shift
     - ``codling_bhd_shift_slow.lib``, ``_shift_fast.lib``
     - for the chip's scan timing
   * - constraints
     - ``codling_bhd_func.sdc``, ``codling_bhd_shift.sdc``
     - for the block's own netlist, with its register names

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C for the cells). The kit's SRAM fast view is characterized at
-55 C only, so every fast figure here, and the fast models, mix -40 C cells
with -55 C SRAMs. Sign-off times the slow and fast corners. The typical
model and SPEF are not signed off and serve estimates only.

The hand-off includes a shift-mode model because the chip's scan chains pass through
``scan_in`` and ``scan_out``, and in functional mode those ports have no arcs
(``scan_en`` and ``test_mode`` are held at 0, and ``scan_out`` is gated to
0). It is written at the slow and fast corners, where the chip's scan timing
is signed off. At 40 ns the shift clock leaves wide setup margin, and the
hold check at the fast corner is the one that matters.

Outline
-------

The base outline is a rectangle with a notch at the northeast corner. In the
block's own coordinates (um):

.. list-table::
   :header-rows: 1

   * - corner
     - base
     - reduced
   * - southwest
     - (0.00, 0.00)
     - (0.00, 64.26)
   * - southeast
     - (1934.40, 0.00)
     - (1934.40, 64.26)
   * - notch, east
     - (1934.40, 992.82)
     - (1934.40, 992.82)
   * - notch, inner corner
     - (1450.56, 992.82)
     - (1450.56, 992.82)
   * - notch, north
     - (1450.56, 1488.00)
     - (1450.56, 1488.00)
   * - northwest
     - (0.00, 1488.00)
     - (0.00, 1488.00)

The notch is 483.84 um wide and 495.18 um tall. The base outline covers
2,638,799 um2 (as the OVERLAP bands of the abstract give it), within a
2.878 mm2 bounding box. The reduced outline gives up a strip of 64.26 um
(17 rows of 3.78 um) along the whole south edge. It is drawn in the base
coordinates, so the west, north, notch and east edges stay where they are in
the block's frame and only the south edge rises.

OpenROAD's abstract writer counts the LEF SIZE from the origin, not from
the die, which for a reduced abstract would claim the strip. The hand-off
stage therefore writes the reduced abstract with ``ORIGIN 0.000 -64.260``,
``FOREIGN codling_bhd 0.000 -64.260`` and ``SIZE 1934.400 BY 1423.740``, as
its views at ad3ab94 show. Its placement point is then its
own southwest corner, which the chip places 64.26 um north of the base
block's to keep the other edges' pins in place. ``make compare-pins`` passes
on the two outlines' LEF abstracts and on their routed databases: every
west, north, notch and east pin has the same name, layer and box, and the
35 south pins keep their order and rise by exactly 64.26 um. At ad3ab94 it
ran on the two signed-off databases and on their abstracts, and each
database's pins equal those of release 1.0's pin stage in the same outline
(run record Release 1.1 layout; an excerpt of the table is committed with
the run records).

Pins
----

Every signal pin is a 0.24 um wide shape on the die edge, on Metal2 for
horizontal edges and Metal3 for vertical ones, 1 um deep. The full list with
start, pitch and layer is the pin table of the floorplan scripts (Codling-BHD
specification, Floorplan, Pins). By edge:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
   * - west, above the SRAM array
     - near_valid, near_data[63:0]
     - 65
     - Metal3
   * - north, west of the notch
     - far_valid, far_data[63:0]
     - 65
     - Metal2
   * - south, at the central channel
     - hit_valid, hit_config, hit_orbit, hit_data[31:0]
     - 35
     - Metal2
   * - notch floor and notch side
     - trig_valid, trig_status, trig_data[31:0]
     - 34
     - Metal2 (floor), Metal3 (side)
   * - east, under the notch
     - clk, rst_n, scan_en, test_mode, scan_in[7:0], scan_out[7:0]
     - 20
     - Metal3

That makes 219 signal pins, 117 on Metal2 and 102 on Metal3. In the reduced
outline every west, north, notch and east pin keeps its box, and every south
pin moves north by exactly 64.26 um in the same order.
``make compare-pins`` checks that rule on two databases or on two abstracts
(``BASE_VIEW`` and ``REDUCED_VIEW``).

Bits 15 and 47 of ``near_data`` and ``far_data`` are not used by the logic and
have no timing arcs. They are present as pins and may be left unconnected or
tied.

Supply
------

``VDD`` and ``VSS`` are the block's vertical TopMetal1 straps, which are its
supply pins in the abstract and the GDS. Each strap is 4.0 um wide, and the
straps of one net repeat every 34.2 um, with VDD and VSS alternating
17.1 um apart (57 VDD and 56 VSS straps). West of the notch they run the full
height, from y = 0 to 1488.00 um, and under the notch to y = 991.18 um. The
abstract gives them as 156 VDD and 154 VSS pin shapes, counting the short
pieces at the die edges. The chip connects its grid to them from TopMetal2.
Inside, the straps reach the Metal1 rails through via stacks two cuts wide
(0.70 um), and the SRAMs' Metal4 stripes through the straps that cross
them.

At sign-off at ad3ab94 the static IR drop of the base was 0.16% on VDD
(1.91 mV) and 0.17% on VSS (2.05 mV) at 61.3 mW, and that of the reduced
outline 0.15% on VDD (1.79 mV) and 0.13% on VSS (1.60 mV) at 61.0 mW, the
power of the testbench workload at the typical corner, with ideal supplies
on the TopMetal1 pin shapes. The requirement allows 3% a rail for the drops
of all levels together. The block uses at most 5.7% of that (0.17 of 3
points) on either rail, which leaves 2.83% of the supply to the chip. IR
drop was not measured again on the hand-off views.

What the chip owns
------------------

- TopMetal2 belongs to the chip. The GDS has no shape on it, and the
  abstract has no pin or obstruction on it, so the chip may route over the
  whole block on TopMetal2. The chip must keep the kit's TM2.bR rule there:
  5 um between TopMetal2 lines where one of them is wider than 5 um and they
  run side by side for more than 50 um, power straps and rings included.
- Metal fill and density are not done in the block. The GDS has no fill on
  any layer, and sign-off DRC ran without density checks. The chip's fill
  and density run must cover the block's area.
- Metal1 to TopMetal1 are obstructed over the whole outline in the abstract.
  The notch is free on every layer.

Clock
-----

There is one clock port, ``clk``, on the east edge. The block's tree starts
at the pin. The models carry the insertion delay as their clock tree path
arcs, and the check and clock-to-output values count from the edge at the
pin. The chip should balance its tree to the mean insertion.

The clock insertion from the ``clk`` pin to every register and SRAM clock
pin, rising and falling, min to max, and the clock latency at the registers
that capture the input ports (whose spread is the skew between port
registers), are in the run record Hand-off figures at ad3ab94 for each
outline, corner and mode, as ``make check-handoff`` read them with the
extracted parasitics and without OCV derate.

Sign-off at ad3ab94 gives a mean clock arrival at the registers of 2.288 ns
(base) and 2.306 ns (reduced) at the slow corner, 1.444 and 1.458 ns at
typical, and 0.980 and 0.989 ns at fast, and a port skew of 0.127 ns (base)
and 0.143 ns (reduced) at the slow corner. Sign-off takes the port skew as
the largest distance between a port register's clock arrival and the mean
arrival over the whole tree, which is a different measure from the spread
in the hand-off record.

Port timing
-----------

The SDC budgets count from the mean clock arrival at the block's registers
(the written SDC names the register nearest that mean as its reference pin).
The models carry no budgets: write_timing_model sets the SDC's port delays,
port loads, driving cells and OCV derate aside, and the arcs give what the
block needs at its pins, counted from the edge at ``clk``.

.. list-table::
   :header-rows: 1

   * - ports
     - SDC budget
   * - near_valid, near_data
     - 3.7 ns input, minimum 0
   * - far_valid, far_data
     - 4.2 ns input, minimum 0
   * - hit_valid, hit_config, hit_orbit, hit_data
     - 3.3 ns input, minimum 0
   * - trig_valid, trig_status, trig_data
     - 4.2 ns output, minimum 0
   * - scan_in (shift model)
     - 8.0 ns input, minimum 0
   * - scan_out (shift model)
     - 8.0 ns output, minimum 0

The models' setup and hold at the worst pin of each input group, and the
clock-to-output of the trigger word and of ``scan_out`` at 10 fF, are in the
run record Hand-off figures at ad3ab94 for both outlines. The hold values
are large because they include the clock insertion: data from a chip
register clocked at the same insertion as the block's registers meets them
with its own clock-to-output.

The shift budgets of 8.0 ns are a fifth of the shift period.

Notes for the chip's analysis:

- The arcs have no OCV derate. The chip applies its own, as sign-off's 5%
  for the block's own paths.
- Time the models with a propagated clock. With an ideal clock OpenSTA takes
  the clock tree path out of the model's clock-to-output and check values.
- The model has one clock-to-output arc for each output, which serves early
  analysis with the late value. The block's own early clock-to-output
  matches it on the trigger word to 0.1 ps, but is up to 19 ps earlier on
  ``scan_out`` at the slow corner (4 ps at the fast corner).
- The functional models have no arcs on ``scan_en``, ``test_mode`` and
  ``scan_out``, which case analysis holds or gates in that mode. They do
  carry setup and hold checks at ``scan_in``, although no functional path
  starts there, and the chip can set these false in functional mode.
  ``rst_n`` has one setup arc and no hold arc.
- The models list ``VDD`` and ``VSS`` as plain input pins without arcs,
  because write_timing_model writes no supply pins. They are to be left
  unconnected in the chip's timing netlist.

Reset
-----

``rst_n`` is active low. It clears every flip-flop asynchronously but not the
SRAMs, and its release is synchronized by two flip-flops inside. The minimum
pulse is four rising edges of ``clk`` with ``rst_n`` low. The third cycle
after ``rst_n`` rises is the first in which the ports accept words. In
functional mode the block's SDC bounds the reset path to half a period
(4.16 ns) without hold check. In test mode ``test_mode`` bypasses the
synchronizer, and the reset is bounded to 20 ns.

Scan
----

Every flip-flop but the two reset synchronizer stages is a scan flip-flop in
one of eight chains, from ``scan_in[i]`` to ``scan_out[i]`` on the east edge.
The chain list of the signed-off database has 4,109 flip-flops, 514 in each
of chains 0 to 4 and 513 in each of chains 5 to 7. Shift runs
at 25 MHz (40 ns) on ``clk`` with ``scan_en`` = 1 and ``test_mode`` = 1, which
also opens the template clock gates. In functional mode both must be 0, and
``scan_out`` then stays low. There are no lockup latches, because there is
one clock.

SRAMs
-----

The eight SRAMs are the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (seven)
and ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (one). Their BIST ports are tied
inactive (``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN`` and
``A_BIST_REN`` to 0, the BIST address, data and mask to 0), the bit mask
``A_BM`` to all ones, and the delay select ``A_DLY`` to 1. None of these
reach a block pin, so the chip can not run the SRAMs' BIST.

The block's timing rests on the kit's SRAM Liberty views at all three
corners, with ``max_capacitance`` of ``A_DOUT`` corrected from 6.4e-14 to
0.064 pF in run-time copies. The fast view is at -55 C only, as noted
above. The SRAMs are black boxes in sign-off DRC and LVS.

Checks on the views
-------------------

``make check-handoff`` reads the views as the chip would and fails on any
mismatch. It runs these steps and reports each:

- the abstract and each model in OpenROAD, under a stub top level
  (``scripts/handoff_top.v``) that drives ``near_valid`` and ``scan_in[0]``
  from chip registers and captures ``trig_valid`` and ``scan_out[0]`` in
  others. It checks the outline against the outline script, the
  obstructions, every pin's layer and edge against the pin plan, the supply
  pins, the model's pins against the abstract's, and that every connected
  input has both checks and every output a clock-to-output arc.
- the GDS in KLayout: every signal pin shape and label against the
  abstract, the TopMetal1 supply pins against the abstract's straps, the
  boundary against the OVERLAP bands, and no shape of any datatype on
  TopMetal2.
- each model against the block's own netlist and SPEF at its corner, in the
  same conditions (no OCV, no driving cell, 10 fF on outputs): setup and
  hold at every input pin, clock-to-output at every output pin, and the
  clock insertion.

The limit of that comparison is 5 ps, because both sides time the same
paths in the same conditions and only the interpolation of the model's load
table and its five-digit values can separate them. In ``make check-handoff``
on the views at ad3ab94 (11 of 11 steps passed for each outline) the
largest difference was 1.3 ps in the base and 1.0 ps in the reduced
outline, each on the trigger word's clock-to-output; the figures for every
model are in the run record Hand-off figures at ad3ab94. That record is
written by scripts/handoff_figures.py from the check's reports, which stops
on any table line it cannot parse (seen on a copy of the reports with one
line garbled).

The models are written without ``set_load`` and without
``set_driving_cell``. With ``set_load`` kept, write_timing_model counts the
10 fF into the clock-to-output and the model's load table adds it again, so
the trigger word comes out late against the block.

``make check-handoff-faults`` plants faults in copies of the views under
``$(BUILD)/faults/handoff`` and expects each check to fail on its fault: a
pin of the abstract moved by one track, a 10 um square on TopMetal2 in the
GDS, a setup arc removed from the slow model, the typical model cut in half,
the slow model's arcs under the fast model's name, and a west pin moved in
the reduced abstract, compared with the base abstract (``BASE_HANDOFF``,
by default build/flow/handoff). In the base outline the reduced abstract is
the base's own with its south pins raised by the strip, and in the reduced
outline it is the outline's own abstract. The unplanted comparison must
pass in both.

Release 1.1
-----------

Release 1.1 changes three things that the chip can see, and nothing at the
block's edge:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - trigger word bit 17 (clean)
     - valid pair, no halo, no veto, run bit and mask valid
     - the same, and bit 31 (input error) clear
   * - status register 0 bits 7:4
     - 0
     - 1 (revision)
   * - template write before or between markers two cycles apart
     - can be lost when a second template write completes before the
       markers end
     - applies from slot 0 or slot 1 of the last alignment

Software tells the releases apart by bits 7:4 of register 0. Release 1.1 is
a new layout of its own sources by the same flow, floorplan, pin script and
grid as release 1.0, so its outline, pin places and supply straps are those
of release 1.0, while its cells, wires, clock tree, parasitics and timing
models are new. Integration must use the 1.1 views with the 1.1 databases.
Their figures are in the run record Release 1.1 layout.

Not covered
-----------

- No chip-level run has read the views. The stub top level is the nearest
  stand-in in the project.
- IR drop, DRC and LVS figures are sign-off's, not repeated for the
  hand-off.
- The typical-corner models and SPEF are not signed off; sign-off times the
  slow and fast corners.
