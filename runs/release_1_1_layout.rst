Release 1.1 layout
==================

Release 1.1 is laid out from its own sources by the release 1.0 flow. Its
RTL is release 1.0's with three changes: the clean bit is cleared on an
input error, status register 0 bits 7:4 read revision 1, and an armed
template write commits in any cycle whose phase is not 1.

Lost template write
-------------------

A completed template write waited in ``commit_pending`` and
``commit_armed`` and committed only in phase 2. A marker two cycles after
the one before sets the phase back to 0 before it gets there, so during a
burst of such markers the write never committed, and the next template
packet's last word replaced it. The commit now also fires when the phase
comes back to 0, which only a marker brings, so the write is committed in
the marker's own cycle. Outside such bursts the phase after arming is 1
and then 2, and the commit cycle is unchanged.

The bench case ``template_burst`` writes template 3 with its last word in
phase 2 of slot 18, then ten markers two cycles apart with a template 5
packet in the phase-1 cycles between them, and judges every output from
slot 1 of the last alignment (399 crossings that match both templates).
On the RTL before the fix it fails in every judged crossing:

::

    MISMATCH cycle 93 trigger word: expected valid 1 status 0 data 14410001, got valid 1 status 0 data 10410001

With the fix all nine bench runs pass. With ``TEMPLATES`` set to 48 in a
scratch copy of the RTL and the model, the case gave the same files and the
same result (399 mismatches before the fix, none after). In a second
scratch copy of ad3ab94 with ``TEMPLATES`` set to 48 in rtl/codling_bhd.sv
and model/bhd_model.py, and every case written again by the model,
``signoff run --only bench`` passed all nine runs (``t48``, 12 of 12 items,
26 s).

Runs
----

The runs that sign release 1.1 off are ``sb30b`` and ``sb30r``: ``make
signoff`` and ``make OUTLINE=reduced signoff`` from clean checkouts of
commit ad3ab94 with empty build folders, 7 threads each, side by side, with
``signoff run --record``. The runs before them, at 8335094 and 2b44d4b, are
listed with what they showed.

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - result
   * - ``sb29b``
     - ``make signoff`` at 8335094
     - ``SIGNOFF PASS codling_bhd-base: 29 passed``; own checks 6 of 6;
       2 h 49 min
   * - ``sb29r``
     - ``make OUTLINE=reduced signoff`` at 8335094
     - stopped after 2 h 56 min in the first ECO round's antenna step:
       three diodes went in, the incremental global route wrote every
       net's guides 6.66 um below the reduced die's gcell grid, and the
       detailed router stopped on 40 untouched nets (DRT-0218, Guide is not
       connected to design)
   * - ``t29r``
     - the mended antenna step (2b44d4b) alone, 4 threads, on a copy of
       ``sb29r``'s round database
     - 0 router violations and 0 antenna violations
   * - ``sb29r``, resumed
     - ``make OUTLINE=reduced signoff`` at 2b44d4b in the same folder; make
       redid the ECO rounds from the final stage, whose inputs are unchanged
     - two rounds; ``SIGNOFF PASS codling_bhd-reduced: 29 passed``; own
       checks 6 of 6; not a run from an empty folder
   * - ``i29b``
     - the base's ECO rounds at 2b44d4b on a copy of ``sb29b``'s folder
     - the same final DEF and netlist as ``sb29b`` (cmp)
   * - ``sb30b``
     - ``make signoff`` at ad3ab94, empty build folder
     - ``SIGNOFF PASS codling_bhd-base: 29 passed``; own checks 6 of 6;
       2 h 30 min; the same final DEF and netlist as ``sb29b`` (cmp)
   * - ``sb30r``
     - ``make OUTLINE=reduced signoff`` at ad3ab94, empty build folder,
       beside ``sb30b``
     - ``SIGNOFF PASS codling_bhd-reduced: 29 passed``; own checks 6 of
       6; 3 h 24 min; two ECO rounds, the same final DEF and netlist as
       the resumed ``sb29r`` (cmp)
   * - ``rel31b``, ``rel31r``
     - ``signoff run --release`` of each outline at ad3ab94, in the
       checkouts of ``sb30b`` and ``sb30r`` (their ``--record`` left
       runs/signoff.csv unchanged), 4 threads, on those
       runs' build folders
     - ``SIGNOFF PASS codling_bhd-base: 30 passed`` and ``SIGNOFF PASS
       codling_bhd-reduced: 30 passed`` (the record check included;
       ``not applicable: frozen, rebuilt, levels, faults``); nothing open
       (excerpt runs/signoff_release_1_1.txt)
   * - ``ho30b``, ``ho30r``
     - ``make handoff check-handoff check-handoff-faults`` in each run's
       folder (the reduced outline's pin faults against ``sb30b``'s base
       abstract)
     - ``make check-handoff``: 11 passed, 0 failed in each outline
       (figures in the run record Hand-off figures at ad3ab94, largest
       difference between a model and the block 1.3 ps in the base and
       1.0 ps in the reduced outline); ``make check-handoff-faults``
       caught every planted fault in both, and the raised south pins pass
   * - ``pc30``
     - ``make compare-pins`` on the two signed-off databases and on their
       LEF abstracts, and each database against release 1.0's pin stage
       (``STRIP_UM=0``)
     - passes on all four: between the outlines every west, north,
       notch and east pin is unchanged and the 35 south pins keep their
       order and rise by 64.260 um, on the databases and on the
       abstracts; against release 1.0 no pin moved in either outline
       (excerpt runs/pin_comparison_ad3ab94.txt)

The ECO round itself already restored kept guides (run record Reduced
outline), but the antenna step had never placed a diode in the reduced
outline before. It now keeps every net's guides as the round does, puts
back those of untouched nets, and gives a net with a new diode whose
guides left the grid guides over its pins' box.

Figures
-------

Release 1.0's figures are those of ``sb25b`` and ``sb25r`` at ee748ca,
release 1.1's those of ``sb30b`` and ``sb30r`` at ad3ab94.

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.0
     - base 1.1
     - reduced 1.0
     - reduced 1.1
   * - setup, slow corner, final stage before the ECO rounds
     - -0.105 ns
     - -0.211 ns
     - -0.157 ns
     - -0.295 ns
   * - hold, fast corner, final stage before the ECO rounds
     - not recorded
     - -0.061 ns
     - not recorded
     - -0.079 ns
   * - ECO rounds (nets routed again)
     - not recorded
     - 1 (528)
     - not recorded
     - 2 (239, 16); setup -0.019 ns after the first
   * - setup, slow corner (sign-off)
     - +0.006 ns
     - +0.009 ns
     - +0.057 ns
     - +0.044 ns
   * - hold, fast / slow corner (sign-off)
     - +0.030 / +0.098 ns
     - +0.021 / +0.076 ns
     - +0.024 / +0.083 ns
     - +0.030 / +0.119 ns
   * - latency, throughput (bench)
     - 8 cycles, 3.0 a crossing, 0 missed
     - same
     - same
     - same
   * - placed cells
     - 58,150
     - 58,348
     - 57,907
     - 58,312
   * - cell area, utilization (floorplan check)
     - 793,524 um2, 54.7%
     - 793,089 um2, 54.6%
     - 788,001 um2, 59.3%
     - 791,654 um2, 59.6%
   * - static IR drop VDD / VSS, power
     - 0.14% / 0.17%, 61.3 mW
     - 0.16% / 0.17%, 61.3 mW
     - 0.17% / 0.17%, 61.1 mW
     - 0.15% / 0.13%, 61.0 mW
   * - worst clock-pin slew (typical), port-register skew (slow)
     - 87.0 ps, 0.179 ns
     - 100.2 ps, 0.127 ns
     - 86.8 ps, 0.099 ns
     - 107.3 ps, 0.143 ns
   * - mean register clock arrival, slow / typical / fast
     - 2.364 / 1.493 / 1.015 ns
     - 2.288 / 1.444 / 0.980 ns
     - 2.326 / 1.467 / 0.994 ns
     - 2.306 / 1.458 / 0.989 ns
   * - detailed route, DRC time at sign-off
     - 1 h 18 min, 2,401 s
     - 1 h 20 min, 2,011 s
     - 1 h 28 min, 2,054 s
     - 1 h 19 min, 1,741 s
   * - wall clock of the clean run
     - 2 h 39 min
     - 2 h 30 min
     - 2 h 37 min
     - 3 h 24 min

Layout pictures of the signed-off databases of ``sb30b`` and ``sb30r``
(cells and macros only, scripts/layout_picture.tcl, shrunk with
ImageMagick). They are the same pixels as the pictures of ``sb29b`` and of
the resumed ``sb29r`` (ImageMagick compare, 0 pixels differ). Release 1.0's
pictures are runs/base_layout.png and runs/reduced_layout.png.

.. image:: release_1_1_layout_base.png
   :width: 600

.. image:: release_1_1_layout_reduced.png
   :width: 600

Hand-off
--------

The models' port timing of release 1.1, as ``make check-handoff`` printed
it for both outlines, is in the run record Hand-off figures at ad3ab94.

Not checked
-----------

- At 48 templates only the bench ran; no layout, mutants or coverage.
- The new case judges nothing before slot 1 of the last alignment, so the
  drops at each marker and the first alignment's trigger words are seen
  only through the counters read at slot 30.
