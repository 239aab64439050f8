Trial synthesis and the template count
======================================

The first synthesis of the full RTL set ``TEMPLATES``. The requirements allow
24 to 48 templates at the same pair rate, chosen to come nearest 30,000
placed cells.

We synthesized the whole top in Yosys (``read_slang``, generic ``synth``,
``dfflibmap`` and ``abc`` against the slow Liberty, SRAMs as black boxes, no
scan and no buffering) at four template counts.

.. list-table::
   :header-rows: 1

   * - TEMPLATES
     - cells
     - area (um2)
     - flip-flops
   * - 24
     - 35,417
     - 498,529
     - 3,690
   * - 32
     - 43,335
     - 596,458
     - 4,242
   * - 40
     - 50,676
     - 689,966
     - 4,758
   * - 48
     - 58,521
     - 787,416
     - 5,298

Each template costs about 963 cells and 12,000 um2, against 660 cells in the
plan's estimate. Its 24 comparators of 16 bits map to about 40 cells each.
The rest of the block is about 12,300 cells. The first run of the flow's own
synthesis (OpenROAD-flow-scripts, ``ABC_AREA = 1``) at 32 templates gave
53,795 cells and 641,487 um2 without ABC's buffers.

Decision: ``TEMPLATES = 24``, the smallest allowed count, because every
allowed count lies above 30,000 cells. Placement adds buffers, scan and
repair on top of these figures, so the placed count stays above the
estimate. The function is not cut to reach the size.

The same run showed that Yosys's SystemVerilog reader dropped a
dynamic part-select write (``merged_bits[4 * position +: 4] = ...`` in an
``always_comb``) in the mask builder. The netlist then wrote all-zero mask
words, and the workload run failed from cycle 21,832 on the RTL as Yosys
reads it while it passed on the RTL. The packing now uses sixteen constant
part-selects.
