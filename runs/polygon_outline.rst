Polygon outline
===============

The base outline is an L: the rectangle less the notch at the northeast
corner. We checked whether each tool takes the polygon before choosing
between it and the plan's fallback (the bounding rectangle with the notch
blocked on every layer).

A small L-shaped test (504 cells, a 120 x 90 um die with a 30 x 30 um notch)
went through floorplan, placement, detailed routing and GDS streaming::

    STEP floorplan: die polygon accepted, rows 20
    STEP placement: check_placement clean
    [INFO DRT-0199]   Number of violations = 0.
    STEP notch: 0 instances in the notch
    DIEAREA ( 0 0 ) ( 0 90000 ) ( 90000 90000 ) ( 90000 60000 ) ( 120000 60000 ) ( 120000 0 ) ;
    layer 189/4 outline shape with 6 points: (0,0;0,90;90,90;90,60;120,60;120,0)

On the block itself the floorplan takes the polygon and cuts the rows::

    [INFO IFP-0005] Added 6 die polygon vertices to the list.
    [INFO IFP-0106] Initializing floorplan in polygon mode.
    [INFO IFP-1002] Added 366 polygon-aware rows for site CoreSite.

In polygon mode OpenROAD also adds one placement blockage and an obstruction
on every layer over the notch, so the fallback's blockages come with the
polygon and need no script of ours. The floorplan check holds the notch
empty of cells, wires and pins. The block's own routing and GDS in polygon
mode are not shown yet, because the block is not routed.
