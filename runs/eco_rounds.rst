ECO rounds on the third routed database
=======================================

The third routed database missed sign-off on setup (-0.113 ns), hold
(-0.094 ns at SRAM data inputs), 1 slew and 6 capacitance limits, the eight
unbuffered scan_out ports and 3 register clock pins over 150 ps of slew
(runs/third_route.rst). The ECO round (flow/7_eco.tcl, 7_eco_finish.tcl)
now fixes them on the routed database, and ``make eco`` runs up to four rounds. The
runs below started from the third database's final views and sign-off's
extraction of them, with 6 threads.

What changed in the round
-------------------------

The four earlier rounds repaired with buffers. A buffer splits a net, and the
split nets lost their SPEF annotation, so the repair timed them with no wire
at all and ended far from what extraction then read. The round now keeps
every net's extracted wire wherever it can:

- Slew and capacitance are repaired by resizing each driver over a limit to
  twice its drive strength or more. The one driver with no stronger size
  (an o21ai_1 into mask SRAM A_DIN[58]) gets a buffer beside it.
- Setup is repaired by sizing alone (repair_timing with buffering, cloning,
  pin swapping and buffer removal turned off).
- The SPEF is read again after the edits that reconnect nets, so that the
  tree nets that lost a register are annotated once more.
- Hold is repaired with delay buffers at a margin of 0.03 ns. Their new nets
  carry no wire in the estimate, which errs on the safe side for hold.
- Registers on an inner tree net far from its buffer get a leaf buffer of
  their own (flow/clock_leaves.tcl).

First run
---------

The first run placed each far-register buffer beside its register, kept the
global-route stage's layer reserve for the incremental route, and used a hold
margin of 0.05 ns. Its repair reached setup +0.053 ns and hold +0.050 ns by
its own estimate, and the route ended with no violation, but the final
stage's extraction read setup -0.289 ns and fast hold -0.209 ns. We compared
the worst setup path on both databases (OpenROAD, slow corner, each with its
own extraction):

.. list-table::
   :header-rows: 1

   * - figure
     - third database
     - after the first run
   * - net30834 (fanout30835/X, 8 loads), wire capacitance
     - 0.330 pF
     - 0.510 pF
   * - fanout30830 delay
     - 0.845 ns
     - 1.317 ns
   * - path slack
     - +0.254 ns
     - -0.289 ns

No cell on that path had changed. The net had lost its wire because a load
was resized, and the incremental global route took it around the full
gcells. The worst hold path ended on a register whose new leaf buffer,
beside the register, took 0.35 ns at the fast corner behind 418 um of tree
wire. The round now keeps less routing reserve (Metal2 0.25, Metal3 0.15,
above 0.05) and places the leaf buffer beside the tree net's driver, where it
drives the long wire alone.

Rounds with far registers over 350 um
-------------------------------------

.. list-table::
   :header-rows: 1

   * - figure (final stage, extracted)
     - before
     - round 1
     - round 2
   * - setup WNS, slow
     - -0.113 ns
     - +0.006 ns
     - +0.052 ns
   * - hold WNS, slow / fast
     - -0.094 / -0.081 ns
     - +0.074 / +0.021 ns
     - +0.114 / +0.030 ns
   * - slew / capacitance violations
     - 1 / 6
     - 0 / 0
     - 0 / 0
   * - register clock arrival spread, slow
     - 0.419 ns
     - 0.539 ns
     - 0.539 ns
   * - changes
     -
     - 8 port buffers, 7 leaf buffers, 6 drivers resized, 1 slew buffer,
       20 cells upsized, 53 hold buffers, 657 nets routed again
     - 4 cells upsized, 4 hold buffers, 22 nets routed again
   * - router / antenna violations
     - 0 / 0
     - 0 / 0
     - 0 / 0

``signoff run`` on round 1's views passed slack, electrical (port buffers
among them), routing, antenna, LVS and IR, and failed only clocks::

    FAIL  clocks       8 of 10 items passed, 282 s
            fail slew/func/typ_1p20V_25C: 156.01 ps (at most 150),
            u_occupancy.pair_address[27]$_DFFE_PN0P_/CLK; 1 of 4111 pins over

That register hangs on a tree net 307 um from its buffer, under the round's
threshold of 350 um. The threshold is now 300 um.

Rounds with far registers over 300 um
-------------------------------------

The rounds ran again from the third database, as ``make eco`` runs them, with
the threshold at 300 um. The second round's antenna step stopped once,
because its diode names repeated those of the first round. It was run again
with numbering that goes on from earlier rounds.

.. list-table::
   :header-rows: 1

   * - figure (final stage, extracted)
     - round 1
     - round 2
   * - setup WNS, slow
     - -0.434 ns
     - +0.046 ns
   * - hold WNS, slow / fast
     - +0.074 / +0.023 ns
     - +0.114 / +0.030 ns
   * - slew / capacitance violations
     - 0 / 0
     - 0 / 0
   * - changes
     - 9 leaf buffers, 671 nets routed again
     - 43 nets routed again

Round 1 lost 0.43 ns on a broadcast net again (fanout29982 1.29 ns,
fanout29981 1.02 ns), which round 2 resized. A full ``signoff run`` with
``--record`` on round 2's views::

    SIGNOFF FAIL codling_bhd-base (not signed off): 28 passed; failed:
    electrical
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout33128/X
    300.2 fF (at most 300)
    setup_slack_ns=0.045699 hold_slack_ns=0.030289 power_mw=66.195

Clocks now pass (worst clock pin 147.15 ps at the typical corner), and so do
slack, DRC (2,111 s), LVS, routing, antenna and IR. The final stage had read
no capacitance violation, because sign-off also counts the antenna diodes on
the net. The round now resizes every driver within a tenth of its Liberty
capacitance limit as well.

A third round with a margin of a tenth resized 18 drivers and routed 44 nets
again, and its final stage read setup -0.031 ns on one endpoint: a resized
lane register's net took a longer route. A fourth round on those views
resized two cells on that path and routed 6 nets again, and read -0.206 ns:
each resize sends its nets through the global router again, and the worst
path moved by more than the repair had gained.

The round was then changed in two ways. A driver counts as near its
capacitance limit within 3% rather than a tenth, and setup and hold are
repaired only where they fail. On round 2's views that round resized three
drivers (fanout30492, fanout33128 and the lane_valid[1] register) and routed
10 nets again.

.. list-table::
   :header-rows: 1

   * - figure (final stage, extracted)
     - round 2
     - round 3, margin of a tenth
     - round 4 after it
     - round 3, margin of 3%, repair only where failing
   * - setup WNS, slow
     - +0.046 ns
     - -0.031 ns
     - -0.206 ns
     - +0.038 ns
   * - hold WNS, slow / fast
     - +0.114 / +0.030 ns
     - +0.114 / +0.030 ns
     - +0.114 / +0.030 ns
     - +0.114 / +0.030 ns
   * - nets routed again
     - 43
     - 44
     - 6
     - 10

The project's own checks on round 2's views: scan shift passes, the
four-state reset check passes, TopMetal2 passes, port-register clocks pass in
both modes at both corners, and the floorplan check fails on utilization
(60.6%).

Sign-off
--------

A full ``signoff run`` with ``--record`` on the views of that last round,
from the project's root (``-D build=`` the round's views, 8 jobs)::

    SIGNOFF PASS codling_bhd-base: 29 passed; not applicable: frozen,
    rebuilt, levels, faults, record
    PASS  electrical   19 of 19 items passed, 169 s
    PASS  slack        39 of 39 items passed, 171 s
    PASS  clocks       10 of 10 items passed, 287 s
    PASS  lvs          11 of 11 items passed, 841 s
    PASS  drc          3 of 3 items passed, 2242 s
    setup_slack_ns=0.037529 hold_slack_ns=0.030289 power_mw=66.195

The worst setup path runs from u_pair.lane_position[94] to
u_matcher.lane_hit[131] (+0.038 ns), the worst hold path into bank 6's
A_DIN[5] at the fast corner (+0.030 ns), and the worst clock pin has 147.5 ps
of slew at the typical corner. Static IR drop is 0.053% on VDD and 0.077% on
VSS. DRC ran without density checks and with the SRAMs as black boxes.

The project's own checks on the same views: scan shift passes through all 8
chains, the four-state reset check passes, port-register clocks pass in both
modes at both corners, TopMetal2 passes, and the floorplan check fails on
utilization (60.6%, 878,480 um2). `make handoff` wrote the hand-off views
from these views.

These views are not what `make` at the head of main rebuilds: the stages
before the rounds come from commits 7d22719 and ce3fc38, rounds 1 and 2 ran
before the 3% margin and the rule that repairs only failing checks, and round
3 after them.

``make eco`` of commit a5250ee
------------------------------

``make eco`` ran on the third database, with its final views and sign-off's
extraction as 6_final_pre_eco, 6 threads and the stages before the rounds
taken as they were (``-o 6_final.gds``). It stopped after two rounds, once
the final stage's extraction was clean.

.. list-table::
   :header-rows: 1

   * - figure (final stage, extracted)
     - round 1
     - round 2
   * - setup WNS, slow
     - -0.101 ns
     - +0.044 ns
   * - hold WNS, slow / fast
     - +0.074 / +0.024 ns
     - +0.074 / +0.024 ns
   * - slew / capacitance violations
     - 0 / 0
     - 0 / 0
   * - changes
     - 9 leaf buffers, 11 drivers resized, 683 nets routed again
     - 8 cells upsized, 16 nets routed again

A full ``signoff run`` on those views (``--out build/signoff/make_eco``, not
recorded)::

    SIGNOFF PASS codling_bhd-base: 30 passed; not applicable: frozen,
    rebuilt, levels, faults
    PASS  drc          3 of 3 items passed
    setup_slack_ns=0.043515 hold_slack_ns=0.024136 power_mw=66.192

So the ECO stage as committed signs off the third database by itself. The
own checks were not run on these views.
