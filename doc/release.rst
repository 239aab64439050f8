Codling-BHD releases
====================

Release 1.1
-----------

Release 1.1 of Codling-BHD is the commit tagged ``release-1.1``. It is a
new layout of its own sources by the release 1.0 flow. Its design files
are those of commit ad3ab94, from which both outlines were built and
signed off; after ad3ab94 only run records, report excerpts, layout
pictures and documents changed. Against release 1.0 it changes three things that the chip can
see, listed in the integration notes (Release 1.1): the clean bit is
cleared on an input error, status register 0 bits 7:4 read revision 1, and
a template write before or between markers two cycles apart is no longer
lost. The RTL, model, bench and cases hold all three, and the bench case
``template_burst`` fails on the RTL before the last change. The contents
are those listed for release 1.0.

Runs that sign it off
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - result
   * - ``sb30b``
     - ``make signoff`` from a clean checkout of ad3ab94, empty build
       folder, 7 threads, with ``signoff run --record``
     - ``SIGNOFF PASS codling_bhd-base: 29 passed``; own checks 6 of 6;
       2 h 30 min
   * - ``sb30r``
     - ``make OUTLINE=reduced signoff`` from a clean checkout of ad3ab94,
       empty build folder, 7 threads, beside ``sb30b``
     - ``SIGNOFF PASS codling_bhd-reduced: 29 passed``; own checks 6 of
       6; 3 h 24 min
   * - ``rel31b``, ``rel31r``
     - ``signoff run --release`` of each outline at ad3ab94, in the
       checkouts of ``sb30b`` and ``sb30r`` (their ``--record`` left
       runs/signoff.csv unchanged), on those runs' build
       folders
     - ``SIGNOFF PASS codling_bhd-base: 30 passed`` and ``SIGNOFF PASS
       codling_bhd-reduced: 30 passed`` (the record check included;
       ``not applicable: frozen, rebuilt, levels, faults``); nothing open
       (excerpt runs/signoff_release_1_1.txt)
   * - ``ho30b``, ``ho30r``
     - ``make handoff check-handoff check-handoff-faults`` in each run's
       folder
     - ``make check-handoff``: 11 passed, 0 failed in each outline
       (figures in the run record Hand-off figures at ad3ab94, largest
       difference between a model and the block 1.3 ps in the base and
       1.0 ps in the reduced outline); ``make check-handoff-faults``
       caught every planted fault in both, and the raised south pins pass
   * - pin comparison (``pc30``)
     - ``make compare-pins`` on the two signed-off databases and on their
       LEF abstracts, and each database against release 1.0's pins
     - passes on all four: between the outlines every west, north,
       notch and east pin is unchanged and the 35 south pins keep their
       order and rise by 64.260 um, on the databases and on the
       abstracts; against release 1.0 no pin moved in either outline
       (excerpt runs/pin_comparison_ad3ab94.txt)
   * - CI
     - ``bash .ci/run`` from a fresh clone with an empty HOME
     - ``5 passed, 0 failed`` at ad3ab94 in about 22 minutes (``ci31``)

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - reduced
   * - setup, slow corner (functional mode)
     - +0.009 ns
     - +0.044 ns
   * - hold, fast corner
     - +0.021 ns
     - +0.030 ns
   * - static IR drop, VDD and VSS
     - 0.16%, 0.17%
     - 0.15%, 0.13%
   * - power (sign-off's workload)
     - 61.3 mW
     - 61.0 mW
   * - cell area, utilization (floorplan check)
     - 793,089 um2, 54.6%
     - 791,654 um2, 59.6%
   * - placed cells
     - 58,348
     - 58,312
   * - die area
     - 2,878,387 um2 (bounding box, 1,934.40 x 1,488.00 um)
     - 2,754,083 um2 (bounding box, 1,934.40 x 1,423.74 um)

The figures against release 1.0 are in the run record Release 1.1 layout.

Listed misses
~~~~~~~~~~~~~

- Setup margin at sign-off is 9 ps in the base; hold margin 21 ps in the
  base (fast corner).
- DRC at sign-off does not check density, the GDS has no metal fill, and
  the SRAMs are black boxes in DRC and LVS.
- The typical-corner models and SPEF are not signed off. The SRAMs' fast
  view is characterised at -55 C only.
- No chip-level run has read the hand-off views.
- The ECO form of release 1.1 is not signed off (signoff/pending).
- At 48 templates only the bench was run (all nine runs pass, run record
  Release 1.1 layout); no layout was made at 48.
- Design review findings F3, F9, G1, G3 to G5, G7, H2, H3 and H5 are open,
  and F2 and G2 are open in part (Codling-BHD design review).

Release 1.0
-----------

Release 1.0 of Codling-BHD (``codling_bhd``) is the commit tagged
``release-1.0`` in the repository. Its
design files (RTL, bench, model, constraints, flow scripts, own checks and
sign-off configuration) are those of commit ee748ca, from which both
outlines were built and signed off; between ee748ca and the release commit
only runs/signoff.csv (the record written by those runs), the layout
pictures and documents changed.

Contents
~~~~~~~~

- RTL of the block (rtl/), the self-checking testbench (tb/), the reference
  model and its case generator (model/, tests/cases/).
- The constraints of both modes (flow/codling_bhd_func.sdc,
  flow/codling_bhd_shift.sdc), the flow's settings and Tcl stages (flow/),
  the project's own checks (scripts/) and the sign-off configuration with
  the specification's locked limits (signoff/).
- The targets that build both outlines from RTL to GDS and sign them off
  (``make signoff``, ``make OUTLINE=reduced signoff``), and the hand-off
  views (``make handoff``, ``make OUTLINE=reduced handoff``: GDS, LEF
  abstract, Verilog netlist, SPEF at three corners, Liberty models at three
  corners for the functional mode and two for the shift mode, SDC for each
  mode). The views are built into the build folder and are not committed.
- Documents: Codling-BHD specification, Codling-BHD interface, Codling-BHD
  integration notes, Codling-BHD design review, and the run records in
  runs/.

Runs that sign it off
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - result
   * - ``sb25b``
     - ``make signoff`` from a clean checkout of ee748ca, empty build
       folder, 7 threads, with ``signoff run --record``
     - ``SIGNOFF PASS codling_bhd-base``, 29 passed; own checks 6 of 6;
       2 h 39 min
   * - ``sb25r``
     - ``make OUTLINE=reduced signoff`` from a clean checkout of ee748ca,
       empty build folder, 7 threads, beside ``sb25b``
     - ``SIGNOFF PASS codling_bhd-reduced``, 29 passed; own checks 6 of 6;
       2 h 37 min
   * - ``rel25b``, ``rel25r``
     - ``signoff run --release`` of each outline at commit edd71a8 (the
       record of ``sb25b`` and ``sb25r`` committed), on those runs' build
       folders
     - ``SIGNOFF PASS codling_bhd-base: 30 passed`` and ``SIGNOFF PASS
       codling_bhd-reduced: 30 passed`` (the record check included;
       ``not applicable: frozen, rebuilt, levels, faults``); nothing open
   * - ``ho25b``, ``ho25r``
     - ``make check-handoff`` and ``make OUTLINE=reduced check-handoff`` in
       those runs' folders: the views written from each signed-off
       database and read back
     - 11 passed, 0 failed for each outline; largest difference between a
       model and the block 1.2 ps (base) and 0.8 ps (reduced), figures in
       the run record Hand-off figures at ee748ca
   * - pin comparison
     - ``make compare-pins`` on the two signed-off databases and on their
       LEF abstracts
     - passes on both: every west, north, notch and east pin unchanged,
       the 35 south pins in order and raised by 64.260 um (excerpt in
       runs/)
   * - CI
     - ``bash .ci/run`` from a fresh clone with an empty HOME, at ee748ca
       and at 21952f3 (the release notes' first commit)
     - ``5 passed, 0 failed`` at both, in about 23 and 25 minutes

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - reduced
   * - setup, slow corner (functional mode)
     - +0.006 ns
     - +0.057 ns
   * - hold, fast corner
     - +0.030 ns
     - +0.024 ns
   * - static IR drop, VDD and VSS
     - 0.14%, 0.17%
     - 0.17%, 0.17%
   * - power (sign-off's workload)
     - 61.3 mW
     - 61.1 mW
   * - cell area, utilization (floorplan check)
     - 793,524 um2, 54.7%
     - 788,001 um2, 59.3%
   * - placed cells
     - 58,150
     - 57,907
   * - die area
     - 2,878,387 um2 (bounding box, 1,934.40 x 1,488.00 um)
     - 2,754,083 um2 (bounding box, 1,934.40 x 1,423.74 um)

Listed misses
~~~~~~~~~~~~~

- The comment over the core grid's via connection in flow/power_grid.tcl
  says that two cuts add no drop that the IR check can read. Sign-off read
  0.14% and 0.17% against 0.03% and 0.10% with the full stacks. The figure
  is within the 3% limit; the comment is wrong and is left as signed off.
- Setup margin at sign-off is 6 ps in the base; hold margin 24 ps in the
  reduced outline.
- DRC at sign-off does not check density, the GDS has no metal fill, and
  the SRAMs are black boxes in DRC and LVS.
- The typical-corner models and SPEF are not signed off. The SRAMs' fast
  view is characterised at -55 C only.
- No chip-level run has read the hand-off views.
- Design review findings F2 to F5, F9, G1, G3 to G5, G7, H2, H3 and H5 are
  open (Codling-BHD design review).
- ``make OUTLINE=reduced check-handoff-faults`` caught the five planted
  faults in the reduced views (a moved abstract pin, a TopMetal2 shape, a
  removed setup arc, a cut typical model, slow arcs in the fast model), and
  then failed in its pin-comparison part: that part takes the outline's own
  abstract as the base and a copy raised by the strip as the reduced one,
  which holds only for the base outline, so in the reduced outline it
  compares pins raised twice. The target served the base outline only; the
  pin comparison itself passed on both outlines' abstracts and databases.
  The target is mended after the release (commit 7067adb).
