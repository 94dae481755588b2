Channel crossings held: runs crossings_west and crossings4
===========================================================

Cause
-----

Run ``route_diodes`` (commit 1881641, ``runs/route_light.rst``) stopped its detailed route after ten
iterations with 2,411 markers, 1,853 of them in the square where the west vertical channel meets
the lower horizontal channel, and 211 where the east vertical channel meets it. The router's count
per 80 um bin after its last iteration, from its report (bins with markers only)::

    y \ x    640   720   800   880  ...  1600
    480      130   687   516    13        211
    400        .    97   409     .          .

Global placement had packed the west crossing with the alignment unit (13,537 um2 of its 33,343 in
a 200 um square around the crossing), the ingress and the pass-through. Cell area per 40 um bin of
its placed database, in percent (the crossing is x 705 to 825, y 445 to 520)::

    y \ x    680   720   760   800   840   880
    560       41    64    70    76    66    66
    520       34    55    71    74    58    62
    480       54    64    71    70    66    72
    440       44    61    83    67    52    64

The west channel beside the top and bottom bank rows was already held to 20% for the
pass-through bus, whose 136 wires take about 42% of its vertical tracks after the global router's
cuts (260 met2 tracks at 80% and 130 met4 tracks at 90% in the channel's 120 um). The crossings,
which also carry the horizontal channels' buses, were not held at all.

Fix
---

``flow/fhb/pre_place.tcl`` puts a density blockage over each crossing named in ``held_crossings``
(``flow/fhb/setup.tcl``) for global placement, at ``crossing_density`` of 20%, the pass-through
channel's own limit. The blockages go with the other placement blockages before repair and
legalization. A crossing's name that the script does not know stops the stage (seen on
``west_middle``).

Trials
------

Both trials ran ``make signoff THREADS=7`` in clean clones, side by side, from the floorplan on,
with synthesis taken from ``route_diodes``'s build (same netlist and stamps). Figures at ss in
``func``; placement with ideal clocks and placement parasitics, the tree with placement parasitics,
global routing on its own parasitics.

=================================  ==============  ===============  ===============
Figure                             route_diodes    crossings_west   crossings4
=================================  ==============  ===============  ===============
Commit                             1881641         8061fb5          090b11d
Crossings held                     none            west lower and   all four
                                                   upper
Cell area at placement (um2)       498,253         498,913          500,051
Placement setup WNS (ns)           -0.30           -0.64            -0.74
Tree: setup, hold ss, hold ff      +0.116,         +0.101,          +0.138,
(ns)                               +0.191, +0.041  +0.202, +0.043   +0.214, +0.044
Global route overflow              337             234              176
Gcells over in the report          463             287              192
Before repair: setup ss, hold ff   -5.324, -0.344  -1.824, -0.143   -1.422, -0.175
After the stage: setup ss          -0.332          -1.427           -0.463
After the stage: hold ss, ff       +0.097, +0.006  +0.185, -0.173   +0.229, +0.029
Jumpers, diodes                    226, 403        232, 472         260, 466
=================================  ==============  ===============  ===============

Placement's worst path in both trials is the core reset's recovery at ideal clocks, which the
tree's balancing closes (setup after the tree is positive in both). In ``crossings_west`` the
global-route stage's hold repair gave up (RSZ-0064, 146 endpoints at ff) and left -0.173 ns at
ff, and setup after the stage was -1.427 ns; it was stopped at the start of its detailed route.
``crossings4`` goes on to the detailed route and sign-off; main takes its setting
(merge commit c60ffc2).

Cell area per 40 um bin at the west crossing in ``crossings4``'s placed database, in percent::

    y \ x    680   720   760   800   840   880
    560       41    60    80    79    71    64
    520       38    69    75    74    66    69
    480       41    21    31    48    74    65
    440       16    10    25    45    54    61

The crossing itself fell to 10 to 48%; the alignment unit moved about 30 um north and east, and
the bins just north of the crossing, inside the centre slot's west strip, rose to 74 to 80%.
Gcells over capacity in global routing's report, per 80 um bin (named by its lower left corner):

=============  ============  ==============  ==============  ==============
Bin (x, y)     Where         route_diodes    crossings_west  crossings4
=============  ============  ==============  ==============  ==============
640, 480       west arm      37              15              7
720, 480       west cross.   21              15              10
800, 400       west cross.   43              1               2
1600, 480      east cross.   30              27              5
1680, 480      east arm      45              8               2
1680, 400      east arm      32              22              11
=============  ============  ==============  ==============  ==============

Trial passslot: the centre slot's west strip held to 50%
--------------------------------------------------------

In ``crossings4``'s detailed route the markers left the crossing for the centre slot's west strip
just north of it, the west channel's section beside the middle row, which the pass-through also
crosses. After the router's third iteration (10,762 markers against 11,987 on ``route_diodes``)
the crossing's two 80 um bins held 401 and 537 (1,743 and 1,203), and the two bins north of them
648 and 386 (545 and 201). Trial ``passslot`` (commit 9125752, ``make signoff THREADS=7`` in a
clean clone) held that strip to 50% as well (``pass_slot_density``).

Its placement (498,626 um2, setup -0.61 ns at ideal clocks) took the strip down to 30 to 60%, but
the logic went just east of it: 40 um bins at x 920 to 1160 reached 81 to 88%. The tree gave +0.094
ns of setup and +0.201 and +0.045 ns of hold at ss and ff. Global routing overflowed by 158, and
after the stage setup at ss read -5.599 ns, on the core reset's recovery path to a DUC output
register through a 0.283 pF single-fanout net, with hold at +0.247 and +0.006 ns; 246 jumpers and
530 diodes. The detailed router's first two iterations counted 47,891 and 33,620 markers
(``crossings4``: 46,044 and 32,489), with the strip's bins down and the centre's up (529 and 560 at
x 1040, y 720 and 800, after the first iteration). The run was stopped in the router's third
iteration, to free its cores for the next trial.

What the three placements share
-------------------------------

Global placement's log of ``crossings4`` gives the cause of the dense bins. With the blockages
counted, the free area is 688,658 um2 for 542,504 um2 of cells with the placer's padding, so the
target density of 0.60 cannot be met: the placer raises it to 0.79 (GPL-0302) and 0.81 after its
timing-driven resizing, and stops at its default overflow of 10%. The centre slot holds 359,874
um2 of the 500,051 (72%), a mean of 64.5% of its area, and the residual overflow gathers in
40 um bins at 75 to 88%, where the router's last markers lie. Holding one channel harder only moves
that overflow into the slot.

Trial overflow5: global placement to 5% overflow
------------------------------------------------

Trial ``overflow5`` (commit 06e7fc1, ``crossings4``'s settings, ``make signoff THREADS=8`` in a
clean clone) let global placement run on to 5% overflow (``-overflow 0.05``, iteration 448 in
place of 380), to spread the residual overflow. The placer set the same targets (0.79, then 0.81),
and the 40 um bins did not change in kind: rows of 80 to 91% remain at y 720 and y 840 to 880,
where the four streams' FIFOs (scan flops and read multiplexers) and delay lines lie. Placement
setup -0.79 ns (TNS -5.34) at ideal clocks, 500,495 um2; the tree +0.047 ns setup, +0.211 and
+0.042 ns hold. Global routing overflowed by 228 (``crossings4`` 176), and after the stage setup
read -0.211 ns at ss and hold -0.197 ns at ff, which the stage's hold repair left (RSZ-0064); 274
jumpers and 477 diodes. It was stopped there.

Run crossings4 to sign-off
--------------------------

``make signoff THREADS=7`` of ``crossings4`` (commit 090b11d) ran on: detailed route 6,487 s
(ten iterations; ``route_diodes`` 7,587 s), antennas 17 s, extraction 102 s, ECO 59 s, final 127 s,
GDS 13 s, 8,729 s to the GDS in all; sign-off 1,092 s, release bars 1,040 s.

The router's counts by iteration were 46,044, 32,489, 30,055, 10,762, 5,781, 4,109, 3,028, 2,376,
1,695 and 1,279 (``route_diodes``: 45,929 to 2,411). Of the last 1,279, 688 lie in the four 80 um
bins at x 720 to 880, y 480 to 640 (the west crossing and the strip north of it) and 382 in
the centre slot at x 880 to 1120, y 720 to 880::

    y \ x    720   800   880   960  1040
    800        .     .    65    33    49
    720        4    77    49    84   100
    560      325   170     .     .     .
    480      104    89     6     .     .

With over 500 markers left, the antenna and ECO stages repaired nothing again.

===============================  ===========================  ===========================
Sign-off item                    route_diodes (1881641)       crossings4 (090b11d)
===============================  ===========================  ===========================
Router markers                   2,411                        1,279 (1,217 by sign-off)
Shorts between nets (routing)    615                          259
DRC markers                      499                          398 (m1.2 288, m2.2 77)
LVS shorts                       85                           58
Antenna nets                     181 (403 diodes)             207 (466 diodes)
Setup at ss, func                -1.159 ns, 46 endpoints,     -2.065 ns, 70 endpoints,
                                 TNS -14.22                   TNS -29.37, lane 0's
                                                              multiplier 4 to high_group
Setup at tt, ff                  +4.202, +4.896               +3.744, +4.454
Setup in shift (ss, tt, ff)      +2.618, +8.116, +10.130      +2.583, +8.094, +10.142
Hold at ss, tt, ff               +0.224, +0.108, +0.027       +0.189, -0.019, +0.0003
Clock insertion at ss, skew      4.007 ns, 1.116 ns           4.211 ns, 1.288 ns
Port skew at ss, tt              0.705, met                   0.970 (59 of 560), 0.560
Clock-pin slew at tt             148.5 ps                     142.3 ps
Slew over (ss), capacitance      179, 56                      201, 57
Wire length                      2.94 m                       3.00 m
Static IR drop                   0.078%                       0.073%
Power at tt                      117.8 mW                     118.1 mW
===============================  ===========================  ===========================

The routing classes gained: half the markers, shorts and LVS shorts, a fifth fewer DRC markers.
Timing lost: the worst setup path runs through ``u_hbi/g_lane[0].u_lane/_3714_``, whose routed net
of 163.6 fF gives a slew of 5.04 ns at ss; the hold miss at tt is ``bank_address[64]`` into bank 7's
``addr0[1]`` (-0.019 ns, typical-only SRAM model: an estimate); the DUC output registers of lane 1
are clocked late again (``duc_data[117]`` at 5.181 ns against a mean of 4.211). All of them are
what the ECO stage repairs or would have to repair, and it ran on neither route. The sign-off
verdict against ``route_diodes``'s pending list was SIGNOFF FAIL (21 passed): besides the misses
above, rows with nothing left under them (met3 and met4 shorts, m2.1) and the record.
With the pending list brought to this run (``signoff/pending``), ``signoff run signoff/fhb.toml
--record`` on the same databases, in the run's clone at 7 threads, read SIGNOFF OPEN in 1,157 s:
21 passed, every miss pending, and ``runs/signoff.csv`` renewed.

The rest of that ``make signoff``: the release bars read SIGNOFF FAIL (21 passed), as they must with
items open; ``fhb_ihp`` (lock, design, bench, size) 3 passed. The own checks passed on the run's
databases: port check (and its test failed on the foreign cell), floorplan check and clock report
(each test failed on its broken input), four-state reset check (its test too), scan shift through
all nine chains of ``final.odb`` (SCAN-CHECK PASS), and the bench on the IHP netlist (eight runs;
its test failed on the inverted crossbar gate). ``check-scan-test`` stopped before it could break a
chain: the check picks the scan net to cut from each chain, and on this placement chain 1 had no
plain-named net that joined only two flops, so the test had no input and failed with a Python
``StopIteration``. Commit bc04c70's choice also takes a plain-named scan net with other loads where
a chain has no two-pin one. With it, on this run's ``final.odb``, ``make check-scan
check-scan-test`` gave SCAN-CHECK PASS, cut chain 1 at
``u_hbi/g_lane[0].u_lane/pair_sum[0][45]`` (net3145), and the check failed on the cut netlist
as it should (``SCAN-CHECK FAIL chain 1 never delivers the marker``), in 215 s. The check-clock
report on the routed database kept every read-data register before its bank's ``clk0``, least
margin 0.145 ns at ff (bank 2), and every ``addr0`` pin within 40 ps at ss (worst 39.4 ps, an
estimate). ``make views views-test`` took 564 s: GDS-CHECK and LEF-CHECK PASS, every model within
1.2 ps of flat timing at ss, tt and ff (VIEWS-COMPARE PASS), each view's test failing on its broken
input.

Trials on crossings4's routed database
--------------------------------------

Both ran outside the flow's stamps, in scratch folders, on copies of the run's databases, at 8
threads.

``continue``: the detailed router called again on ``5_2_route_before_antennas.odb`` (1,279 markers),
first with four iterations, then with twenty on its result. Each call starts again from the first
iteration's schedule, and on a route with nothing changed the first three iterations moved no
marker (about a minute each). From the fourth on the count fell by 3 to 12% an iteration: 1,279,
1,120 (first call, 538 s); then 1,120, 1,081, 978, 948 in the second call's fourth to seventh
iterations, about three minutes each, when it was stopped. At that rate the route would need some
fifteen more iterations to come under 500.

``eco_wl``: the ECO stage (``flow/lib/eco.tcl``) on the run's ``5_route.odb`` and SPEF with the
marker limit raised from 500 to 2,000 in a scratch copy of ``flow/lib/reroute.tcl``. Its
``repair_design -max_wire_length 250`` found 66 slew and 13 capacitance misses but inserted 813
buffers on 843 nets, most of them for the wire-length limit on long routed nets; setup repair
resized 77 cells and hold repair added 17 buffers. 954 cells were new or resized and the wires of
1,205 nets were destroyed, and the router's first iteration after them counted 44,095 markers,
the whole die's first-iteration count again. It was stopped there. The global-route stage already
repairs without the wire-length limit (commit 1881641); the ECO stage did not.

``eco_nowl``: the same, with ``repair_design`` without the wire-length limit in the scratch copy of
the stage. It resized 57 cells, inserted 8 buffers on 72 nets, resized 69 more for setup and added
18 hold buffers: 143 new or resized cells, the wires of 405 nets destroyed. The router's five
iterations counted 5,642, 2,452, 2,223, 1,515 and 1,292 markers (1,292 against the 1,279 it
started from), and the ECO stage reported 224 antenna nets (207). On its fresh extraction setup at
ss read -11.173 ns (TNS -909.3 ns; -2.065 before), worst from lane 1's ``coefficient[87]``, whose
rerouted net now carries 0.272 pF, through multiplier 4, with several rerouted nets of 0.16 to
0.49 pF on the path; hold +0.241 ns at ss and +0.048 ns at ff. On this route the repaired nets
cannot be routed again without long detours, which confirms the stage's marker limit of 500 as a
bound that holds here. The ECO stage now repairs without the wire-length limit (commit ea459a9), as
the global-route stage does; the limit is unchanged.

Trials arms40 and nopad: more free area or less padding in global placement
---------------------------------------------------------------------------

Both aim at the centre slot's residual overflow (above): with the crossings held, the placer's
padded cells fill 79% of the free area, it raises its target to 0.81, and its last overflow
gathers in 40 um bins of 75 to 88%. Each ran ``make grt THREADS=4`` in a clean clone of its trial
branch, side by side, from synthesis on; ``crossings4``'s figures are those of ``make signoff
THREADS=7`` on a clean clone of commit 0ea5ebc (run ``r12``, which reproduced ``crossings4``'s
placement, tree and global routes to the figure).

``arms40`` (trial/arms40, commit 0045dfc): the horizontal channels' arms beside the middle row's
banks held to 40% in place of 25% (``channel_end_density``), for more free area. ``nopad``
(trial/nopad, commit ab52a71): no padding in global placement (``place_padding`` 0 in place of
one site a side); legalization still pads the multipliers and the read crossbar.

Cell area per 40 um bin of each placed database (``3_place.odb``), counted over the whole die by a
script outside the repository (standard cells and taps, macros left out):

=================================  ===============  ===============  ===============
Figure                             crossings4       arms40           nopad
=================================  ===============  ===============  ===============
Placer's target density            0.809            0.772            0.643
Cell area at placement (um2)       500,051          506,157          502,258
Placement setup WNS (ns)           -0.74            -2.79            -1.93
Bins over 70, 75, 80, 85%          124, 66, 19, 4   88, 44, 14, 0    83, 22, 1, 0
Fullest bin                        90%              84%              82%
Global route overflow              176              872              317
After the stage: setup ss (ns)     -0.463           -0.106           -1.562
After the stage: hold ss, ff (ns)  +0.229, +0.029   +0.187, -0.073   +0.250, -0.119
Stage times: place, tree, global   522, 117, 336 s  498, 144, 533 s  559, 146, 507 s
route                              (7 threads)      (4 threads)      (4 threads)
=================================  ===============  ===============  ===============

Global-route overflow by 80 um bin (the stage's congestion report, the five largest bins; x, y of
the bin's lower left corner in um):

- ``crossings4``: 207 in all, spread thin: (480, 880) 19, (1680, 400) 13, (400, 880) 13,
  (720, 480) 11, (240, 880) 10.
- ``arms40``: 1,283; the arms that it opened filled and overflowed: (640, 480) 132, (1680, 480)
  103, (1680, 400) 97, (640, 560) 87, (560, 480) 70.
- ``nopad``: 583, at the east end of the lower channel, where lane 1 meets the east crossing:
  (1680, 480) 69, (1680, 400) 58, (1600, 480) 46, (1360, 400) 29, (1280, 400) 27.

``arms40`` is rejected: the arms took logic, as they did at 75% (``runs/placement_attempts.rst``),
and overflowed five times as much. ``nopad`` did what it was for in the slot (one bin over 80%,
against 19) but packed the lanes: each lane's starting region is sized from its cells' padded
area (``lane_region_density``, ``flow/fhb/pre_place.tcl``), and without padding the regions shrank
from 148,320 to 117,262 um2 of cells a lane and began 160 um further east (lane 1 at x = 1,028 in
place of 864 um). Its worst path after the stage runs through lane 1's multiplier 4, on weak
drivers with slews of 1.0 to 1.1 ns. Trial ``nopad2`` (branch trial/nopad2, commit 25a3556) drops
the padding and keeps the lanes' starting regions at ``crossings4``'s size (density 0.553).

Trial nopad2: no padding, the lanes' regions kept
-------------------------------------------------

``make signoff THREADS=7`` in a clean clone of trial/nopad2 (commit 25a3556), beside run ``r12``.
The lanes started where ``crossings4``'s did (lane 1 at x = 863 um), the placer's target was 0.643,
and the slot came out as even as ``nopad``'s: no 40 um bin over 80% (19 in ``crossings4``), 20 over
75% (66), fullest 80%; 500,953 um2 of cells, placement setup -1.71 ns at ideal clocks. Global
routing overflowed by 233 (``crossings4`` 176), 350 in the congestion report, most of it again in
the lower east, where lane 1 meets the east crossing: (1600, 480) 29, (1600, 400) 26, (1680, 480)
24, (1680, 400) 24. Setup at ss read -1.567 ns before the stage's repair (``crossings4`` -1.422),
-2.144 after its incremental route (-1.215) and -4.052 ns after the jumpers and diodes (-0.463,
TNS -45.84), worst through lane 1's multiplier 4, whose ``_2335_`` (nand2_1) drives 0.148 pF at a
slew of 2.35 ns; hold +0.240 and +0.043 ns at ss and ff; 237 jumpers, 499 diodes.

Its detailed route, started by the same ``make signoff``, counted 51,607, 36,468, 35,170 and 17,203
markers in its first four iterations, against 46,044, 32,489, 30,055 and 10,762 for
``crossings4`` (reproduced to the marker by ``r12``). An even slot did not help the router: the
whole die counted 12 to 17% more in the first three iterations and 60% more in the fourth, which is
where the router has settled most of the die. It was stopped there, in its fifth iteration.

Where the lanes' multipliers lie
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes' multipliers do not stay in the centre slot. Their cells' 5th to 95th percentile of
position in ``crossings4``'s placement (``r12``'s ``3_place.odb``, script outside the repository;
the centre slot is x 835 to 1,518 and y 530 to 946 um, the vertical channels run at x 705 to 825
and 1,528 to 1,648, the horizontal ones at y 445 to 520 and 956 to 1,037):

========  ==========================  ==========================
Lane      multiplier 1                multiplier 3
========  ==========================  ==========================
0         x 749 to 1,030, y 936 to     x 1,537 to 1,895, y 979 to
          1,338 (the upper channel     1,371 (the east channel
          and the west channel         beside the top row and the
          beside the top row)          upper east arm)
1         x 1,301 to 1,619, y 715 to   x 1,455 to 1,993, y 465 to
          832                          609 (the lower channel and
                                       its east arm)
========  ==========================  ==========================

Lane 0's multiplier 4 reaches y = 1,455 in the east channel as well. Held to 20 and 25%, the
channels and arms still take enough of a multiplier to stretch it over hundreds of microns. The
worst setup paths of ``crossings4``'s sign-off (lane 0's multiplier 4 through ``_3714_``, 163.6 fF)
and of this trial's global-route stage (lane 1's multiplier 4 through ``_2335_``, 0.148 pF) run
through the lanes on minimum-size cells driving such loads; whether each of those nets is
stretched by the spread was not checked net by net.

Run route14: fourteen iterations, one antenna round, the ECO not kept
---------------------------------------------------------------------

``make signoff THREADS=7`` on a clean clone of commit 0ea5ebc (the flow of commit d465e6f: fourteen
detailed-route iterations), run ``r12`` on a fresh machine with an empty build folder. Synthesis,
placement, the tree and global routing reproduced ``crossings4`` to the figure (500,051 um2,
overflow 176, setup -0.463 ns and hold +0.229 and +0.029 ns after the global-route stage, 466
diodes), and so did the router's first ten iterations. Stage times at 7 threads: placement 522 s,
tree 117 s, global route 336 s, detailed route 5,453 s. ``runs/route14_congestion_map.txt`` is the
density and overflow map of its global routes (``scripts/congestion_map.tcl`` on ``5_1_grt.odb``,
40 um bins: mean density 0.49 of the free area after repair, 90 bins over 0.8; overflow 207 in 192
gcells, 9 of them inside banks).

The router's counts by iteration, with each iteration's time::

    iteration   0       1       2       3       4      5      6      7      8      9
    markers     46,044  32,489  30,055  10,762  5,781  4,109  3,028  2,376  1,695  1,279
    minutes     6.3     6.7     6.6     9.6     5.4    4.0    3.1    2.9    5.4    7.2

    iteration   10     11     12     13
    markers     706    444    285    205
    minutes     5.5    8.6    9.3    7.9

Of the last 205, 163 lie at the west crossing and in the strip north of it (80 um bins at x 720
and 800, y 480 and 560: 18, 60, 26, 59), 36 in the centre slot's FIFO rows (x 880 to 1,040, y 720
to 800); 161 are on met1 (87 spacing, 74 shorts), 43 on met2.

The antenna stage of that commit ran two rounds. The first put 219 diodes on 208 nets and its
incremental route (five iterations of the router's schedule from the start) came back to 284
markers: 2,737, 747, 613, 319, 284. The second found 19 nets over the rule, could give 5 pins on 4
of them a diode (the rest had theirs), and its route went 743, 590, 590, 556, 551: 15 antenna nets
were left and the route was over the ECO stage's limit of 500, so the ECO repaired nothing. Commit
60fd27c runs a later round only if the last one's route came back to no more markers than the stage
started from; the stage, run again on the same route, stopped after the first round with 284
markers and 19 antenna nets (499 s).

With 284 markers the ECO stage ran. On extracted parasitics setup at ss read -1.660 ns and hold
+0.177 and +0.016 ns at ss and ff. The repair resized 56 cells and put 7 buffers on 65 nets for
slew and capacitance, resized 70 cells for setup and added 18 hold buffers: 142 new or resized
cells, the wires of 402 nets destroyed. Its route counted 4,737, 1,555, 1,341, 747 and 666 markers
(522 s), and on fresh extraction setup at ss read -12.092 ns (TNS -957.6 ns), worst through
``u_align/_2427_``: legalization had moved the resized cell from (839.5, 564.6) to (855.6, 586.3)
um inside the alignment unit's packed strip, and the router took its net of three pins within 100
um around the strip, at 0.719 pF and a slew of 13.3 ns. Hold was +0.239 and +0.049 ns. As with
trial ``eco_nowl`` on ``crossings4``'s route, the repaired nets in the strip cannot be routed again
without long detours. Commit f00d330 keeps an ECO only if setup at ss is no worse than before it,
less the repair margin of 0.05 ns, and the route is within the marker limit; here it was not kept,
and the routed database went on unchanged (``5_3_eco_summary.rpt``: "ECO not kept"). The stage
took 666 s. Final 83 s, GDS 8 s.

Sign-off of ``route14`` (``make signoff``, against ``crossings4``'s pending list): SIGNOFF FAIL, 21
passed, in 654 s; routing, drc and record failed (rows with nothing left under them, and the
record's figures), antenna, lvs, slack, clocks and electrical open. With the pending list brought
to this run, ``signoff run signoff/fhb.toml -j 7 --record`` in the run's clone read SIGNOFF OPEN: 21
passed, every miss pending, ``runs/signoff.csv`` renewed. The release bars read SIGNOFF FAIL (21
passed) in 651 s, as they must with items open; ``fhb_ihp`` (lock, design, bench, size) 3 passed.
The own checks passed on the run's databases, each test failing on its broken input: port check,
floorplan check, clock report (every read-data register before its bank's ``clk0``, least margin
0.145 ns at ff and 0.383 ns at ss, bank 2; every ``addr0`` pin within 40 ps at ss, worst 39.4 ps,
estimates), four-state reset check, scan shift through all nine chains of ``final.odb`` (its test
cut chain 1), and the bench on the IHP netlist (eight runs).

The first call of ``make views`` after the ECO stage's change at commit 4ad8701 (the copied
database now carries the stage's date; at f00d330 make took the copy for older than its parasitics
and built the stage again) ran the ECO stage again, which again was not kept, and the final stage;
``final.def`` came out the same to the byte (MD5 7b68e3eb...). ``make views views-test THREADS=7``
then gave GDS-CHECK and LEF-CHECK PASS and every timing model within 1.4 ps of flat timing at the
ports (ss 1.4, tt 0.8, ff 0.6 ps; VIEWS-COMPARE PASS), each view's test failing on its broken
input; the views took 15 s for the abstract and 39 to 49 s for each corner's model, the flat
timing 38 to 40 s a corner; the GDS is 87.4 MB.

===============================  ===========================  ===========================
Sign-off item                    crossings4 (090b11d)         route14 (0ea5ebc, 60fd27c,
                                                              f00d330)
===============================  ===========================  ===========================
Router markers                   1,279 (1,217 by sign-off)    284 after the antenna round
                                                              (270 by sign-off)
Shorts between nets (routing)    259                          68
DRC markers                      398 (m1.2 288, m2.2 77)      72 (m1.2 50, m2.2 15)
LVS shorts                       58                           31
Antenna nets                     207 (466 diodes)             19 (685 diodes)
Setup at ss, func                -2.065 ns, 70 endpoints,     -1.660 ns, 67 endpoints,
                                 TNS -29.37                   TNS -27.02, lane 1's
                                                              coefficient[86] to
                                                              multiplier 4
Setup at tt, ff                  +3.744, +4.454               +3.708, +4.430
Setup in shift (ss, tt, ff)      +2.583, +8.094, +10.142      +2.586, +8.095, +10.143
Hold at ss, tt, ff               +0.189, -0.019, +0.0003      +0.177, -0.032, +0.002
Clock insertion at ss, skew      4.211 ns, 1.288 ns           4.107 ns, 1.318 ns
Port skew at ss, tt              0.970 (59 of 560), 0.560     1.000 (59 of 560), 0.580
Clock-pin slew at tt             142.3 ps                     143.0 ps
Slew over (ss), capacitance      201, 57                      197, 54
Wire length                      3.00 m                       3.00 m
Static IR drop                   0.073%                       0.073%
Power at tt                      118.1 mW                     118.0 mW
===============================  ===========================  ===========================

The routing classes fell by four to five times; timing is where ``crossings4`` left it, since no
repair runs after the detailed route on either.

Lane 1's DUC output registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On ``route14``'s ``final.odb`` with its slow-corner SPEF (OpenSTA, scripts outside the
repository), the 59 port registers that sign-off counts over are all lane 1's DUC output
registers, in the lower channel's east arm (x 2,066 to 2,316, y 452 to 511 um), with late clock
arrivals of 5.25 to 5.36 ns (sign-off: 5.107 ns at ``duc_data[117]`` against a mean of 4.107).
Their eleven leaf buffers and two split buffers stand beside them; the delay comes one level up. ``clkbuf_5_23_0_clk_regs``, a clkbuf_16 at (1,644, 570) at the
east channel's edge, drives one net to twelve buffers in the arm at x 2,077 to 2,304 um. That net
carries 0.348 pF routed (the largest net of the design), and at ss its far loads see a slew of 1.49
ns and 0.68 ns of wire delay; the path from the clock port to ``duc_data[117]``'s register takes
4.85 ns at its early arrival. The tree builder put that branch's buffer in the east channel, 430 um or more from each of its
loads, with the arm's registers behind one net. Its route (``final.def``) does not go down through
the lower east crossing into the arm, 60 um below the driver: it climbs the east channel on met2
from y = 571 to 945 um (374 um), runs east on met1 along bank 7's top edge from x = 1,648 to 2,341
um (693 um), comes down bank 7's east edge, the core's edge, on met2 to y = 493 um (453 um), and
turns back west into the arm: 2,002 um of met1 and met2 in all, round bank 7. Global routing
overflowed there in this run ((1,680, 400) 13 tracks, the second bin) and most there in trials
``nopad`` and ``nopad2``, and lane 1's multiplier 3 spreads into that arm.

ECO trials on route14's route
-----------------------------

Three runs of the ECO stage on ``route14``'s ``5_route.odb`` and its parasitics, in scratch
folders, at 7 threads, with a copy of ``flow/lib/eco.tcl`` (commit 4ad8701) outside the repository
that (a) puts each resized cell that legalization moved more than a set distance back to its
master, place and orientation, and (b) takes the incremental route's last iteration from the
environment. The stage's keep rule judged each one.

=========================  ==============  ==============  ==============  ==============
Figure                     route14's ECO   eco_revert5     eco_revert14    eco14
=========================  ==============  ==============  ==============  ==============
Resized cells moved        kept            put back if     put back if     kept
                                           over 5 um       over 5 um
Cells put back             --              70              70              0
New or resized cells       142             72              72              142
Nets rerouted              402             312             312             402
Router iterations          5               5               14              14
Router markers by          4,737, 1,555,   4,271, 1,757,   4,271 ... 758,  4,737 ... 666,
iteration                  1,341, 747,     1,589, 966,     616, 563, 498,  614, 585, 529,
                           666             758             465, 447, 340,  496, 492, 301,
                                                           246, 226, 167   297, 257, 218
Route time                 522 s           574 s           3,397 s         3,132 s
Setup at ss after (ns)     -12.092         -2.028          -1.931          -12.043
Hold at ss, ff after (ns)  +0.239, +0.049  +0.239, +0.051  +0.239, +0.051  +0.239, +0.050
Antenna nets after         47              27              28              50
Kept                       no              no              no              no
=========================  ==============  ==============  ==============  ==============

Before the ECO: 284 markers, setup -1.660 ns at ss, hold +0.177 and +0.016 ns, 19 antenna nets.
Half of the resized cells (70 of 142) had been moved more than 5 um by legalization in the packed
rows; putting them back removes the detour of ``u_align/_2427_``'s net (-12 ns). Fourteen
iterations take the incremental route below where it started (167 and 218 markers against 284),
where five leave it at 666 to 758, but they cost 52 to 57 minutes beside another run of 7 threads. What is left in ``eco_revert14`` is setup at -1.931 ns, worst
from lane 1's ``coefficient[87]`` (sdfrtp_1, 0.104 pF, slew 1.35 ns) through a buf_2 driving 17
loads at 0.187 pF: a rerouted coefficient net of lane 1 took a longer way, as in trial
``eco_nowl``; and 28 antenna nets against 19. The hold repair held in every trial. None of these
is in the flow: the first two changes would go into ``flow/lib/eco.tcl`` together, and what keeps
the coefficient nets short when they are routed again is not yet known.

Next
----

- The alignment unit's strip north of the west crossing holds 163 of the router's last 205
  markers, and repairs there cannot be routed again without detours: the ECO is not kept on
  either routed database. Making room there is the next placement step; holding the strip
  (``passslot``) only moved the logic east, and an even slot without padding (``nopad2``) routed
  worse. Less cell area (the 4,777 wire-length buffers take 52,756 um2, a tenth of the cells) or
  more free area (the floorplan) are what is left; neither was tried.
- The lanes' multipliers spread into the channels and arms (``nopad2``, above), and the worst
  setup paths run through minimum-size drivers on their long nets.
- Lane 1's DUC output registers: their branch net goes round bank 7 because the lower east
  crossing is full (above). Routing the clock nets before the signal nets, or keeping logic out of
  that crossing and arm, would give it the 60 um path; a branch buffer in the arm, near its twelve
  loads, would shorten what is left.
- The hold miss at tt into bank 7's ``addr0[1]`` (-0.032 ns, an estimate) needs the ECO's hold
  repair, which is not kept while the rest of the ECO is not.
- The ECO stage: put back resized cells that legalization moves more than 5 um, give its
  incremental route the main route's fourteen iterations (``eco_revert14``: 167 markers, hold
  repaired, setup -1.931 against -1.660 ns), and find why lane 1's rerouted coefficient nets
  lengthen; or keep the hold repair alone, which moves few cells.
