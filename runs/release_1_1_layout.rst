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
same result (399 mismatches before the fix, none after). The other cases
were not run at 48 templates.

Runs
----

Both outlines ran ``make signoff`` from clean checkouts with empty build
folders, 7 threads each, side by side, with ``signoff run --record``.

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
     - two rounds (setup -0.019 ns after the first, +0.044 ns after the
       second at the final stage); ``SIGNOFF PASS codling_bhd-reduced: 29
       passed``; own checks 6 of 6; hand-off views 11 of 11
   * - ``i29b``
     - the base's ECO rounds at 2b44d4b on a copy of ``sb29b``'s folder
     - the same final DEF and netlist as ``sb29b`` (cmp), setup +0.009 ns and hold +0.021 ns at the final stage

The ECO round itself already restored kept guides (run record Reduced
outline), but the antenna step had never placed a diode in the reduced
outline before. It now keeps every net's guides as the round does, puts
back those of untouched nets, and gives a net with a new diode whose
guides left the grid guides over its pins' box.

Figures
-------

Release 1.0's figures are those of ``sb25b`` and ``sb25r`` at ee748ca.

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
   * - ECO rounds
     - not recorded
     - 1 (528 nets routed again)
     - not recorded
     - not run yet
   * - setup, slow corner (sign-off)
     - +0.006 ns
     - +0.009 ns
     - +0.057 ns
     - not run yet
   * - hold, fast / slow corner (sign-off)
     - +0.030 / +0.098 ns
     - +0.021 / +0.076 ns
     - +0.024 / +0.083 ns
     - not run yet
   * - placed cells
     - 58,150
     - 58,348
     - 57,907
     - not run yet
   * - cell area, utilization (floorplan check)
     - 793,524 um2, 54.7%
     - 793,089 um2, 54.6%
     - 788,001 um2, 59.3%
     - not run yet
   * - static IR drop VDD / VSS, power
     - 0.14% / 0.17%, 61.3 mW
     - 0.16% / 0.17%, 61.3 mW
     - 0.17% / 0.17%, 61.1 mW
     - not run yet
   * - worst clock-pin slew (typical), port-register skew (slow)
     - 87.0 ps, 0.179 ns
     - 100.2 ps, 0.126 ns
     - 86.8 ps, 0.099 ns
     - not run yet
   * - DRC time at sign-off
     - 2,401 s
     - 2,186 s
     - 2,054 s
     - not run yet

Hand-off
--------

Base (``sb29b``): ``make handoff check-handoff`` 11 passed, 0 failed, and ``make check-handoff-faults`` caught every planted fault. The reduced outline's views are not built yet.

Not checked
-----------

- The bench was not run at 48 templates except the new case.
- The new case judges nothing before slot 1 of the last alignment, so the
  drops at each marker and the first alignment's trigger words are seen
  only through the counters read at slot 30.
