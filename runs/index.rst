Runs
====

One row per run that decided something. Area is the standard-cell area
with the utilization of the core less the SRAMs; overflow is the global
router's total at placement with the flow's layer adjustments (Metal2 0.65,
Metal3 0.5, above 0.15). Slack is at the slow corner (setup) and the fast
corner (hold).

.. list-table::
   :header-rows: 1

   * - run (record)
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - 32 templates, plan outline (outline)
     - global placement
     - -4.262
     - -902.65
     - +1.01
     - 122,732
     - not routed
     - 64.4%
   * - 24 templates, derived outline, repair of 10 passes (placement)
     - global placement
     - -1.693
     - -23.784
     - not read
     - 103,798
     - not routed
     - 741 k um2, 54%
   * - lane hits registered, commit 79f7b88 (placement)
     - global placement
     - -0.100
     - -1.885
     - not read
     - 106,598
     - not routed
     - 741 k um2, 54%
   * - matcher registers set down in the plan's grid (congestion)
     - global placement
     - -0.196
     - -0.965
     - not read
     - 119,430
     - not routed
     - 741 k um2, 54%
   * - lower layer adjustments on the commit 79f7b88 placement (congestion)
     - global route
     - not read
     - not read
     - not read
     - 197,052
     - not routed
     - 741 k um2, 54%
   * - commit 79f7b88, scan chains and clock tree (back end)
     - clock tree
     - -0.811
     - -9.589
     - +0.045
     - see back end
     - see back end
     - 1,954,539 um2 with SRAMs
