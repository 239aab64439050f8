Codling-BHD design review
=========================

The plan was reviewed before design work against the requirements alone.
Each finding below comes with a concrete failing case. A second reading of
the plan against the requirements added R11 and R12. Every finding was fixed
in the plan and the specification, and nothing was waived.

The last column names the testbench run (``+case=NAME``), assertion or flow
run that covers the finding. The runs are in the testbench, the assertions in
``bhd_occupancy``, and the flow runs in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - After reset or a resynchronization, every mask word fetched in the
       learning orbit was written before the marker, so all 3,564 trigger
       words of that orbit carried undefined veto and clean bits. A clean
       reset also counted its own first marker as an error.
     - The first marker after reset synchronizes without an error. A
       mask-valid rule forces the veto and clean bits to zero until a mask
       built after learning is in use.
     - runs marker, mask
   * - R2
     - medium
     - Slots 3562 and 3563 of the learning orbit are written back in the next
       orbit's first windows, and word 222 in slot 1 of the next orbit. With
       learning tied to the timebase orbit they got a normal update from
       never-written averages. Write-backs in slots 0 and 1 of the learning
       orbit carried reads from before the marker.
     - Learning is a tag carried by each slot's read to its write-back and
       into the mask packing. An update whose read came before the marker
       writes nothing.
     - run mask
   * - R3
     - medium
     - Slot 512 is read from bank 1 and captured two cycles later, in the
       cycle that writes slot 511 to bank 0. A data gate driven by that
       cycle's select passed bank 0. The same held at every bank edge. The
       write-back address s - 2 from the slot counter gave 4094 and 4095 at
       the orbit wrap.
     - Each read carries its one-hot bank and address. Each wrapper gates its
       read data with its own read select, registered at the read. The
       write-back uses the carried bank and address.
     - run mask, both read assertions
   * - R4
     - medium
     - With one mask register, fetching word w a window early replaced it
       before slot 16w - 1 was decided, so that slot got slot 16w + 15's
       bits.
     - Word w is fetched in phase 1 of slot 16w + 1 and serves slots 16w to
       16w + 15. The builder writes word w in phase 0 of slot 16w + 17.
     - runs mask, workload
   * - R5
     - high
     - A reset during a template packet left its payload words to an idle
       parser, which took the first as a header and could overwrite a
       template.
     - Bit 31 marks headers only. A payload word at an idle parser is dropped
       and counted. Ports accept words from the third cycle after ``rst_n``
       rises.
     - run reset
   * - R6
     - high
     - A marker one cycle late made a one-cycle window, so a crossing left
       9 cycles after its last word and pairs of the next crossing were never
       matched. A marker one cycle early loaded the capture register one cycle
       after a read.
     - A marker outside phase 0 of the expected slot drops the crossings in
       flight (counted, no trigger word) and makes no SRAM access in its
       window. The capture is enabled by the read-issued bit delayed two
       cycles.
     - run marker, both read assertions
   * - R7
     - medium
     - Reset clears every template and threshold, so a halo crossing in a
       quiet slot left with the clean bit set and a single hit vetoed a slot,
       with nothing in the trigger word to show it.
     - A run bit, cleared by reset and set by the host, gates trigger bits 12
       to 17.
     - run config
   * - R8
     - high
     - With templates in rows, each cut between lanes crosses 2,080 bound
       nets on Metal3 and Metal5, 73% of the band's horizontal tracks (over
       100% at 48 templates).
     - Lanes in rows and templates in columns, so bounds run down the columns
       on Metal2 and Metal4.
     - global-route congestion of the placed design (runs/)
   * - R9
     - high
     - The bank 6 and mask channel of 60 um needed 112% of its tracks, and
       gating read data at the updater loaded the SRAM outputs above their
       64 fF limit.
     - A 95 um channel there. Read data is gated beside the SRAM pins and
       the two banks of a pair are ORed in their channel.
     - global-route congestion of the placed design (runs/)
   * - R10
     - medium
     - The rotated SRAMs' Metal4 supply stripes run parallel to the Metal5
       straps, which therefore cannot join them.
     - Vertical TopMetal1 straps cross the stripes and join them through
       Via4, a Metal5 pad and TopVia1, with one strap in each macro's VDD!
       band.
     - power grid check and IR drop of sign-off
   * - R11
     - medium
     - After an unexpected marker, the marker's window makes no SRAM access,
       so slot 0's learning write was lost. Address 0 kept the average of
       another bunch, and its threshold stayed wrong for hundreds of orbits.
     - Slot 0 of a synchronizing marker's window is learned without a read:
       its bank, address, count and learning tag pass down the pipeline and
       it is written back as usual.
     - runs workload and mask (both fail when slot 0 is left out of
       the learning writes)
   * - R12
     - medium
     - Veto and clean bits were issued from masks that held no valid result:
       for two orbits after a resynchronization (the learning orbit's zero
       words), and for an orbit built with zero thresholds before the host set
       the run bit, when nearly every occupied slot was vetoed.
     - The mask is valid only when it was built from a whole non-learning
       orbit with the run bit applied to every slot of it, and with no
       synchronizing marker since. Otherwise veto and clean are zero.
     - run mask (fails when the rule ignores the run bit)

Floorplan rework
----------------

The changed floorplan section of the specification was read against the
requirements by a reviewer who had no part in it, with the placements of the
rework in both outlines and the signed-off base of the earlier floorplan at
hand. Measurements were made on those databases with odb scripts. The fix
column says what was done; where it says "open", the finding stands in the
README's open items.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - high
     - Flat synthesis merges each bank's read gate, the pair OR and the
       capture enable into ``a221oi`` cells. Of 321 cells that take bank read
       data or a ``gate_open``, 112 combine banks in different channels
       (``_169208_`` takes banks 1 and 2, channels 0 and 1). No such cell can
       stand at one channel's mouth, so the specification's count of 128
       read-data nets a channel did not hold.
     - The soft pin strips and the count were withdrawn. Each channel's
       gates and its pair OR now stand in ``bhd_read_gate``, which synthesis
       keeps as a hierarchy of its own (``keep_hierarchy``). The constraints
       name only the SRAMs and the capture registers, which keep their
       names, and sign-off's size and equiv checks passed on the
       hierarchical netlist. Fixed.
     - placements exp B of both outlines; ninth attempt (runs/, Reduced
       outline)
   * - F2
     - high
     - The soft strips were not left empty. 153 of 384 read-gate cells in the
       base and 266 in the reduced outline stood below the mouths, and global
       placement diverged in both runs and went back to its snapshot at 0.25
       overflow (GPL-0999). The floorplan check did not notice.
     - Soft strips withdrawn. A floorplan rule that only tie cells and
       buffers on SRAM nets stand below a mouth is open.
     - placements exp B
   * - F3
     - high
     - ``gate_open`` to ``read_capture`` and ``stage_read[1]`` to
       ``read_capture`` are single-cycle paths across the array: -0.62 ns
       (base) and -1.64 ns (reduced) at placement with ideal clocks, 2,200 to
       3,070 um of path, five minimum fanout buffers taking 3.5 ns. Every
       capture bit is at least 748 um from one end mouth.
     - Open. The proposed two-cycle exception from ``gate_open`` needs an
       assertion that reads are at least three cycles apart, which the
       schedule assertions do not state as such.
     - placements exp B
   * - F4
     - high
     - The channel count ignored the power grid. Each bank channel has six
       TopMetal1 straps with a via stack at every rail, which block 23.3 um
       of Metal2 and Metal4, so a bank channel has about 233 tracks, not 303,
       and the mask channel about 315, not 409. With ungated read data a
       bank channel carries 206 nets, and channel 1 another 35 hit pins, 241
       in all.
     - The channels keep their widths and the read gates stay in the pin
       strips, where a bank channel carried at most 193 nets in the routed
       base. The specification no longer claims the track figures.
     - crossing count on the routed base
   * - F5
     - medium
     - The soft strips raised the open rows' utilization from 57.0% to 65.1%
       in the reduced outline and its target density from 0.67 to 0.75, and
       its placed WNS fell from -0.258 to -1.643 ns.
     - Soft strips withdrawn.
     - placements exp A and B of the reduced outline
   * - F6
     - low
     - The specification gave only the upper bound of the floorplan check's
       utilization band.
     - Both bounds are given, with the scan netlist's own band.
     - check-floorplan
   * - F7
     - low
     - The count of kept timing-driven buffers (11,016 and 92,883 um2) came
       from the placement log, and the signed-off base holds 11,679 such
       buffers of 101,552 um2.
     - The specification and the placement script quote the database.
     - growth count on the signed-off base
   * - F8
     - medium
     - The reason given for the 16 points (15 to 20% growth) did not match
       the signed-off base, which grew 37.9%, or 22% without the kept
       buffers.
     - The specification gives the measured 22%.
     - floorplan check on the final database of make signoff
   * - F9
     - low
     - The notch floor at y = 992.82 um is 260.65 rows above the core
       bottom, so the rows under the notch stop 6.24 um short of it. The
       row core is 2,592,505 um2 against the formula's 2,595,412 um2.
     - Open. Snapping the notch to the core's row grid moves the notch pins
       of both outlines.
     - check-floorplan
   * - F10
     - low
     - The hit pins were said to be at the mouth of the central channel,
       but they stand at the foot of channel 1, 228 um west of the die
       centre, and the mouth is the top of a channel.
     - The specification says the foot of channel 1.
     - check-floorplan

Channel rules
-------------

The channel rules of the specification's floorplan section (read gates kept
per channel, read words buffered at the mouths, write-data registers at
their pins, stray read-gate cells returned) were read against the
requirements by a reviewer who had no part in them, with the thirteenth
attempt's placement and clock tree of the reduced outline and the ninth
attempt's base at hand. Figures come from odb and OpenSTA scripts on copies
of those databases. All findings were open when they were made; the table gives their state
now.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - Counting one trunk for each net that has a pin below a row cut of a
       channel and one above it, channel 1 of the reduced outline carries
       222 nets at its worst cut at placement and 307 after the clock tree,
       against about 233 tracks (F4); 135 of its 186 cuts exceed 233. The
       base with the earlier flow peaked at 206. The global route of the
       thirteenth attempt converged all the same, so the 233-track figure
       is not the router's own capacity.
     - Open. Remove the causes in G2, G4 and G5, then make the count a
       check at placement and after the tree.
     - thirteenth attempt, 4_2_cts
   * - G2
     - high
     - The write-data registers at their pins fail the SRAM data-input hold
       check (Q at 0.14 ns against 0.35 ns at the fast corner). 461 of the
       tree stage's 655 hold buffers sit on their outputs (229 in the base
       with the earlier flow), the strips rise from 68.8% to 81.6%, and the
       tree stage's legalization pushes tie cells off their pins: 607 of
       1,655 tie connections reach over 10 um (79 at placement), the
       farthest 166.5 um.
     - Fixed in part. Each tie cell is held where placement legalized it
       (commit 07869f1), and the channel keep-outs turn soft once placement
       has legalized (commit 7c585a0), so that the hold buffers find sites
       beside the strips. The hold buffers themselves remain (674 in the
       eighteenth attempt).
     - eighteenth attempt of the reduced outline, 4_2_cts and 5_1_grt
   * - G3
     - medium
     - The write-data registers' enable from ``average_valid`` fans out
       through minimum buffers to 64 registers along 784 um of each
       channel: -0.348 ns after the tree, 8 endpoints.
     - Open. A buffer for each pair at its mouth driving a strong spine;
       the flow's later repair stages work on it meanwhile.
     - thirteenth attempt, 4_2_cts
   * - G4
     - medium
     - The address and access controls cross channels: 43 of the 71
       ``A_ADDR`` pins are driven from another channel's strips, 18 of the
       36 ``pair_address`` registers stand in another pair's channel, and
       bank 6's ``A_WEN`` and ``A_REN`` come from a cell in channel 0,
       1,427 um away. Setup still holds by 1.32 ns or more.
     - Open. Place each pair's address register and multiplexer at its
       address pins, and buffer the access controls at each mouth.
     - thirteenth attempt, 3_place and 4_2_cts
   * - G5
     - medium
     - Returning read-gate cells corrects x only. The SRAM read-data nets
       reach a median of 73.9 um vertically and 238.6 um at most (bank 2
       ``A_DOUT[20]`` goes to a gate 128 um below its pin).
     - Open. Hold each first-level gate at its pin's height during
       placement.
     - thirteenth attempt, 3_place
   * - G6
     - medium
     - The base outline has not been placed with the channel rules; its
       ninth-attempt run used the earlier flow.
     - Fixed. The base ran with the rules at commit b98fdef and with the
       held tie cells and soft keep-outs at b6bdc0f: both cleared both
       global routes and routed with 0 router and 0 antenna violations,
       and reached their final stages at -1.515 ns and -2.084 ns, against
       -0.833 ns without the rules (b3903d2). Their worst paths ran on
       matcher nets that the global router took on detours of 2 to 4.6
       times their bounding box. Since commit f438b1b the channel data
       rules, the read-gate return, the held tie cells and the soft
       keep-outs apply to the reduced outline only, and the base places as
       it did when it signed off. G1 to G5 were not measured again on the
       base runs.
     - base at b98fdef and b6bdc0f, base at f438b1b (run record Closure by
       class)
   * - G7
     - low
     - The strips also hold about 2,000 other logic cells (16,885 um2) and
       flops of the updater, the mask builder, the decision unit and the
       timebase, against the specification's wording.
     - Open, with F2.
     - thirteenth attempt, 3_place

The pin rules hold between the outlines on those databases: all 184 west,
north, notch and east pins are identical in box and layer, and the 35 south
pins keep their order and move up by exactly 64.26 um.

Floorplan rules by outline and the global-route reserve
-------------------------------------------------------

The changes of commits f438b1b and 0e580ef (channel data rules for the
reduced outline only, a smaller global-route reserve) were read against the
requirements by a reviewer who had no part in them, after the first runs
with them had started, with the base's signed-off database and the reduced
outline's run at 454915b at hand. The review came after those long runs,
not before them, as the flow's practice asks.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - H1
     - high
     - The smaller reserve slows the reduced outline's detailed route:
       54,998 violations at the first iteration and 70 at the seventeenth,
       three hours in, against 0 after 2 h 4 min with the larger reserve
       (eighteenth attempt); the base needed 16 iterations instead of 7.
       225 of the 327 violations after the tenth iteration are Metal2 in
       the logic band.
     - A larger Metal2 reserve keeps most of the timing gain: with
       Metal2 at 0.35 (Metal3 0.15, above 0.05) the reduced outline's
       first route read -1.142 ns before repair against -1.060 ns at 0.25
       and -4.674 ns at the old figures, Metal2 at 68.86% of its capacity,
       and the stage ended at -0.538 ns against -0.559 ns (``exp_adj2``);
       its detailed route, run again later, left 198 violations after 11
       iterations against 327 at 0.25, and had not ended when last read.
       Adopted for the reduced outline at 7169d95: its clean route reached
       0 violations after 49 iterations in 5 h 39 min, no faster. The
       core grid's via stacks, 4.0 um wide under every TopMetal1 strap,
       block about 23% of the Metal2 and Metal4 tracks; stacks of two
       columns (0.70 um) halved the violations from the fourth iteration
       on and routed clean in 2 h 35 min (``exp_grid``, IR drop not run, not
       committed). Fixed at 9831bbf with two-column stacks in both
       outlines: the clean runs at ee748ca routed in 1 h 18 min (base)
       and 1 h 28 min (reduced), and both signed off; static IR drop rose
       to 0.17%.
     - reduced at 454915b (``sb22r``); ``exp_adj2``; ``sb24r``; ``exp_grid``;
       ``sb25b`` and ``sb25r`` at ee748ca
   * - H2
     - medium
     - The read-word buffers stand in rows 2 to 9 below the array's top
       (y = 824.0 to 850.5 um, the SRAM top edge at 856.3 um), so their
       outputs run over the SRAMs on Metal5 into the supply vias: every
       Metal5 violation of the reduced route is a ``channel_read_*`` net
       against VDD or VSS (175 after the fifth iteration, 88 after the
       tenth).
     - Open. Place the buffers in the first rows above the array, at
       their channel's x.
     - reduced at 454915b, 5_2_route reports
   * - H3
     - medium
     - The reason given for placing the base without the channel data
       rules rests on four final stages (-0.946 and -0.833 ns without,
       -1.515 and -2.084 ns with), but the base at f438b1b, without them,
       read -1.441 ns, and the detours named as the cause are what the
       smaller reserve removes; the base has not run with the rules at the
       smaller reserve. The failures the rules bring to the base are hold
       at the SRAM data inputs (-0.134 ns at bank 3's ``A_DIN[1]``) and
       read-data capacitance (bank 0's ``A_DOUT[63]`` at 167.5 fF).
     - Open. The run records give the f438b1b figure; the base places
       without the rules because it signs off that way (454915b), and a
       base run with the rules at the smaller reserve is not made.
     - base at f438b1b, b6bdc0f, 454915b (run record Closure by class)
   * - H4
     - medium
     - CI builds the base only, so the reduced-only placement code (the
       256-register and 256-buffer counts, the read-gate return, the held
       ties, the keep-out release) and the reduced outline's floorplan
       check no longer run in CI.
     - Fixed. CI places the reduced outline and runs its floorplan check
       (commit 73b6c08); from a fresh clone it gave 5 passed, 0 failed.
     - CI at 73b6c08
   * - H5
     - low
     - Placement's congestion estimate still uses the adjustments 0.65,
       0.5 and 0.15, so it predicts a router that no stage runs.
     - Open. Use the global-route stage's figures.
     - 3_place report

The reviewer found no fault in the floorplan's area figures (the reduced
outline at 48.05%), in the pin plan of both outlines at 454915b (184 pins
identical, 35 south pins in order and 64.26 um higher), or in the channel
track counts: the worst row cut carries 205 to 274 nets against 271
tracks in a bank channel and 367 in the mask channel at the smaller reserve.
At the end of the reduced outline's global-route stage the worst path
(-0.56 ns, ``u_config.count_word[22]`` to ``packet_discard``) runs through
about 40 ``rebuffer*`` buffers within 25 by 45 um. Since commit 243790f the
ECO round removes such chains (Rebuffer chains and the limit check in the
ECO round).

Rebuffer chains and the limit check in the ECO round
----------------------------------------------------

The ECO round of commit 243790f removes chains of four or more
``rebuffer*`` cells on failing paths and is followed by a check of the
worst limit pins. This review, independent of the change, read it against
the requirements and the closing guide while the runs at 243790f were
routing, and ran five sessions of 2 threads on a copy of the reduced
outline's final database at 454915b (removal before and after the
incremental route's start, net recreation, the worst-pin parser).

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - J1
     - medium
     - The net that survives a removed chain is never routed by the global
       router, because the chain is removed before the incremental route
       starts. After the 46-cell chain went, ``_007615_`` joined
       ``_097067_/Y`` to ``_176686_/A1`` at y = 933.66 um but kept its 7
       old guides, whose top edge was 907.2 um; the round's connectivity
       check then gave it a box guide from Metal1 to Metal5 (21 by 49 um).
       A chain whose ends lie far apart would get a large box that the
       global router never counted for congestion.
     - Fixed at 776ae50. Removing the chain after ``global_route
       -start_incremental`` stops with GRT-0703, so the surviving net is
       destroyed after the start and created again under its own name,
       with its pins reconnected. In the round on the reduced outline's
       final database at 454915b (stopped before the detailed route)
       ``_007615_`` then had 9 router guides reaching y = 935.46 um, and
       the box-guided nets fell from 7 to 6. The runs at 243790f predate
       the fix and use the box guide.
     - round at 776ae50 on the reduced final database, stopped before the
       detailed route
   * - J2
     - low
     - ``remove_buffers`` given names also removes buffers marked
       dont_touch or FIXED, clearing the flags silently, and refuses one
       with an SDC constraint only with a warning (RSZ-0097); the round
       checks neither fanout nor distance nor hold slack, and prints its
       count before the call. No such case exists on the reduced
       database: 3 chains of 46, 21 and 20 cells, every cell with one
       load, the ends of each chain within 17 um, none dont_touch, and the
       46-cell chain with 2.396 ns of hold slack at the fast corner.
     - Fixed at 776ae50. A chain is removed only when every cell drives
       one input and no port, none is dont_touch or fixed, and its driver
       lies within 150 um of its last load; the count is read after the
       call. With one cell of the 46-cell chain marked dont_touch in a copy
       of the database, the round kept the chain (0 of 0 removed).
     - round at 776ae50 on a planted copy of the reduced final database
   * - J3
     - low
     - ``repair_timing`` reports ``Removed Buffers 46`` and RSZ-0059 for
       the cells that ``remove_buffers`` took out before it, although it
       runs with ``-skip_buffer_removal``.
     - Noted in the run record, so that the 46 cells are counted once.
     - reduced at 243790f, 7_eco log
   * - J4
     - low
     - The README still said that the stage reports count limit pins under
       OpenSTA's tolerance; since 243790f only the ECO round and the check
       after it do.
     - Fixed in the README.
     - README

The review found the rest sound: a failed or cut-short stage stops the
rounds (pipefail and the check's last line), the check refuses an
extraction older than the database, the round's connection record catches
the surviving net, destroyed nets take their wires and guides with them, a
top-level port ends a run of rebuffer cells, a chain at either end of a
path is found, and the worst-pin parser reads the installed report format.

Release 1.1 ECO
---------------

Release 1.1 was first made as an ECO on each outline's 1.0 database. The
plan of that ECO was read against the requirements before the ECO was built
(E1 to E4), and its description against the requirements, the 1.0 gate
netlist of the base outline and the trial ECO databases (E5 to E9). The
clean gate's D cone was worked in the netlist for a trigger load, a reply,
an idle cycle, reset and scan shift, and the revision gate for all 256
register indices with every combination of the bit-4 inputs (262,144
cases). Both gates were exact. That reading ran no equivalence or sign-off
check. E10 and E11 came after the trial, and release 1.1 is now a new
layout of its own sources (run record Release 1.1 layout), so E1 to E9
describe the ECO form only, whose scripts stay in the tree and run at
commit 59964a9.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - Copying the resynthesized fan-in cone of trigger bit 17 takes in
       about 115 driver nets, among them the template accumulators' OR,
       which ends the base's worst paths at +0.006 ns. The 1.0 round at
       454915b that routed 485 nets again moved its worst path from
       +0.051 ns to -0.223 ns, and setup repair then moves start cells,
       which fails the frozen placement.
     - Only the logic between each changed register and existing nets goes
       in: one gate at bit 17's D input and one on bit 4 of the reply
       queue's read value. Equivalence against the resynthesized RTL
       proves it.
     - runs/release_1_1.rst: 152 cells added, 0 removed, 0 moved, base
       setup +0.007 ns against +0.006 ns
   * - E2
     - medium
     - ``make signoff`` as it stood ran only the 1.0 configuration, so no
       make run built or signed off the ECO databases.
     - ``make signoff`` runs the 1.0 steps unchanged and then the ECO, its
       own sign-off run and the own checks on its database.
     - not covered: no clean ``make signoff`` of the ECO form is recorded
       (E11)
   * - E3
     - medium
     - Run in the 1.0 build folder, the final stage writes 6_final.* over
       the 1.0 database, which is the frozen start, so the frozen check
       compares the ECO with itself. The round script also refuses a
       source without a newer extraction.
     - Each ECO runs in a folder of its own seeded with a copy of the 1.0
       final views and extraction. Order: edit, place, route, antennas and
       fill, final stage, then the rounds while its extraction shows
       violations.
     - the trial ECO runs on copies of the 1.0 databases; no clean
       ``make signoff`` of the ECO form is recorded (E11)
   * - E4
     - low
     - With the documents inside the patch, the interface description
       would describe only release 1.0 while the 1.1 databases read 1 in
       status bits 7:4.
     - The documents state both releases, and the patch holds only RTL,
       model, testbench and cases.
     - Codling-BHD interface (status registers, trigger word); Codling-BHD
       specification (Trigger word)
   * - E5
     - high
     - The patch as first drawn held only the RTL. Every case reads status
       register 0 (workload 33 times), so with the 1.0 model every 1.1 run
       failed on bits 7:4, and the new CI step with it.
     - The patch holds the model, the testbench's case folder argument and
       every case regenerated by the patched model.
     - ``+case=workload`` and the other seven runs on the patched copy
   * - E6
     - medium
     - No case set the input error bit on a crossing that would otherwise
       be clean (0 of the seven cases' expected words had bits 31 and 17
       both set), so a mutant that drops the new term would survive.
     - New case with 37 error crossings in both run-bit states, with and
       without a valid mask, 8 of them clean under the 1.0 rule. It fails
       on the 1.0 RTL with 8 trigger-word and 7 reply mismatches.
     - ``+case=input_error``
   * - E7
     - medium
     - A bound of 120 nets routed again is below the trial's 137 (base)
       and 133 (reduced). About a hundred neighbours whose wires crossed
       the new cells' sites are routed again by the detailed router.
     - The goal was raised to 150 to fit the trial, which E11 undoes.
     - E11
   * - E8
     - low
     - Should the final stage show a violation, the 1.0 timing rounds
       would resize and move start cells and could remove rebuffer cells,
       which the frozen table and the goals forbid.
     - Not changed. The rounds run only on a violation, and sign-off's
       frozen check would then fail the ECO. Neither outline needed a
       round.
     - ECO logs (no 7_eco round)
   * - E9
     - low
     - The plan named the reply mux in bit 17's cone, but the 1.0 D input
       has no reply term, because reply bit 17 is TEMPLATES bit 1, which
       is zero at 24 templates. At another template count the gate would
       also clear a reply's bit 17.
     - The specification says so. Equivalence proves the gate for this
       configuration.
     - equiv check of the ECO configurations
   * - E10
     - high
     - A completed template write waits for phase 2 before it commits.
       Markers two cycles apart set the phase back to 0 before it gets
       there, and the next template packet's last word then replaces the
       waiting write, which is lost until it is written again. The ECO form
       carries the same fault.
     - An armed write commits in any cycle whose phase is not 1, so a
       marker's own cycle commits it. The fix is in the RTL, so release
       1.1 is laid out again from its sources.
     - ``+case=template_burst``, which fails on the RTL before the fix;
       the clean sign-off runs ``sb30b`` and ``sb30r`` of the new layout
       at ad3ab94 (run record Release 1.1 layout)
   * - E11
     - medium
     - The ECO configuration as committed was never run in a recorded
       sign-off, and its bound on nets routed again had been raised from
       120 to 150 to fit the trial's 137 and 133.
     - The bound is 120 again, and the miss stands in signoff/pending with
       the trial's figures. The ECO form is not signed off and is not
       released.
     - signoff/pending
