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
