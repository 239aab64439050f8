Release 1.1 ECO
===============

Release 1.1 was first made as an ECO on each outline's release 1.0 final
database by flow/eco_patch.tcl, in build/flow_eco and build/reduced_eco,
with the 1.0 antenna, fill, final and check stages after it. The trial
below ran the ECO on copies of the signed-off 1.0 databases of ``sb25b``
and ``sb25r`` (folders ``eco_b`` and ``eco_r``, 5 threads), and ``make
release-1.1`` then reproduced the base trial exactly through make (same
6_final.def).

The ECO form is not signed off and is not released. Its configuration as
committed was never run in a recorded sign-off, its goal on nets routed
again (120) is missed by the trial's figures (signoff/pending), and its RTL
carries the lost template write that release 1.1 mends. Release 1.1 is now
a new layout of its own sources (run record Release 1.1 layout). The ECO's
make targets and scripts stay in the tree and run at commit 59964a9.

Patch
-----

The two gates read nets that the 1.0 netlist already has. Synthesis gave
the same net names in both outlines, and the script finds them by the
registers they feed, not by name.

.. list-table::
   :header-rows: 1

   * - cell
     - function
     - inputs (gain a load)
     - output
     - place, base (um)
     - place, reduced (um)
   * - ``eco_clean_gate`` (sg13g2_nor2b_1)
     - bit 17 AND NOT held error
     - ``u_decision.held_error`` (A), ``_008643_`` (B_N, the 1.0 D net)
     - ``eco_clean_gated`` to ``u_decision.trig_data[17]`` D
     - 1623.36, 982.80
     - 1436.16, 997.92
   * - ``eco_revision_gate`` (sg13g2_and2_1)
     - NOT (old bit 4 OR register 0)
     - ``_084584_`` (inverted read-value bit 4), ``_084193_`` (inverted
       register-0 decode)
     - ``eco_revision_bit4_n`` to the four bit-4 entries of the reply
       queue
     - 1868.16, 937.44
     - 1865.76, 967.68

No cell was removed or moved. 36 nets changed their pins: the four above
that gained or lost a pin, the two new ones, and 30 tie nets of the spare
cells. Nothing else was edited.

Spare cells
-----------

120 spare gates and 30 tie-low cells in 15 clusters, 1,279.2 um2, marked
dont_touch with their tie nets. The table is written by
scripts/spare_map.py from the ECO's cell list (base).

| group | cluster | cells | x (um) | y (um) | spread (um) |
|---|---|---|---|---|---|
| config | 0 | 10 | 1014 | 846 | 23 |
| config | 1 | 10 | 1317 | 884 | 15 |
| config | 2 | 10 | 1528 | 877 | 15 |
| config | 3 | 10 | 1788 | 897 | 21 |
| decision | 0 | 10 | 1428 | 1075 | 13 |
| decision | 1 | 10 | 1721 | 974 | 21 |
| decision | 2 | 10 | 1784 | 618 | 76 |
| decision | 3 | 10 | 1879 | 821 | 19 |
| matcher | 0 | 10 | 637 | 1145 | 17 |
| matcher | 1 | 10 | 836 | 1132 | 36 |
| matcher | 2 | 10 | 1233 | 1159 | 23 |
| updater | 0 | 10 | 313 | 813 | 15 |
| updater | 1 | 10 | 941 | 824 | 15 |
| updater | 2 | 10 | 1255 | 706 | 23 |
| updater | 3 | 10 | 1696 | 644 | 26 |

The layout picture runs/release_1_1_base_layout.png shows the clusters in
green over the cells (scripts/layout_picture_eco.tcl). The decision unit's
registers include the mask word next to the mask SRAM, so decision cluster
2 stands in the mask's channel.

Route and timing
----------------

The incremental route kept the guides of every unchanged net (in the
reduced outline 58,176 nets had theirs put back, as in the 1.0 rounds).
The detailed route ended with 0 violations after 278 (base) and 288
(reduced) in its first iteration, which came from wires of neighbouring
nets over the sites that the new cells took. Sign-off's frozen check
counted 137 (base) and 133 (reduced) nets routed again. Antenna repair
found no violation, and the final stage's extraction showed no violation,
so no timing round ran.

.. list-table::
   :header-rows: 1

   * - endpoint (slow corner, setup / hold, ns)
     - base 1.0
     - base 1.1
     - reduced 1.0
     - reduced 1.1
   * - ``u_decision.trig_data[17]`` D
     - 0.993 / 0.289
     - 0.788 / 0.271
     - 1.148 / 0.247
     - 1.023 / 0.212
   * - ``u_config.queue_entry[4]`` D
     - 1.457 / 0.246
     - 1.366 / 0.246
     - 2.087 / 0.277
     - 1.616 / 0.277

Sign-off slack of the whole block did not move. The tables are written by
scripts/eco_timing_table.py from the 1.0 and trial sign-off reports:

Base, codling_bhd-base (PASS) against codling_bhd_eco-base:

| corner | check | 1.0 slack (ns) | 1.1 slack (ns) | 1.0 worst path | 1.1 worst path |
|---|---|---|---|---|---|
| fast | hold | +0.030 | +0.030 | u_mask_builder.packed_bits[1]$_DFFE_PN0P_ to u_mask_memory.u_macro | u_mask_builder.packed_bits[1]$_DFFE_PN0P_ to u_mask_memory.u_macro |
| fast | setup | +2.659 | +2.659 | far_valid to u_far.input_data[9]$_DFFE_PN0P_ | far_valid to u_far.input_data[9]$_DFFE_PN0P_ |
| slow | hold | +0.098 | +0.098 | u_occupancy.pair_data[70]$_DFFE_PN0P_ to u_occupancy.g_bank[3].u_bank.u_macro | u_occupancy.pair_data[70]$_DFFE_PN0P_ to u_occupancy.g_bank[3].u_bank.u_macro |
| slow | setup | +0.006 | +0.007 | u_pair.lane_position[78]$_DFF_PN0_ to u_matcher.template_accumulator[14]$_DFF_PN0_ | u_pair.lane_position[78]$_DFF_PN0_ to u_matcher.template_accumulator[14]$_DFF_PN0_ |

Reduced, codling_bhd-reduced (PASS) against codling_bhd_eco-reduced:

| corner | check | 1.0 slack (ns) | 1.1 slack (ns) | 1.0 worst path | 1.1 worst path |
|---|---|---|---|---|---|
| fast | hold | +0.024 | +0.024 | u_occupancy.update_veto[0]$_DFF_PN0_ to u_mask_memory.u_macro | u_occupancy.update_veto[0]$_DFF_PN0_ to u_mask_memory.u_macro |
| fast | setup | +2.566 | +2.566 | far_valid to u_far.input_data[6]$_DFFE_PN0P_ | far_valid to u_far.input_data[6]$_DFFE_PN0P_ |
| slow | hold | +0.083 | +0.083 | u_occupancy.pair_data[128]$_DFFE_PN0P_ to u_occupancy.g_bank[4].u_bank.u_macro | u_occupancy.pair_data[128]$_DFFE_PN0P_ to u_occupancy.g_bank[4].u_bank.u_macro |
| slow | setup | +0.057 | +0.057 | u_pair.lane_angle[5]$_DFF_PN0_ to u_matcher.template_accumulator[20]$_DFF_PN0_ | u_pair.lane_angle[5]$_DFF_PN0_ to u_matcher.template_accumulator[20]$_DFF_PN0_ |

Trial sign-off
--------------

``signoff run signoff/codling_bhd_eco.toml`` on the trial databases passed
28 checks in each outline, equivalence, rtl, gatesim, DRC, LVS, IR and the
frozen items among them (cells added 152, removed 0, resized 0, moved 0).
Three failed, each for a cause in the configuration, which was then
changed:

- frozen: ``except = ["FILLER_*"]`` matched no change. Fill cells are not
  counted, and their names follow their sites, so the entry was removed.
- goals: nets routed again 137 and 133 against a bound of 120. The bound
  was raised to 150 after the trial and is back at 120, with the miss in
  signoff/pending.
- record: runs/signoff.csv had no row for the ECO configurations, which a
  run with ``--record`` writes.

Bench
-----

The patched bench passes 8 of 8 runs on the patched copy, at 3.0 cycles a
crossing, no crossing missed and a latency of 8 cycles, as in 1.0. On the
1.0 RTL it fails every run, on the revision field in register-0 replies,
and the new case also on the clean bit:

::

    case input_error: 22103 cycles, 7331 trigger words, 7 replies
    MISMATCH cycle 80 status reply: expected valid 1 status 1 data b4180011, got valid 1 status 1 data b4180001
    MISMATCH cycle 21557 trigger word: expected valid 1 status 0 data 80000015, got valid 1 status 0 data 80020015
    case input_error: 7331 trigger words seen, 0 replies matched, 15 mismatches
    BENCH FAIL

With only the configuration unit patched (revision field, 1.0 clean rule)
the new case alone fails, with 8 trigger-word mismatches, all on bit 17.
Mutants (30 of 30 and 20 of 20 caught) and coverage (100% of lines, 98.9%
of branches) were run on the patched copy with the same figures as on 1.0.

What failed on the way
----------------------

- The first spare cells were marked dont_touch before ``global_connect``,
  which skips such cells (ODB-0383) and would have left their supply pins
  open. Supplies are now connected first.
- A tie net marked dont_touch took no further pin (ODB-0373). Nets are
  marked after all pins are connected.
- The first list of nets to route again took every net of a cell whose
  connections changed, 53 in all, the output register's clock leaf among
  them. Only nets whose pins changed are now routed again (36).

Not checked: the layout of the spare cells against a later metal-only
change, and a sign-off of the ECO configuration as committed.
