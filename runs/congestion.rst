Global-route congestion of the placed design
============================================

The plan expected the matcher's broadcast (R8) and the SRAM channels (R9) to
be the routing risks. All figures are the global router's totals on the
placed database, with the flow's layer adjustments (Metal2 0.65, Metal3 0.5,
Metal4 and Metal5 0.15) unless a row says otherwise.

First placement of the 24-template design in the derived outline (commit
79f7b88)::

    Metal2           88019         98423          111.82%             1 /  9 / 22984
    Metal3          215752        200615           92.98%             7 /  3 / 25436
    Metal4          214489        194963           90.90%             1 / 13 / 37596
    Metal5          378674        241758           63.84%             8 /  2 / 20582
    Total           896934        735759           82.03%            17 / 27 / 106598

We tried four changes that did not help before we found the causes:

- Lower layer adjustments (Metal2 0.3, Metal3 0.2): the router took the room
  and detoured, 197,052 overflow at 95% demand and 10.2 m of wire.
- Placement regions for each template column and lane row: the global
  placer diverged (GPL-0304) on regions of a few registers.
- The matcher's registers set down in the plan's grid of template columns and
  lane rows before global placement: 119,430 overflow, slack -0.196 ns. The
  matcher band was not the main source.
- Metal1 for signals: 108,080 overflow.
- Soft placement blockages over each channel below its mouth: detailed
  placement then failed on one register (DPL-0036), so no figure.

Reading the congestion report by position showed two thirds of the overflow
below the top of the SRAM array, in the channels and over the macros, and
horizontal stripes across the logic band every 14 rows.

Cause 1, tie cells. The SRAMs' byte-mask and test inputs take 1,657 tie
cells, one for each pin. The global placer left 1,553 of them more than
100 um from their pins, in heaps at the foot of the channels, with 765 mm of
wire running up the channels and across the array. Each tie cell now goes
beside its own pin before legalization.

Cause 2, power grid. Each Metal5 strap overlaps a Metal1 rail along its whole
length, and the full via stack there put Metal2 to Metal4 landing shapes
across the band every 14 rows, where the router found no vertical track.
Each overlap now gets a short via array (``-max_columns 4``), and the grid
check still passes.

Cause 3, via pads over the SRAMs. The TopMetal1 straps join every SRAM
supply stripe they cross through a full via array, whose Metal5 pads covered
87,124 um2 over the array, on the only layer that signals can use there. One
cut a crossing leaves 8,784 um2.

Cause 4, the shared write bus. The updater's write address and data went to
all seven banks, whose pins are spread over the 784 um of each channel, so
the router crossed the array on Metal5 at each pin's height. Each pair of
banks now has its own write registers, and the read data are ORed by pair in
their channel. The outline was derived again for the 292 registers (Outline
record).

Holding those pair registers at the channel mouths during global placement,
so that their nets would run down the channels, did not help (8,407
overflow against 6,860, with Metal4 worse in the channels) and was taken out.

.. list-table::
   :header-rows: 1

   * - placement
     - demand
     - overflow
   * - commit 79f7b88
     - 82.0%
     - 106,598
   * - tie cells beside their pins (028c802)
     - 69.9%
     - 44,545
   * - short via arrays under the Metal5 straps
     - 65.7%
     - 15,466
   * - one cut over the SRAM stripes, add in the write-back stage (b5b62b8)
     - 64.5%
     - 6,861
   * - pair write registers, outline 1,934.40 x 1,488.00 um (d63e1bb)
     - 61.4%
     - 6,860
   * - pair write registers held at the channel mouths
     - 61.5%
     - 8,407

What is left lies almost all below the top of the array (6,414 of 6,860):
nets that cross the array on Metal5, and the channels' vertical tracks. The
flow does not start detailed routing on an overflowed route.

After the clock tree of the d63e1bb placement, the global-route stage (30
rounds, the flow's adjustments) stopped on 16,265 overflow at 73.6% demand.
The same database routed with Metal2 at 0.5 and Metal3 at 0.35 left 8,920.
That run only measured the lever; the stage's settings are unchanged, because
the lower adjustments cost detailed-routing time that was not measured.

Metal5 over the SRAMs, and logic in the channels
------------------------------------------------

Sorting the overflowed cells of the d63e1bb-style placement by position showed
that 5,153 of 6,352 lay in horizontal cells over the SRAMs, 1,846 of them with
no capacity at all. Two faults made them.

The global router gave Metal5 over the SRAMs no tracks. It blocks the layer
above a macro's obstructions when that layer is the top of its routing range,
and Metal5 is. With the range ending at TopMetal1, Metal5 has 720,100 tracks
in place of 505,708. Removing every Metal5 pad and via of the grid over the
SRAMs had only raised it to 413,401 with the flow's adjustments, so the grid
was not the cause. The stages now give the router Metal2 to TopMetal1 with an
adjustment of 1.0 on TopMetal1, which leaves it no capacity, and the
global-route stage counts any TopMetal1 demand as overflow::

    Metal5     Horizontal     505708        505708          0.00%    (range up to Metal5)
    Metal5     Horizontal     720100        720100          0.00%    (range up to TopMetal1)

The nets that crossed the array joined cells in different channels at the
height of the SRAM pins: the pair write registers' load enables, the address
selects and buffers of the updater, which the placer had drawn down the last
channel. The placer spreads logic over every open row, and the channels were
a fifth of them. The middle of each channel below an 80 um mouth is now a
placement keep-out, and 25 um strips along the pin edges keep the read gates
and tie cells beside their pins.

Two other attempts were worse and were dropped:

- The updater's and the pair registers' flops held at the band's bottom and
  the channel mouths during global placement (25,855 overflow). The placer
  left holes around the held flops and moved the updater's logic into the
  channels beside them.
- The pair registers and their enables moved to the mouths after global
  placement: slack fell to -0.992 ns.

Seeding the matcher's compare cones in the plan's grid of template columns and
lane rows before a second global placement changed little (6,352 overflow
against 6,860, 61.3% demand); the placer did not keep the grid.

.. list-table::
   :header-rows: 1

   * - run
     - demand
     - overflow
     - placed WNS
   * - d63e1bb placement
     - 61.4%
     - 6,860
     - -0.147 ns
   * - matcher grid seed
     - 61.3%
     - 6,352
     - -0.188 ns
   * - updater and pair flops held
     - 70.8%
     - 25,855
     - -0.109 ns
   * - channel keep-outs (25 um strips, 80 um mouth)
     - 62.9%
     - 3,668
     - -0.101 ns
   * - same, routed up to TopMetal1 (commit 9e6d933)
     - 52.6%
     - 762
     - -0.063 ns

After the clock tree of the 9e6d933 placement the global-route stage stopped on
2,623 overflow at 61.0% demand (16,265 at 73.6% for d63e1bb). Slack after the
tree was -0.050 ns at the slow corner and hold met at both corners. What is
left lies in the logic band, over the matcher, in both directions::

    Metal2          109041         87037           79.82%             1 /  3 / 309
    Metal3          232201        183549           79.05%             2 /  1 / 422
    Metal4          265191        184175           69.45%             1 /  4 / 1103
    Metal5          583508        271165           46.47%             3 /  1 / 789
    Total          1189941        725926           61.01%             7 /  9 / 2623
