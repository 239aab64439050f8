Orbit marker path
=================

The first RTL decoded ``hit_valid``, ``hit_config`` and ``hit_orbit`` in
their own cycle and sent the result to the output register (to drop the
crossing decided in the marker's cycle and to move the reply slot) and to
the SRAM enables (to block every access in the marker's cycle).

An unplaced timing run in OpenROAD (``repair_design`` with the constraints'
budgets, no wire load) gave 0.15 ns of setup slack from the ``hit_*`` inputs
to the output register and 1.64 ns to the SRAM enables. The hit pins sit at
the south edge at the mouth of the central channel and the output register
at the notch's inner corner, over a millimetre away, so the first path could
not close once placed.

Fix: only the timebase counters see the marker in its own cycle. The rest of
the block follows the registered alignment. The specification (Dropped
crossings) now states the one-cycle-later rules. At a resynchronization in
cycle c the crossings that began in c - 6 to c - 1 are dropped, the crossing
that began at c - 7 still leaves in cycle c + 1, the output of cycle c + 1
follows the old alignment, and an SRAM access in cycle c follows the old
schedule with its update dropped.

.. list-table::
   :header-rows: 1

   * - path
     - before
     - after
   * - hit_* to output register
     - 0.15 ns, unplaced
     - registered, no port path
   * - hit_* to SRAM enables
     - 1.64 ns, unplaced
     - registered, no port path

The placed slack of the remaining ``hit_*`` paths, into the timebase and the
input registers, is in the placement record.
