Outline
=======

The plan's outline (1,818 x 1,399 um) came from an estimate of 0.52 mm2 of
cells. The floorplan netlist at 24 templates, after scan replacement
(``build/flow/2_4_scan.odb`` of commit ad6d5b1's RTL), holds 45,948
standard cells with 601,784 um2. In the plan's outline that is 64% of the core
less the SRAMs at 32 templates (placed run of the first flow pass, check
script: ``FAIL utilization 64.4% is outside 40% to 50%``), far above the 44%
that the requirements set.

The outline is therefore derived from the measured area, as the specification
(Floorplan) shows: W = 1,903.20 um, H = 1,464.00 um, a notch of 475.68 by
487.62 um, a die bounding box of 2.786 mm2 and 44.0% utilization. The reduced
outline's south strip is 60.48 um (16 rows) for 48%.

Second derivation
-----------------

Registering the lane hits (144 flops), splitting the running-average add and
giving each pair of banks its own write registers (292 flops) raised the scan
netlist to 46,901 cells and 638,041 um2, 46.7% of the first outline's core
less the SRAMs, outside the check's 43% to 45%. The outline was derived again
from that netlist: W = 1,934.40 um, H = 1,488.00 um, a notch of 483.84 by
495.18 um, a die bounding box of 2.878 mm2 and 44.0%. The reduced outline's
strip is 64.26 um (17 rows).
