Floorplan study inside the outline
==================================

Three placements in the 3 x 3 bank grid missed zero global-routing overflow under the calibrated
supply (``placement_attempts.rst``), so the plan called for a floorplan inside the outline. Eight
upright banks stand in rows of three, three and two, and the row of two in the middle leaves
962 um of free width for every route between the upper and lower halves (plan, Floorplan, "Bank
grid in the outline"). This record looks at what crosses that width, at three ways of placing units
in it, and at where the overflow lies. Each trial is the netlist of ec49e60 placed, with its clock
tree and global routing, in a build of its own at 7 threads. Slacks are at the slow corner. The
review of this study (``doc/design_review.rst``, F1 to F8) corrected its first count of the cuts,
and the record gives both.

What crosses the middle row
---------------------------

Trial p7 (the flow of c7e10ca) has 2,479 global-route guides in the gcell row that holds the line
y = 738 um between the middle banks, against 2,300 tracks after the cuts. That count takes every
guide that touches the row, those that end there included. Across the gcell edge at y = 741.3 um,
which is what the router's capacity counts, there are 1,508 (met2 1,131 of 1,464, met4 377 of
836). We sorted the nets of the 2,479 by the units of their pins (``u_hbi`` split into its lanes,
the delay lines and the rest):

==================================  ======
Nets within, or between             Guides
==================================  ======
lane 1                              405
FIFO of stream 2                    239
pass-through                        193
bank arbiter                        165
delay lines 2 and 3 with lane 1     234
alignment and bank arbiter          131
alignment                           64
clock nets                          62
==================================  ======

The units that straddle the line fill it with their own nets. In p7 lane 0 lies wholly above the
line and lane 1 below it, but the delay lines of streams 2 and 3 sat across it (43 to 49% of their
cells above), and lane 1 reached up to it.

Counted by touch, lines at y = 600, 680, 800 and 880 um ran at 90 to 104% of their supply. Across
gcell edges they carry 57 to 66%, so the middle row as a whole is not full.

Trials
------

f1 held each lane, with the delay lines of its two streams, in a region of its half of the centre
slot (``odb::dbRegion`` with a group and a power domain, which is how the placer reads a region).
The placer's overflow in each region stayed at 6.48 from the first Nesterov iteration to the
2,340th, while its density penalty grew to 1e20, so the trial was stopped. The placer reported the
regions' utilization as -328%, with more fixed area than the region holds::

    [INFO GPL-0015] Region area:                211947.880 um^2
    [INFO GPL-0017] Fixed instances area:       250617.862 um^2
    [INFO GPL-0019] Utilization:                  -328.207 %

An exclusive region type gave the same. f2 instead held a band 40 um high across the middle of the
slot to 10%. f3 starts each lane and its delay lines in its half, scaled into an area that holds its
cells at 70% with the placer's padding, 22 um clear of the centre banks' pin edges, and lets the
placer go on from there (the flow of commit 3da5f48).

=====  ===================================  ======  ==================  ======  ======  ==================  ====  ======
Trial  Placement                            Placed  Density mean,       Tree    Over-   By layer            Wire  Grt
                                            WNS     p90, max (> 0.7)    WNS     flow    (met1 to met4)      (m)   WNS
=====  ===================================  ======  ==================  ======  ======  ==================  ====  ======
p7     flow of c7e10ca                      -1.19   .42 .69 .81 (59)    +0.113  3,764   1044 1974 502 244   4.07  -2.723
f1     lanes in placer regions              --      --                  --      --      stopped             --    --
f2     p7, band across the slot at 10%      -1.48   .42 .71 .86 (81)    +0.105  6,711   1593 3934 618 566   4.18  -1.502
f3     p7, lanes started in their halves    -0.80   .42 .68 .80 (56)    +0.103  3,110   981 1399 530 200    3.88  -1.341
=====  ===================================  ======  ==================  ======  ======  ==================  ====  ======

The band of f2 emptied the line at y = 738 um (58%), but the lines above it rose to 115 and 118%
and overflow nearly doubled. f3 has the least wire length of all trials, 0.4 ns more placed slack
than p7 and 1.4 ns more on the global routes, but 10 ps less after the tree and 28 more tracks of
met3 overflow. f3 also routes with the router's grid at the die's origin, where p7's guides lie on
3.0 + 6.9k um, since the flow stopped passing ``-grid_origin`` (commit 0eded3c). Routed again at
the die's origin, p7's clock-tree database (trial p7o0) gave the same overflow, 3,764, and the same
wire length, 4,072,483 um, with its guides on multiples of 6.9 um, so the grid origin moves only
the guides that the router writes, and f3 differs from p7 in its seeding alone. The gain from
3,764 to 3,110 is still within the spread of a third that we see between placements of one
setting (``placement_attempts.rst``). In f3 the delay lines of
streams 2 and 3 have 12 to 19% of their cells above the line.

Demand against supply at the cuts, as global-route guides across a gcell edge against the tracks
after the cuts. Each line is moved to the nearest gcell edge of its trial's grid (p7's edges lie
3.0 um off the others):

=============================  =====  =====  =====  ======
Cut                            p7     f2     f3     Supply
=============================  =====  =====  =====  ======
upper channel, x = 400         156    121    148    274
upper channel, x = 1176        195    187    199    274
upper channel, x = 2000        150    159    141    274
lower channel, x = 400         110    113    112    255
lower channel, x = 1176        158    166    174    255
lower channel, x = 2000        140    140    146    255
middle row, y = 600            1302   1358   1220   2300
middle row, y = 680            1347   1426   1330   2300
middle row, y = 738            1508   1083   1416   2300
middle row, y = 800            1343   1638   1390   2300
middle row, y = 880            1484   1577   1382   2300
west channel, y = 1250         277    287    252    333
west channel, y = 230          276    304    243    333
east channel, y = 1250         185    186    151    333
east channel, y = 230          282    294    293    333
=============================  =====  =====  =====  ======

No cut is over its supply. The first count, by touch, had put the middle row at 82 to 118% and
the channels' middles in f2 and f3 at 128 to 136%, which this count does not bear out.

Where the overflow lies
-----------------------

The global router's congestion report names each overflowed gcell and the nets through it. By
region:

=====================================  =====  =====  =====
Region                                 p7     f2     f3
=====================================  =====  =====  =====
inside banks                           2,060  4,128  1,658
lower channel, middle                  435    574    458
lower channel, east arm                269    442    332
centre slot                            405    430    305
upper channel, middle                  220    217    64
east channel beside the bottom row     141    359    74
upper channel, arms                    137    163    143
other                                  97     398    76
total                                  3,764  6,711  3,110
=====================================  =====  =====  =====

The overflow inside banks comes from few nets: 181 in p7 and 144 in f3, each drawn straight through
a bank for up to 63 gcells, where a detour would run through the full lower channel or the east
channel beside it (banks 3, 7, 6 and 5 hold 603, 531, 294 and 212 of f3's). Outside the banks the
lower channel, 94.06 um high against the upper channel's 100.96 um, holds the most, in gcells one or
two tracks over a capacity of 15 to 18. In f3's lower channel the overflowed gcells of its middle
carry the pass-through bus where it crosses the channel in the west vertical channel, and the
alignment's and ingress's own nets, and those of its east arm carry lane 1's nets, the
interpolator's output nets and the read data of banks 5 and 7. The nets through banks include the
clock port's net (60 gcells, from its buffer at the south edge's east mouth to the tree's root in
the centre slot), the nets from the air-time input buffers at that mouth to their registers in the
lower channel at x = 1,080 to 1,115 um (41 to 60 gcells each, straight up through bank 3), and nets
of bank 5's read registers. The air-time registers feed the ingress and the alignment at the west
side, so the west mouth of the south edge, beside the pass-through's output, would put them next to
their loads.

Where it stands
---------------

The flow keeps f3's seeding (commit 3da5f48). Routability (zero overflow under the calibrated
supply) has now been missed by three different placements and by the units' floorplan, with f3's
3,110 as the best figure, and it stays in ``signoff/pending``. The first reading of this study, that
the middle row binds as a whole and no arrangement of units can relieve it, rested on the count by
touch and is withdrawn. The overflow is local: the lower channel and the centre slot, and the nets
that the router draws through the banks beside them. Detailed routing goes on from the flow of
3da5f48 and its successors, since ECOs, hand-off and the release need a routed database of the
current design.

Trial s1 (at 3 threads) then acted on that: the middle row one gcell higher, which makes the
lower channel 100.96 um high and the upper one 94.06 um, and the air-time ports moved from the south
edge's east mouth to its west mouth, after the pass-through's outputs. It placed at -1.10 ns and
overflowed by 4,115 (met1 869, met2 2,304, met3 522, met4 420; wire 4.00 m; -1.521 ns on the global
routes), more than f3, with 605 in the lower channel's middle and 583 in the centre slot, so it
was not adopted. f3's placement was then routed in detail (``route_seeded.rst``): 2,260 router
markers after eight iterations, where the clean run had 29,752 after seven.

Not done: a detailed route of f1, f2 and s1, and any trial with the crossbar or the FIFOs placed by
stream.
