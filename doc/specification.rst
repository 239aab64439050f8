Codling-BHD specification
=========================

Codling-BHD flags beam-halo crossings and high-background bunch slots for the
forward-proton trigger. It takes tracklets from the near and far stations and
out-of-time hit counts, and gives one 32-bit trigger word for every bunch
crossing. It is one flat block, ``codling_bhd``, in IHP SG13G2, clocked at
120.24 MHz (8.32 ns), with eight single-port SRAMs.

Ports, word formats, packets, registers and the outcome of every pair of
requests that can meet are given in the interface description (Codling-BHD
interface). This document gives the behaviour, the arithmetic and the
physical plan.

Clocking and reset
------------------

There is one clock port, ``clk``. The core clock runs at three times the
40.08 MHz crossing rate, so a crossing spans three cycles. In scan shift the
same port carries a 25 MHz shift clock. There are no generated and no
asynchronous clocks.

.. list-table::
   :header-rows: 1

   * - mode
     - SDC clock
     - period
     - held by case analysis
   * - func
     - core_clk
     - 8.32 ns
     - scan_en = 0, test_mode = 0
   * - shift
     - scan_clk
     - 40 ns
     - scan_en = 1, test_mode = 1

``rst_n`` is active low. It clears every flip-flop asynchronously, but not the
SRAMs. Its release is synchronized by two flip-flops (``bhd_reset_sync``),
which ``test_mode`` bypasses so that scan controls the reset from the pin.

- The minimum reset pulse is 4 cycles of ``clk`` (``rst_n`` low over at least
  four rising edges).
- Call the rising edges after ``rst_n`` rises E0, E1, E2 and so on. The logic
  leaves reset after E1. The cycle that ends at E2, the third cycle after
  ``rst_n`` rises, is the first in which the ports accept words. Words in the
  two cycles before it are ignored.
- There is one reset domain, so a reset always acts on the whole block. A
  reset in the middle of a configuration packet cuts the packet. Its remaining
  payload words reach an idle parser and are dropped and counted.

Timebase
--------

The timebase keeps a phase (0, 1, 2) and a bunch slot (0 to 3563). Both start
at zero in the first cycle that accepts words after reset and then count every
cycle: the phase wraps after 2, and the slot advances after phase 2 and wraps
after 3563. A slot's window is its three cycles, phases 0 to 1 to 2.

The orbit marker is ``hit_orbit`` high in a cycle with ``hit_valid`` high and
``hit_config`` low, together with the count word of slot 0. The cycle of a
marker is phase 0 of slot 0 by definition.

.. list-table::
   :header-rows: 1

   * - event
     - state before
     - action
   * - marker
     - unsynchronized (after reset)
     - synchronize: this cycle becomes phase 0 of slot 0, start a learning
       orbit, no error
   * - marker
     - synchronized, counter at phase 0 of slot 0
     - none (expected marker)
   * - marker
     - synchronized, counter elsewhere
     - resynchronize: as above, count a marker error, drop the crossings in
       flight
   * - no marker
     - synchronized, counter at phase 0 of slot 0
     - count a marker error, keep counting

Until the first marker after reset the block is unsynchronized. It then sends
no trigger words, makes no SRAM access and ignores tracklet and count words.
Configuration packets and status replies work in either state.

A synchronization (the first marker or a resynchronization) starts a learning
orbit, which is the 3,564 slots from that marker's slot 0 to slot 3563.
Learning is a tag on each slot's update, not a state of the timebase, so
updates still in the pipeline at the end of the orbit keep their tag.

Crossing pipeline
-----------------

The crossing of slot s is formed from the tracklet words that arrive in the
three cycles of slot s's window. Cycle 0 below is phase 0 of that window.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 0 to 2
     - station words land in the input registers
   * - 3
     - the pair unit forms all 16 pairs into the pair registers
   * - 4
     - matcher pass A, pairs 0 to 5
   * - 5
     - matcher pass B, pairs 6 to 11
   * - 6
     - matcher pass C, pairs 12 to 15 (lanes 4 and 5 idle)
   * - 7
     - the decision unit loads the output register
   * - 8
     - the trigger word is on ``trig_*`` (phase 2 of slot s + 2)

The latency from a crossing's last tracklet word to its trigger word is 8
cycles when that word came in cycle 0, and 6 when it came in cycle 2. Passes
of consecutive crossings follow each other with no gap. There is no spare
cycle, so no stage can be added.

Station inputs
--------------

Each station (``near_``, ``far_``) sends at most two valid 64-bit words in a
window, each holding two tracklets. The first valid word of the window becomes
word 0 and the second word 1. A third or later valid word from the same
station in the same window is dropped, and the crossing's input error bit is
set. Tracklets are numbered 0 to 3 within a station: word 0 bits 31:0, word 0
bits 63:32, word 1 bits 31:0, word 1 bits 63:32. A tracklet whose word did not
arrive, or whose present bit is clear, is absent.

Pairs
-----

Pair p = 4 n + f joins near tracklet n with far tracklet f (n, f = 0 to 3).
It is valid when both tracklets are present. Its position difference is the
far position minus the near position, and its angle difference the far angle
minus the near angle, each computed from the sign-extended 15-bit fields as an
exact 16-bit signed value.

Template matcher
----------------

There are ``TEMPLATES`` templates (24 in this design; the parameter allows 24
to 48). Template t holds four 16-bit signed bounds and an enable bit in
flip-flops behind its own clock gate, which opens only when a template write
commits. A pair matches template t when the pair is valid, the template is
enabled, and both of these hold, bounds included:

- position low bound <= position difference <= position high bound
- angle low bound <= angle difference <= angle high bound

A template whose low bound exceeds its high bound matches nothing. Template
group g (0 to 7) holds the templates t with t mod 8 = g.

Trigger word
------------

The trigger word of slot s is formed from the crossing of slot s:

- halo: some pair matches some template.
- matched-pair count: the number of pairs that match at least one template
  (0 to 16).
- group hit g: some template of group g matches some pair.
- veto bit h: the mask bit of slot s and station half h (see below).
- clean: at least one valid pair, no halo, and no veto bit set. In release
  1.1 the input error bit must also be clear, because a window with a third
  word from a station has lost tracklets and cannot be judged free of halo.
- input error: a third valid word came from either station in the window.

The bit layout is in the interface description. While the run bit is clear,
the veto, halo and clean bits leave as zero, so an unconfigured block never
reports a clean crossing. While the mask is not valid, the veto and clean bits
leave as zero. The other fields are always given.

Dropped crossings
-----------------

The hit-stream inputs pass through a register before any logic other than the
timebase's own counters, so the rest of the block learns of a marker one cycle
after it arrives. The output register and the SRAMs therefore follow the old
alignment in the marker's own cycle. At a synchronizing marker in cycle c,
either the first after reset or a resynchronization:

- every crossing whose window began in one of the six cycles c - 6 to c - 1
  gets no trigger word, and each one is counted in the dropped-crossing
  counter. A first marker drops and counts nothing, since no crossing exists
  before it. A crossing is counted once, however many markers fall within its
  six cycles,
- a crossing whose window began at c - 7 or earlier leaves as usual. The word
  of c - 7 leaves in cycle c + 1, which is phase 1 of the new alignment,
- the output in cycle c + 1 is chosen by the old alignment, as a trigger word
  or a reply slot, and every later output cycle by the new one,
- an SRAM access in cycle c follows the old schedule. Its update is dropped.

The marker's own window is slot 0 of the new alignment and is processed
normally.

Occupancy tracking
------------------

The count word of slot s arrives in phase 0 of slot s and holds four 8-bit
counts, one for each station half h (bits 8h + 7 to 8h). A slot whose phase 0
has no count word is updated with four counts of zero. For every slot and half
the block keeps a 16-bit running average in 8.8 fixed point.

Each slot's update reads the old average, computes the new one and the veto
bit from the old one, and writes the new average back. With count c, old
average a, shift k, gain g and offset o of the half:

- learning update: new average = c x 256, veto bit = 0.
- normal update: new average = a + floor(((c x 256) - a) / 2^k), where the
  difference is a signed 17-bit value and the division is an arithmetic right
  shift by k, which rounds towards minus infinity. The result always lies
  between a and c x 256, so it fits 16 bits.
- normal update: veto bit = 1 when c x 4096 > a x g + o x 4096, all unsigned
  and exact (a x g has 24 bits).

Gain is unsigned 4.4 fixed point (0 to 15.9375), offset an unsigned integer
count, and k an integer from 0 to 15. After reset all three are zero.

The SRAMs are not accessed from the cycle after a synchronizing marker to
the end of its window. Slot 0 of that window is updated as a learning slot
without a read, since its new average needs no old one. Every other slot of
the learning orbit is read and written as usual, with the learning tag. An
update whose read was issued before a synchronizing marker writes no average
and no mask bit after the marker's cycle.

Mask
----

The veto bits of one orbit form the mask that the next orbit's trigger words
use. Mask word w (0 to 222) holds slots 16w to 16w + 15, four bits a slot:
bit 4i + h is half h of slot 16w + i. Word 222 holds slots 3552 to 3563 in its
low 48 bits, and its top 16 bits are zero. A learning orbit writes all-zero
mask words.

The veto bits of slot s in orbit n + 1 are the veto bits that the update of
slot s computed in orbit n. Orbit numbers count from the synchronizing marker
and advance when the slot counter wraps from 3563 to 0.

The mask is valid for the trigger word of slot x of orbit n + 1 when all of
these hold:

- orbit n was not a learning orbit,
- the run bit applied to every slot of orbit n and to slots 0 to x of
  orbit n + 1,
- no synchronizing marker came after slot 0 of orbit n.

Otherwise the veto and clean bits of that trigger word are zero. After reset
and a first marker, the first orbit that can carry veto bits is therefore the
third: the first is learning, the second builds the first valid mask, and the
third uses it, provided the run bit was set in time.

Configuration and status
------------------------

Configuration packets arrive on the hit stream with ``hit_config`` high, in
phases 1 and 2. A packet is a header word (bit 31 set) and a fixed number of
payload words (bit 31 clear) for its opcode. Template, threshold, shift and
control writes apply from slot S + 1, where S is the slot in whose window the
packet's last word arrived:

- a template write applies to the crossing of slot S + 1 and later ones. It is
  committed between the last matcher pass of slot S and the first of slot
  S + 1, so no crossing sees half a template.
- a threshold or shift write applies to the update of slot S + 1 and later
  slots.
- a control write applies to the trigger word of slot S + 1 and later ones.
  "The run bit applies to slot x" means that the run bit in force for slot x's
  trigger word is set.

A read request returns one status reply. Replies leave in request order
through a four-entry reply queue, in phases 0 and 1 of the output stream.
Trigger words use phase 2, so replies and trigger words never meet. The error
counters, their causes and the reply timing are in the interface description.

Floorplan
---------

Utilization is read as standard-cell area over the core area less the SRAM
area. The base outline is a rectangle of width W = 1.3 H with a notch of W/4
by H/3 at the northeast corner, around the trigger output. The core is the
die less a margin of 4.8 um at the west and east edges and 7.56 um at the
south and north edges, so its area is (W - 9.6)(H - 15.12) - (W/4)(H/3).

The outline is derived from the floorplan netlist after scan replacement, at
24 templates and the frozen RTL (run recorded in runs/, Outline).

The planned size is that netlist: 46,901 cells and 638,041 um2 at 24
templates, the template count nearest the requirements' estimate of about
30,000 cells, which the trial synthesis corrected (run recorded in runs/,
Trial synthesis). The limits' size bar of 60,000 cells is twice that
estimate and is not the planned size.

The RTL is frozen. Its content is that of commit c2e29ef, from which the
figures below were derived. A later RTL change needs a reason from a report,
a review or a failing test, and the outline is then derived again.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after scan replacement
     - 46,901 cells, 638,041 um2
   * - SRAM area
     - 7 x 784.48 x 191.34 + 784.48 x 118.78 = 1,143,897 um2
   * - core area at 44%
     - 1,143,897 + 638,041 / 0.44 = 2,593,990 um2
   * - height H, width W = 1.3 H
     - 1,488.00 um, 1,934.40 um
   * - notch (on the die's site and row grid; the rows under it stop 6.24 um short)
     - 483.84 um by 495.18 um
   * - die bounding box
     - 2.878 mm2
   * - core area, utilization
     - 2,595,412 um2, 44.0%

The floorplan check holds the cell area, fill aside, within 1 point of the
starting utilization at the scan netlist and within 4 points below to 16
points above it later (40% to 60% in the base, 44% to 64% in the reduced
outline). The signed-off base grew by 22% from the scan netlist without the
buffers that timing-driven placement kept, 9.7 points at 44%, and the rest of
the band is margin for hold buffers, port buffers and antenna diodes. The band
is not widened to pass a run, because a design beyond it has outgrown the
outline it was derived for.

The reduced outline removes a south strip along the whole width. At 48% the
core must be 1,143,897 + 638,041 / 0.48 = 2,473,149 um2, 122,263 um2 less,
which over the core width of 1,924.8 um is a strip of 63.5 um, rounded up to
17 rows, 64.26 um.

- SRAM array in the south. The eight macros stand rotated as 784 um columns in
  four face-to-face pairs (banks 0 and 1, 2 and 3, 4 and 5, bank 6 and the
  mask), pins facing a vertical channel in each pair. The array spans the
  core, so the channels are about 100 um wide and the bank 6 and mask channel
  about 135 um. Rows stay open in a 25 um strip along each pin edge, for the
  read-data gates and the tie cells beside the SRAM pins, and across the top
  80 um of each channel, its mouth. The middle of each channel below the mouth
  is a keep-out for global placement and carries routing. In the reduced
  outline, once placement has legalized, the keep-out turns soft, so that the
  hold, clock and repair buffers of later stages find sites in their own
  channel beside the full strips instead of hundreds of microns away over the
  SRAMs, and each tie cell is held where placement put it beside its SRAM
  pin.
- Channels keep their own nets. A net between two channels can only cross the
  array on Metal5 over the SRAMs, where no vertical track exists. Each
  channel's read gates and pair OR therefore stand in a module that synthesis
  keeps whole (``bhd_read_gate``). In the reduced outline, whose pin strips
  lose the south strip's rows, placement also puts them, with the banks' gate
  registers, in their own channel's strips, each channel's read word leaves
  through a buffer at the top of its own mouth, and each write-data register
  stands at the height of its data pins in its own channel's strips. The
  base's channels route without these channel data rules, and its final
  stage read -0.946 and -0.833 ns without them against -1.515 and -2.084 ns
  with them, so the base places without them.
- Placement keeps no buffering from the timing-driven passes of the global
  placer. Kept, those passes left 11,679 buffers (101,552 um2) in the
  signed-off base of 879,720 um2, placed while the cells were still spread
  over 0.63 overflow. Electrical repair buffers the placed netlist instead.
- Logic band above the array. The pair unit sits at its west end, between
  the near pins and the far pins. The matcher fills the middle, with lanes in
  rows and templates in columns, so that each template's 65 bound and enable
  bits run down its column on Metal2 and Metal4 and the 198 lane nets run
  east on Metal3 and Metal5. The decision unit and output register sit at the
  notch's inner corner, the updater over the channel mouths.
- Pins. Near pins on the upper west edge, far pins on the north edge west of
  the notch, hit pins on the south edge at the foot of channel 1 (banks 2 and
  3), the channel nearest the middle of the die, trigger pins on both inner
  notch edges near the corner, and clock, reset, scan and test pins on the
  east edge just under the notch. West and east pins
  lie above the SRAM array in both outlines.
- Power. Metal1 rails and vertical TopMetal1 straps, which are the block's
  supply pins, joined by a full via stack at every crossing. Metal5 stays
  free for signals. The rotated SRAMs' Metal4 supply stripes run east to
  west and are joined from the TopMetal1 straps that cross them, with at
  least one strap inside each macro's VDD! band. Nothing is drawn on
  TopMetal2, which belongs to the chip. Static IR drop stays under 3% on each
  rail.
- Routing. Signals use Metal2 to Metal5. Over the SRAMs only Metal5 is free.
  The global router would block Metal5 over the SRAMs as the top layer of its
  range, so its range runs to TopMetal1 with no TopMetal1 capacity, and the
  global-route stage fails on any use of it.

In the reduced outline, west, north, notch and east pins keep their coordinates,
south pins move north with the edge in the same order, and the SRAM array
moves up by the strip's height.

Clock tree and scan
-------------------

The clock enters on the east edge. The tree balances the SRAM clock pins with
the register sinks and keeps every cluster to 8 sinks, the kit's fanout
limit. Every flip-flop but the two reset synchronizer stages is a scan
flip-flop in one of eight chains, stitched by placement, between ``scan_in``
and ``scan_out`` on the east edge. The synchronizer stays out of the chains,
so no chain ends on its first stage, and scan bypasses it anyway. The template
clock gates are opened by ``test_mode``. With one clock there are no lockup
latches. Each chain leaves through an AND gate opened by ``test_mode``, so
``scan_out`` stays low in functional mode, as the RTL ties it.

Timing closure
--------------

Sign-off times the slow corner with the extraction's capacitance scaled by
1.12 and the fast corner by 0.88. The flow estimates wires before extraction
with values fitted to the slow-corner extraction of a routed database
(flow/layer_rc.tcl, ``make layer-rc``): 0.159, 0.249, 0.218 and 0.214 fF/um
on Metal2 to Metal5, 0.44 ohm/um and 20 ohm a via, and 0.229 fF a Steiner
micron at placement. Setup repair keeps 0.15 ns of margin, because global
route runs about a quarter longer than the detailed route, and hold repair
keeps 0.05 ns. The ECO round repairs the routed database against its own
extraction at those scales and routes the block again.

Timing exceptions
-----------------

The 512x64 SRAM's clock-to-output is 6.3 to 6.7 ns at the slow corner, which
leaves under 1 ns of the 8.32 ns cycle after derating and uncertainty. Bank
read data is therefore a two-cycle path (multicycle setup 2, hold 1) from the
bank macros to the updater's capture register. The capture is enabled by the
read-issued bit delayed two cycles, never by the phase. A bank is never
accessed in the cycle after its read, which an assertion in the RTL checks on
every bank in every bench run, so the data are stable for the whole second
cycle. The
256x64 mask SRAM (5.0 to 5.5 ns) is read in one cycle without an exception.

Verification
------------

- A reference model, written from this document, gives the trigger words,
  status replies and counters for a stimulus.
- The self-checking testbench drives the ports and compares every output word
  with the model's prediction. Its workload run covers at least three whole
  orbits and prints ``FIGURE cycles_per_crossing``, ``FIGURE
  crossings_missed`` and ``FIGURE latency_cycles``.
- Assertions in ``bhd_occupancy`` run in every bench run: no bank access in
  the cycle after a read of that bank, and only the read bank's data gate open
  at the capture.
