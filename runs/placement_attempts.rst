Placements against the calibrated routing model
===============================================

Global routing with the calibrated supply (cuts of 0.5, 0.3, 0.15 and 0.2 on met1 to met4,
``runs/global_route_calibration.rst``) must end with no overflow before detailed routing starts.
Each attempt below is a placement of the netlist with the lanes' coefficient copies (commit
ec49e60), followed by the clock tree and global routing with 10 congestion iterations, each in a
build of its own at 8 threads (p6a and p6b at 4). Slacks are at the slow corner. The clock-tree slacks are after the
tree stage's repair on placement parasitics. The global-routing slacks are on global-route
parasitics without repair, since the stage repairs only up to an overflow of 400. Density is
cell area over the free area of each 40 um bin (``scripts/congestion_map.tcl``), and "in banks"
is the overflow in gcells whose centre lies inside a bank.

=====  =======================================  ======  ================  ======  ======  ==================  ========  ====  =====
Trial  Placement                                Placed  Density mean,     Tree    Over-   By layer            In banks  Wire  Grt
                                                WNS     p90, max (> 0.7)  WNS     flow    (met1 to met4)                (m)   WNS
=====  =======================================  ======  ================  ======  ======  ==================  ========  ====  =====
main   1: model in placement (flow of 72df9d6)  -3.63   .42 .63 .83 (24)  +0.071  12,786  6280 3962 2052 492  8,989     4.40  -3.16
p2     2: no model in placement                 -1.93   .42 .62 .80 (16)  +0.097  9,863   4788 3291 1462 322  6,784     4.15  -4.85
p3     p2, chains in a nearest-neighbour tour   -1.92   .43 .63 .78 (16)  +0.103  12,786  5976 4679 1616 515  8,836     4.26  -2.83
p4     p3, vertical channels held to 30%        -0.04   .42 .71 .84 (75)  +0.096  20,008  9692 6566 3009 741  12,990    4.47  -2.72
p5     3: p3, channel arms held to 25%          -1.19   .42 .69 .81 (59)  +0.114  3,725   1045 1845 450 385   2,072     4.06  -2.77
p6a    p3, arms 45%, east channel bottom 40%    -0.74   .43 .69 .80 (66)  +0.070  12,003  4833 4711 1848 611  7,414     4.42  -2.02
p6b    p3, arms 35%, east channel bottom 40%    -1.64   .42 .70 .82 (75)  +0.105  8,554   3240 3280 1508 526  5,088     4.26  -1.94
p7     p5, crossbar padded (flow of c7e10ca)    -1.19   .42 .69 .81 (59)  +0.113  3,764   1044 1974 502 244   2,060     4.07  -2.72
=====  =======================================  ======  ================  ======  ======  ==================  ========  ====  =====

Attempt 1: the calibrated model in placement
--------------------------------------------

The flow of commit 72df9d6 places with the global router as the placer's congestion model and the
same cuts (``-routability_use_grt``). The placer's own log shows what it worked with::

    [INFO GPL-0019] Utilization:                    65.662 %
    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    Automatically adjusting to uniform density 0.6600.

The free area that global placement sees (820,725 um2) is the core less the banks with their
halos, the taps and the partial blockages of ``pre_place.tcl``, and the cells count with their
padding of one site at each side (538,905 um2 against 425,296 um2 without). Global routing then
ended with 12,786 overflowed tracks, 70% of them in gcells over the banks::

    met1            174939        129936           74.28%             5 /  1 / 6280
    met2            225680        164400           72.85%             1 /  8 / 3962
    met3            198430        132165           66.61%             4 /  1 / 2052
    met4            123655         48389           39.13%             1 /  3 / 492
    Total           722704        474890           65.71%            11 / 13 / 12786

The entries over the banks are a few hundred nets that the router drew straight through gcells of
no capacity, for example ``u_read_xbar/net5854`` from a buffer above bank 7 to the crossbar in the
centre slot, over 30 gcells inside bank 7. They cross where the channels beside them are full.

Attempt 2: no routing model in placement
----------------------------------------

Trial p2 placed without the routability mode, so that the placer does not inflate cells by the
model's congestion and pack the rest (the target density, 0.50, was again raised to 0.66 by the
placer). Overflow fell to 9,863, 69% of it in banks, and the placed slack improved from -3.63 to
-1.93 ns.

Demand against supply at the channel cuts
-----------------------------------------

To see where the supply runs out, we counted the global route guides of p2 that cross a line
across each channel, against the tracks on that line after the cuts. These counts take every guide
in the gcells that hold the line, those that end there included, and so overstate the load that
the router's capacity sees at a gcell edge (``floorplan_study.rst``, and ``doc/design_review.rst``,
F1). Across gcell edges no cut of p7 is over its supply. A line at x across a
horizontal channel counts met1 and met3, and a line at y across a vertical channel met2 and met4.

=============================  ===============  ======  ======  =====  ======================
Cut                            Span (um)        Demand  Supply  Ratio  By layer
=============================  ===============  ======  ======  =====  ======================
upper channel, x = 400         946 to 1047      313     274     114%   met1 211/148, met3 102/126
upper channel, x = 1176        946 to 1047      189     274     69%    met1 76/148, met3 113/126
upper channel, x = 2000        946 to 1047      310     274     113%   met1 194/148, met3 116/126
lower channel, x = 400         436 to 530       385     255     151%   met1 255/138, met3 130/117
lower channel, x = 1176        436 to 530       167     255     65%    met1 90/138, met3 77/117
lower channel, x = 2000        436 to 530       307     255     120%   met1 199/138, met3 108/117
middle row, y = 738            696 to 1658      2,007   2,300   87%    met2 1658/1464, met4 349/836
west channel, y = 1250         696 to 835       252     333     76%    met2 187/212, met4 65/121
west channel, y = 230          696 to 835       289     333     87%    met2 189/212, met4 100/121
east channel, y = 1250         1518 to 1658     213     333     64%    met2 174/212, met4 39/121
east channel, y = 230          1518 to 1658     388     333     117%   met2 284/212, met4 104/121
=============================  ===============  ======  ======  =====  ======================

The channel arms beside the outer banks carry more than they hold, while their middles beside the
centre column have a third to spare. Of the 190 nets across the lower channel at x = 400, 61 are
internal to ``u_align`` and 34 to ``u_ingress``, and only nine carry read data to the crossbar, so
what fills the arms is logic that the placer put there, not the bank buses. The middle row, where
banks 6 and 7 leave 962 um of the 2,329 um width, is the narrowest cut of the block and runs at 87%.
The router also loads met2 against met4 (113% against 42% at the middle row).

Attempt 3: placement by data flow
---------------------------------

The cuts point at logic in the arms of the horizontal channels beside the outer banks, which the
plan gives to the ingress at the west mouths and the DUC output registers at the east mouths, with
the crossbar, FIFOs, alignment and lanes between. Three trials put that into placement:

- p3 chains the flops of each clock again in one nearest-neighbour tour after stitching
  (``flow/fhb/place.tcl``). Scan links over 150 um fell from 80 to 24, but overflow rose to the
  12,786 of attempt 1, within the spread that we see between placements of equal density.
- p4 held both vertical channels beside the banks to 30% as well. The logic moved into the centre
  (placed WNS -0.04 ns), the middle row ran at 104% and overflow rose to 20,008.
- p5 held the arms beside banks 6 and 7 to 25% in place of 75% (``channel_end_density``), which
  keeps the ingress and output registers there but little else. Overflow fell to 3,725, and the
  wire length to 4.06 m, the least of all.

=======================  ====  ====
Cut                      p2    p5
=======================  ====  ====
upper channel, x = 400   114%  81%
upper channel, x = 2000  113%  80%
lower channel, x = 400   151%  55%
lower channel, x = 2000  120%  78%
middle row, y = 738      87%   108%
west channel, y = 1250   76%   91%
west channel, y = 230    87%   85%
east channel, y = 1250   64%   75%
east channel, y = 230    117%  125%
=======================  ====  ====

In p5 the arms have room, while the middle row is over, with met2 at 142% of its supply and met4 at
49%, and so is the east channel beside the bottom row. That segment carries the 170 ports of the
south edge up to the lower channel, beside the register file that the placer puts near the APB
pins. Of the overflow inside banks, single nets run straight through gcells of no capacity where
the channels beside them are full, for example ``air_sample[16]`` from its input buffer at the
south edge (1643.6, 21.8) to its register in the lower channel (1045.6, 462.4), across bank 3, and
the pass-through's stage-to-stage wires through bank 6 beside the west channel.

Trials p6a and p6b held the east channel beside the bottom row to 40% and let more logic back
into the arms (45% and 35%). The east channel's segment then ran at 74% and 65%, but the middle
row rose to 110 and 112% and the west channel beside the top row to 101 to 107%, and overflow
came out at 12,003 and 8,554. Between trials of one setting the overflow moves by a third (p2
against p3), so only the step from p2 to p5 stands clear of that spread. The arms stay at 25%, and
the east channel is not held (``east_channel_density`` 100).

Where it stands
---------------

The flow of commit c7e10ca places as p5 did and pads the read crossbar's cells by one site at
legalization (trial p7, 3,764). Its cell density after the clock tree and its overflow, per 40 um
bin, are drawn in ``runs/p7_congestion_map.txt``: the density rises from a mean of 0.42 and a p90
of 0.69 at placement to 0.47 and 0.79 with the tree's buffers and the tree stage's repair. Three different placements have missed zero overflow: the
calibrated model in placement (12,786), no model (9,863) and placement by data flow (3,725).

The binding cut seemed to be the middle row, where banks 6 and 7 leave 962 um of the core's
2,329 um (counted by touch, which the floorplan study withdrew, ``floorplan_study.rst``). In p7
its vertical demand is 2,479 guides against 2,300 tracks after the cuts, and the router puts
2,072 of them on met2 (1,464 tracks) and only 407 on met4 (836). Holding logic out of the arms
moved their excess into this cut, and holding it out of the vertical channels moved more
(p4, p6a, p6b), so no blockage pattern in the 3 x 3 grid removes both. The east channel beside
the bottom row, with the south edge's 170 ports, stays at 125%.

Two changes to global routing alone were tried on p7's clock-tree database. Forty congestion
iterations in place of ten took 1,837 s and ended at 7,009 (met2 4,395), with the wire length up
from 4.07 to 4.49 m, so the negotiation detours more without settling. The CUGR router
(``global_route -use_cugr``) counted li1 among its five layers and ended at 65,628, and was not
pursued.

By the plan's rule the next step is a floorplan inside the outline. The room for it is small.
Three banks take 2,049 of the core's 2,329 um width and 1,250 of its 1,455 um height, so eight
unrotated banks always stand in rows of three, three and two, and the row of two has 962 um free
wherever its banks stand. A row of two at the top or bottom edge would take the vertical crossing
out of the logic field, but the buses of six banks would then cross a row of three, with 279 um
free. Rotated banks would leave a wider field, but their met4 supply pins would run parallel to
the met5 straps that must reach them, so their power grid needs its own design first. That study,
with a reviewer working the cuts through the new plan, is open, and detailed routing of the
current flow waits for it. It was not started in this round.
