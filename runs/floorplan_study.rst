Floorplan study inside the outline
==================================

Three placements in the 3 x 3 bank grid missed zero global-routing overflow under the calibrated
supply (``placement_attempts.rst``), so the plan called for a floorplan inside the outline. The
outline admits no other bank grid (plan, Floorplan, "Bank grid in the outline"): eight banks stand
in rows of three, three and two, and the row of two in the middle leaves 962 um of free width for
every route between the upper and lower halves. This record looks at what crosses that width and
at three ways of placing units in it. Each trial is the netlist of ec49e60 placed, with its clock
tree and global routing, in a build of its own at 7 threads. Slacks are at the slow corner.

What crosses the middle row
---------------------------

Trial p7 (the flow of c7e10ca) has 2,479 global-route guides across the line y = 738 um between the
middle banks, against 2,300 tracks after the cuts (met2 2,072 against 1,464, met4 407 against 836).
We sorted the nets behind them by the units of their pins (``u_hbi`` split into its lanes, the delay
lines and the rest):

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

Lines at y = 600, 680, 800 and 880 um ran at 90 to 104% of their supply, so the whole middle row is
close to full, and on every line the global router put 120 to 142% of met2's supply on met2 while
met4 stayed at 42 to 50%.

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
and overflow nearly doubled. f3 is better than p7 in every column: the least wire length of all
trials, 0.4 ns more placed slack, and 1.4 ns more on the global routes. In f3 the delay lines of
streams 2 and 3 have 12 to 19% of their cells above the line.

Demand against supply at the cuts (global-route guides against tracks after the cuts):

=============================  =====  =====  =====
Cut                            p7     f2     f3
=============================  =====  =====  =====
upper channel, x = 400         80%    60%    66%
upper channel, x = 1176        71%    128%   131%
upper channel, x = 2000        79%    86%    78%
lower channel, x = 400         55%    59%    58%
lower channel, x = 1176        62%    136%   136%
lower channel, x = 2000        76%    75%    88%
middle row, y = 600            90%    100%   82%
middle row, y = 680            93%    97%    91%
middle row, y = 738            108%   58%    104%
middle row, y = 800            93%    115%   105%
middle row, y = 880            104%   118%   102%
west channel, y = 1250         92%    94%    84%
west channel, y = 230          86%    101%   75%
east channel, y = 1250         75%    83%    62%
east channel, y = 230          125%   139%   123%
=============================  =====  =====  =====

In f3 the lane seeding left the middle row as full as before (82 to 105%), and the horizontal
channels' middles, beside the centre banks' pins, rose from 62 to 71% to 131 and 136%. At
y = 738 um the nets of lane 1 fell from 405 guides to 222, but those of the FIFO of stream 2 and of
the bank arbiter, which now straddle the line, rose from 239 to 296 and from 165 to 256. At
y = 800 um the read crossbar's own nets take 813 guides.

Where it stands
---------------

The flow keeps f3's seeding (commit 3da5f48). No arrangement of units tried brings the middle row
under its supply. Whichever unit stands on a line fills it with its own nets: the lanes, then the
FIFOs and the arbiter, and the crossbar, whose bank inputs each fan out to the multiplexers of all
four streams. Routability (zero overflow under the calibrated supply) has now been missed by three
different placements and by the units' floorplan inside the only grid the outline allows. It stays
in ``signoff/pending`` with f3's 3,110 as its best figure, and detailed routing goes on from the
flow of 3da5f48, since ECOs, hand-off and the release need a routed database of the current design.

Not done: a detailed route of f1 to f3, and any trial with the units of the crossbar or the FIFOs
placed by stream.
