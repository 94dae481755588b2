Global routing over the banks
=============================

Global routing only, on the placed databases named, with 3 to 5 threads. Overflow is the
router's total after its 30 extra iterations.

With no layer adjustment, ``place_19taps_ks`` left 503 overflowed gcells, and 441 of them had a
capacity of 0, at x = 1600 to 1800 um and y = 300 to 700 um, inside banks 5 and 7. The guide of
``bank_read_data[175]`` runs on met1 from x = 1635 to 1745 um at y = 324 um, 111 um inside bank 5.
The SRAM's LEF leaves gaps in its met1 to met4 obstructions, which the router takes as free
tracks, so it cuts across the banks and overflows only where it enters them::

    violation type: Horizontal congestion
        srcs: net:bank_read_data\[175\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (1649.1000, 324.3000) - (1656.0000, 331.2000) on Layer -

The cuts of 0.45, 0.35, 0.1 and 0.1 on met1 to met4 made it far worse (28,573), since the channels
then lose half their met1 and met2 tracks, and the met1 and met2 usage is already 50% at no cut.
The fix is a region adjustment of 1.0 on met1 to met4 over each bank, less one gcell (7 um) at its
edges where the pins are.

==========================  ===============  ========  =========================================
Placement                   Adjustment       Overflow  Where
==========================  ===============  ========  =========================================
``place_19taps_ks``         none             503       inside banks 5 and 7, at the lower
                                                       east crossing
``place_19taps_ks``         0.45/0.35/0.1    28,573    everywhere in the channels
``place_crossings``         none             51        channels and crossings
``place_crossings``         banks closed     56        channels and crossings
``place_ties``              banks closed     22        gcells that straddle a bank's edge
==========================  ===============  ========  =========================================

The 22 that remain are one track each in the gcell rows at y = 434.7 um and 945.3 um, which hold
the top edges of banks 5 and 7 (0.8 um above the 6.9 um grid), at data pins (``macro_data[17]``)
and at the tie nets of the top-edge pins. Met1 to met4 usage is 47%, 46%, 36% and 19%. The
routing stage goes on to detailed routing with this overflow and reports it, and the detailed
router's violation count is the check.
