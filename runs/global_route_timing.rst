Timing on global routes against the routed database
===================================================

Run ``route14`` reached +0.056 ns of setup at ss after the repairs on global routes, -0.463 ns
after the antenna repair on them, and -1.660 ns on the extracted routed database. Its worst path,
lane 1's ``coefficient[86]`` into multiplier 4, runs through seventeen gates, most of them of the
smallest size, and the capacitance on its nets grew from the global-route estimate to the
extraction: 0.125 to 0.151 pF on the buffer ``place6608``, 0.040 to 0.053 pF and 0.040 to 0.054
pF on two NAND and NOR outputs. The global-route stage repairs on those estimates, so it stopped
short of what the routed nets need. Two causes were measured: the estimate per net, and the
incremental global routes.

Wire capacitance, estimated and extracted
-----------------------------------------

``scripts/wire_caps.tcl`` writes each signal net's wire capacitance at the slow, typical and fast
corners. On ``route14``'s databases it ran twice, at one thread: on ``5_1_grt.odb``, routed again
globally as the stage routes it and estimated with the kit's layer values (mode
``global_route``), and on ``5_route.odb``, extracted with the kit's maximum, nominal and minimum
rules (mode ``extract``). ``scripts/parasitics_calibration.py`` then compares them, leaving out
nets with under 1 fF of wire on either side. Its output:

========  ==================  ======  =====
Corner    Class of estimate   Nets    Ratio
========  ==================  ======  =====
slow      under 20 fF         29,247  0.908
slow      20 to 100 fF        9,217   1.180
slow      100 fF and more     209     0.947
slow      all                 38,673  1.087
typical   under 20 fF         29,247  0.817
typical   20 to 100 fF        9,217   1.081
typical   100 fF and more     209     0.860
typical   all                 38,673  0.991
fast      under 20 fF         29,247  0.721
fast      20 to 100 fF        9,217   0.953
fast      100 fF and more     209     0.763
fast      all                 38,673  0.874
========  ==================  ======  =====

Ratio is the summed routed capacitance over the summed estimate of the nets in the class. The
global routes overstate the short nets, which a gcell's centre-to-centre routes lengthen, and
understate the nets of 20 to 100 fF, which carry most of the wire delay of the setup paths, by
18% at the slow corner. By unit (the script's second table), the nets of 20 to 100 fF came back
1.10 to 1.35 times larger, most in the pass-through (1.35), the register file (1.27), lane 1's
multiplier 4 (1.27) and the alignment unit (1.26).

The flow's estimates are per layer, so a factor per corner would apply to every net of that
corner, the clock nets too, which are 20 fF and more (0.953 at fast): the short nets' ratios at
typical and fast, which would suit hold, would make the macros' capture clocks early. A factor at
the slow corner was tried (below) and is not in the flow.

Trials
------

All start from ``route14``'s clock tree (``4_cts.odb``, the same stamps), at 7 threads, and add
the typical corner to every stage after the tree (``flow/lib/corners.tcl``), so that the repairs
see the corner at which ``route14``'s one hold miss lay. Each was judged at the end of the
global-route stage (estimates on global routes, setup at ss).

=================  ============================================  ========  ========  ============
Trial              Change in the global-route stage              Setup     Hold ff   Overflow
=================  ============================================  ========  ========  ============
``route14``        (run of record before these)                  -0.463    +0.029    176
``rccal`` 1        layer factors 1.180, 0.806, 0.712 at slow,    -1.889    -0.024    182
                   typical, fast; a last sizing repair after
                   the diodes
``rcunity`` 1      factors of one; the last sizing repair        -1.908    +0.041    176
``rccal`` 2        factor 1.180 at slow only                     -4.818    +0.044    182
``fullgr``         factors of one; a last route from scratch     -0.157    -0.052    209
                   after the diodes, jumpers again on it
``fullgrhold``     as ``fullgr``, and hold repaired on the last  -0.157    +0.036    209
                   routes
=================  ============================================  ========  ========  ============

``rccal`` 1 used factors from an earlier form of the comparison, which kept nets under 1 fF.
Slacks in ns; ``rccal``'s are on its scaled estimates. All were stopped after the global-route
stage or early in detailed routing; ``fullgrhold``'s flow, without the factors, is commit b74345a.

- The last sizing repair resized 11 cells on ``rcunity`` 1 and left setup at +0.053 ns, but
  legalization moved cells by up to 30.8 um, and the incremental global route took the net of
  lane 1's ``_3126_`` from 0.040 to 0.151 pF around the congested lane: -1.908 ns. Dropped.
- On ``rccal`` 2 the repairs took setup to -0.681 ns, but after the antenna repair's diodes were
  legalized, the incremental global route took the net of lane 1's ``_3146_`` (multiplier 4, in
  the lower horizontal channel at y 457 um) from a direct run of about 115 um north over 250 um
  and back, 0.118 pF: -4.818 ns. On ``rcunity`` (466 diodes) that net stayed direct. The factors
  were dropped.

Incremental global routes
-------------------------

Each repair in the global-route stage, and the diodes, end in an incremental global route: the
nets that changed are routed around the routes of all others. In the horizontal channels, where
the bank buses take the tracks and the lanes' multipliers spread in, such a route can take a
single short net far round, as on both trials above. The two databases were routed again from
scratch, with the stage's settings and the kit's layer values, and timed on those routes (for
``route14``, ``scripts/wire_caps.tcl`` in mode ``global_route`` prints it):

==================================  ================================  ===========================
Database                            Setup at ss, stage's own routes   Routed again from scratch
==================================  ================================  ===========================
``route14``'s ``5_1_grt.odb``       -0.463 ns                         -0.157 ns
``rccal`` 2                         -4.818 ns (factor 1.180)          -0.792 ns
==================================  ================================  ===========================

So the stage now ends in a global route from scratch, which the detailed route follows, and hold
is repaired again on it, since the new routes left hold at fast at -0.052 ns. The new routes
overflow by 209 tracks, against 176 on the first route: the incremental routes had kept their
overflow low by running nets round. (From commit b74345a; the antenna repair moved onto the new
routes later, below.)

ECO with a global route from scratch
------------------------------------

Trial ``ecofull`` ran the ECO stage of commit b74345a on ``route14``'s routed database and its
parasitics at the three corners (7 threads), with one change: after the incremental global route
of the changed nets, the global routes were made again from scratch before the detailed router
rerouted them, in fourteen iterations. The repair changed 129 cells and destroyed the wires of 389
nets; legalization moved one cell by 135.7 um. The route came back to 197 markers (3,615 after
its first iteration, 443 after its tenth), hold was repaired at every corner (+0.239, +0.082 and
+0.049 ns at ss, tt and ff), and setup at ss read -1.832 ns against -1.660 before, so the stage did
not keep it. The worst path again starts at lane 1's ``coefficient[87]``: its buffer's net came
back at 0.205 pF for 17 loads and the net of ``_3145_`` at 0.071 pF, in multiplier 4 in the lower
horizontal channel. With the incremental global route alone (trial ``eco14``) the same stage read
-12.043 ns, and with the moved cells put back, -1.931 ns (``runs/crossings.rst``). The detours
there are the detailed router's as well as the global router's: the channel's horizontal tracks
are taken by the bank buses and by the lane's own logic.

Run lastroute
-------------

``make signoff THREADS=7`` at commit b74345a in a clean clone whose build held ``route14``'s
databases, so that placement and the tree are ``route14``'s and every stage from global routing on
ran again. The stage's last route from scratch overflowed by 209 and left setup at ss at -0.157
ns on its estimate, hold at +0.036 ns (ff) after the hold repair on it. But the jumpers and diodes
had been made for the first route: the jumpers went in again on the new one (235 on 230 nets) and
left 260 nets over the rule with no diode. Stage times: global route 483 s, detailed route 6,694 s
(fourteen iterations, 44,938 to 345 markers, against 205 on ``route14``), antennas 947 s.

The antenna stage found 349 nets over the rule (208 on ``route14``), put 370 diodes on them, and
its five router iterations left 4,809 markers, over the ECO stage's limit, so no ECO ran. Sign-off
(``make signoff`` against ``route14``'s pending list): SIGNOFF FAIL, 21 passed. Against
``route14``:

=============================  =====================================  ====================================
Item                           ``route14``                            ``lastroute``
=============================  =====================================  ====================================
setup at ss                    -1.660 ns, 67 endpoints, TNS -27.02    -1.177 ns, 56 endpoints, TNS -21.64
worst setup path               lane 1 multiplier 4                    FIFO entry gate of stream 2 (lane 1
                                                                      multiplier 4 at -0.971 on the flow's
                                                                      own extraction)
hold                           tt -0.032 (bank 7 ``addr0[1]``)        ff -0.047, tt -0.026 (``fh_data``
                                                                      into ``u_ingress``, 16 endpoints)
port skew, ss and tt           1.000, 0.580 ns                        0.889, 0.527 ns
routing shorts                 68                                     122
antenna nets                   19                                     17
LVS shorts                     31                                     54
=============================  =====================================  ====================================

The route from scratch gained 0.48 ns of setup and the hold miss at tt into the banks, but the
antenna repair made for the other route cost the detailed route. Commit 202ad05 moves the antenna
repair, jumpers then diodes, onto the last route. In the session of the repairs, the estimates
after that second route from scratch and the diodes' incremental route then stopped with EST-0104
(inconsistent parasitics state), twice, with a new estimate added after the route and after the
jumpers, so commit c6ca063 splits the stage: ``flow/lib/global_route.tcl`` routes and repairs and
writes ``5_1_grt_repair.odb``, and ``flow/lib/global_route_last.tcl``, in a session of its own,
routes that from scratch, repairs antennas and hold on it and writes ``5_1_grt.odb``. There a
hold repair after the diodes' incremental route stopped with EST-0104 once more, so commit c4f9a00
repairs hold first. Run ``lastantennas`` (``make signoff THREADS=10`` at commit c4f9a00, from
``route14``'s tree): the route from scratch overflowed by 200 and read -0.229 ns of setup at ss;
after the hold repair, 236 jumpers and 472 diodes, whose incremental route took the net of lane 1's
``_2550_`` (multiplier 4) to 0.069 pF, the stage ended at -0.770 ns, hold met at every corner
(+0.044 ns at ff). Stage times at 10 threads: global route 297 s and 205 s (its two sessions),
detailed route 6,101 s (45,227 to 347 markers after fourteen iterations), antennas 569 s: 198 nets
over the rule (208 on ``route14``, 349 on ``lastroute``), 211 diodes, and the five router
iterations after them left 1,019 markers, over the ECO stage's limit, so no ECO ran. Sign-off
(``make signoff`` against ``route14``'s pending list): SIGNOFF FAIL, 21 passed.

=============================  =====================================  ====================================
Item                           ``route14``                            ``lastantennas``
=============================  =====================================  ====================================
setup at ss                    -1.660 ns, 67 endpoints, TNS -27.02    -1.240 ns, 58 endpoints, TNS -22.34
                               (lane 1 multiplier 4)                  (lane 1 multiplier 4)
hold                           tt -0.032                              met at every corner
port skew, ss and tt           1.000, 0.580 ns                        1.038, 0.604 ns
slew and capacitance at ss     197 and 54 pins                        181 and 49 pins
routing shorts                 68                                     83
antenna nets                   19                                     21
LVS shorts                     31                                     37
DRC                            72 (m1.2 50, m2.2 15)                  142 (m1.2 98, m2.2 40, ct.2 3,
                                                                      m3.2 1)
=============================  =====================================  ====================================

Setup and hold are better, the routing classes, which the closure issue orders first, are worse.
The sign-off's first listed shorts and spacing markers lie at x 750 to 850 um, y 540 to 600 um, in
the alignment unit's strip, as on ``route14``. So ``route14`` stays the run of record; the head's
flow is that of ``lastantennas``.

Diodes with the other cells fixed (trial ``firmdiodes``)
---------------------------------------------------------

On run ``lastantennas`` the global-route stage lost 0.541 ns of setup at ss between its route from
scratch and its end. A script that replays the stage's second session (route from scratch, hold
repair, jumpers, diodes, incremental route) ran on that run's ``5_1_grt_repair.odb`` at one
thread, in three forms:

=================================================  ============  ==================  ==========
Form                                               Cells moved   Setup at ss (ns)    Hold at ff
=================================================  ============  ==================  ==========
after the jumpers, before the diodes               --            -0.229 (TNS -0.63)  +0.023
diodes as the stage placed them (``flow``)         1,208         -0.770 (TNS -2.03)  +0.044
other cells fixed for the legalization after the   1,208         -0.770 (TNS -2.03)  +0.044
repair (``firm``)
other cells fixed before the repair                0             -0.233 (TNS -0.65)  +0.023
(``firmdiodes``)
=================================================  ============  ==================  ==========

The kit's repair legalizes its diodes itself, by moving neighbours: 1,208 cells moved inside
``repair_antennas``, before the stage's own legalization, and the incremental route of their nets
took the setup. With every placed cell fixed before the repair, the same 472 diodes went in,
no cell moved, ``check_placement`` passed with the padding, and setup stayed within 4 ps of the
jumpers' figure. Commit 6f78753 puts that into ``flow/lib/global_route_last.tcl``; the stage now
fails if a placed cell moves while the diodes go in. That check was run once on a bad input: the
stage with the fixing line taken out, on the same database.

Two options of the global router were tried on the same database and dropped: a route from scratch
with ``-critical_nets_percentage 10`` gave the same route as without it (overflow 200,
-0.229 ns), and with ``-resistance_aware`` -0.214 ns (overflow 200); after jumpers and diodes as
the stage then placed them, with no hold repair between, they read -1.902 and -0.979 ns.
Lower channel's centre stretch held (``stretchA`` to ``stretchwest40``)
------------------------------------------------------------------------

The measurements above put the remaining setup misses, lane 1's port skew and the
ECO's failures down to lane 1's multipliers in the lower horizontal channel: on ``route14``'s
placement 1,433 of multiplier 4's 1,838 cells, 1,074 of multiplier 0's and 702 of multiplier 3's
lay below the middle row's halo, where the buses of banks 1, 3 and 5 take the horizontal tracks.
Each trial below ran ``make grt`` from the floorplan on the head's flow (commit c4f9a00) with one
change to ``flow/fhb/pre_place.tcl`` and ``flow/fhb/setup.tcl``: a placement blockage of partial
density over the lower channel between the two crossings (x 825.36 to 1,528.46 um, y 445.50 to
519.56 um), and lane 1's starting area ending at the middle row's halo instead of 52 um into the
channel. Slacks at ss on the stage's own estimates; "first" is the first global route before
repair, "scratch" the route from scratch of the stage's second session, "diodes" the stage's end,
after the hold repair and the diodes' incremental route.

=================  ========  =======  ==============================  ===========  ===========  =================
Trial              Commit    Threads  Change                          First        Scratch      Diodes
=================  ========  =======  ==============================  ===========  ===========  =================
``lastantennas``   c4f9a00   10       none (reference)                176, -1.422  200, -0.229  -0.770 (TNS -2.03)
``stretchA``       3e70e11   7        lower stretch at 25%            378, -1.583  521, -0.110  -0.238 (TNS -1.00)
``stretchB``       2b39882   7        lower and upper at 25%          3,307,       stopped      --
                                                                      -2.494
``stretch40``      8d4492c   4        lower stretch at 40%            280, -6.860  403, -0.293  -0.363 (TNS -1.50)
``stretcheast``    4dde731   4        lower at 25%, east vertical     3,484,       stopped      --
                                      channel beside the bottom row   -2.354
                                      at 40%
``stretchwest``    1a53dda   4        lower at 25%, lanes' areas      616, -1.299  1,059,       -0.506 (TNS -3.17)
                                      east of the west vertical                    -0.506
                                      channel
``stretchwest40``  bc87248   4        the same at 40%                 337, -1.903  595, -0.237  -1.287 (TNS -8.87)
=================  ========  =======  ==============================  ===========  ===========  =================

Each pair is the overflow and the worst slack (ns). Holding the stretch kept lane 1's nets short
in some trials (``stretchA`` lost 0.128 ns to the diodes' incremental route, against 0.541 on
``lastantennas``), but every trial overflowed more than the reference, and one multiplier of lane 1
moved instead to the east crossing and the east arm beside bank 7 (x 1,400 to 2,100 um, y 400 to
550 um): multiplier 3 on ``stretchA`` (1,184 cells below the middle row's halo) and ``stretch40``
(1,277), multiplier 4 on ``stretchwest`` (1,245) and ``stretchwest40`` (1,490). Only
``stretcheast``, which also held the east vertical channel, kept lane 1's multipliers out of the
east crossing and arm (334 cells of multiplier 4 stayed in the held stretch), and it overflowed by
3,484 at its first route. On ``stretchA`` lane 1's starting area, 218 um tall beside the held
stretch, reached the slot's west side; ``stretchwest`` kept the starting areas east of the west
vertical channel and overflowed more.

``stretchA`` went on to detailed routing at 7 threads and was stopped in its fifth iteration:
54,351, 42,551, 39,378, 22,158 and 16,322 markers, against 45,227, 32,445, 31,296, 11,336 and
5,611 on ``lastantennas``. None of these placements was kept: the blockages trade the lane's
setup for overflow in the channels beside it, and the flow's ``pre_place.tcl`` stays without them.

Alignment unit padded (``padalign``, ``padaligning``)
------------------------------------------------------

``lastantennas`` left 247 of its 347 markers after the detailed route, and ``route14`` 163 of its
205, in the west crossing and the slot's corner north of it (x 705 to 905 um, y 480 to 640 um).
There the cells fill 71% of the area on ``lastantennas``' routed database, 15,375 um2 of them in
1,321 cells of the alignment unit. Two trials added legalization padding of one site, as the
multipliers and the read crossbar have it: ``padalign`` (65631c8) on the alignment unit,
``padaligning`` (9347f02) on the alignment unit and ingress, each ``make grt`` at 7 threads from
the floorplan.

=================  ===========  ===========  ==================
Trial              First        Scratch      Diodes
=================  ===========  ===========  ==================
``lastantennas``   176, -1.422  200, -0.229  -0.770 (TNS -2.03)
``padalign``       358, -2.157  479, -0.057  -0.652 (TNS -1.35)
``padaligning``    443, -1.513  684, -0.259  -0.555 (TNS -3.99)
=================  ===========  ===========  ==================

The overflow of each route from scratch, summed over the gcells of the router's congestion report
(which counts a little more than its summary), by region:

=================  =====  ====================  ===============  ===================
Run                All    Lower west corner     Bank 6's pin     East lower crossing
                          (x 600 to 905,        edge (x 12 to    (x 1,500 to 1,700,
                          y 440 to 640)         705, y 930 to    y 400 to 560)
                                                975)
=================  =====  ====================  ===============  ===================
``lastantennas``   217    32                    67               26
``stretchA``       611    163                   112              74
``stretch40``      489    145                   90               74
``stretchwest40``  767    64                    108              66
``padalign``       526    331                   76               19
``padaligning``    749    533                   76               20
=================  =====  ====================  ===============  ===================

Padding spread the alignment unit into the west vertical channel beside it, where the
pass-through runs, and the corner's overflow grew tenfold. Neither was kept.

Antenna round with more router iterations (trial ``ant8``)
-----------------------------------------------------------

On ``lastantennas`` the antenna stage's one round (211 diodes on 198 nets) and its incremental
route of five passes took the route from 347 markers to 1,019. The same round with nine passes, on
the same database at 7 threads, read 3,045, 1,367, 1,347, 1,080, 1,019, 1,010, 983, 943 and 929
markers, in 1,251 s against 555 s: the route does not come back. 365 of the 929 lie in the lower
west corner (x 720 to 880 um, y 480 to 640 um), and 194 are met3 shorts spread over the slot, a
type that the main route had left twice.

The antenna stage now undoes a round whose route ends with more markers than the stage started
from and more than the ECO stage's limit of 500, and hands on the last kept database, reports and
figures (``flow/lib/antennas.tcl``). Run on ``lastantennas``' detailed route at 4 threads (trial
``antundo``), its round read 3,045, 1,367, 1,347, 1,080 and 1,019 markers, as at 10 threads, was
undone, and the stage's summary read 347 markers, 198 antenna nets and the 472 diodes of the
global routes.

Run ``firmroute``
-----------------

``make signoff THREADS=10 ROUTE_THREADS=10`` in a clone of commit 6f78753 whose build folder held
``lastantennas``' databases, so that every stage up to the first part of the global-route stage
kept ``lastantennas``' results (placement and clock tree are ``route14``'s). The clone moved to
commit 727a3ed while the detailed route ran, so the antenna stage and all after it ran with its
undo rule; the stamps of the earlier stages are the same at both commits. The global-route stage's
second session: route from scratch 113 s (overflow 200, -0.229 ns), hold repair, 236 jumpers,
472 diodes with no cell moved, -0.233 ns (TNS -0.65) at its end, 182 s in all. Detailed route
4,671 s at 10 threads: 44,589, 32,068, 30,011, 10,998, 5,384, 3,682, 2,753, 1,977, 1,715, 1,224,
732, 345, 305 and 275 markers. Antennas: the round put 182 diodes on 171 nets and its five passes
read 2,697, 1,215, 1,105, 932 and 857 markers, so it was undone (568 s). ECO: setup at ss -0.917
ns before it on the stage's own extraction; it changed 132 cells and destroyed the wires of 383
nets, and after its five passes (5,757 to 1,553 markers) setup read -18.804 ns, so it was not
kept (801 s). Final 95 s, GDS 6 s, sign-off 605 s.

Sign-off (against ``route14``'s pending list): SIGNOFF FAIL, 21 passed, failed drc (two new rules,
two rows with nothing under them) and record (the figures of ``runs/signoff.csv``); open routing,
antenna, lvs, slack, clocks and electrical. Against ``route14``:

=============================  =====================================  ====================================
Item                           ``route14``                            ``firmroute``
=============================  =====================================  ====================================
setup at ss                    -1.660 ns, 67 endpoints, TNS -27.02    -0.917 ns, 49 endpoints, TNS -18.10
                               (lane 1 multiplier 4)                  (stream 1's FIFO entry gate 4)
hold                           tt -0.032 (bank 7 ``addr0[1]``)        tt -0.021 (bank 7 ``din0[9]``), ff
                                                                      +0.003
port skew, ss and tt           1.000, 0.580 ns                        0.985, 0.570 ns
slew and capacitance at ss     197 and 54 pins                        144 and 51 pins
router markers                 284 (after the antenna round)          275 (the round undone)
routing shorts                 68                                     37
antenna nets                   19                                     171
LVS shorts                     31                                     23
DRC                            72 (m1.2 50, m2.2 15)                  144 (m1.2 127, m2.2 12, m2.1 2,
                                                                      ct.2 2, m1.7 1)
=============================  =====================================  ====================================

Every timing, electrical and short count improves, the router's markers stay as they were, and
antennas and DRC are worse: the antenna round that ``route14`` kept (205 to 284 markers) took this
route to 857, and the DRC markers are mostly the router's met1 spacing markers: 73 of the 127 m1.2 markers
lie in the slot at y 720 to 880 um, 54 at the west crossing and the alignment unit's strip. ``firmroute`` is the run of record from commit
5a68c06 on (``signoff/pending``). The run's release bars read SIGNOFF FAIL (21 passed; routing,
antenna, drc, lvs, slack, clocks, electrical and record failed), and its own checks (port,
floorplan, clock, four-state, scan and the bench on the IHP netlist, each with its test) passed.
With the pending list brought to the run, ``signoff run signoff/fhb.toml -j 5 --record --out
build/signoff/fhb_record`` in the run's clone read::

    SIGNOFF OPEN fhb (not signed off): 21 passed; open: routing, antenna, drc, lvs, slack,
    clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The antenna stage's stamp was written before the detailed route ran (make runs a stamp's recipe
before the targets after it), with the antenna stage of commit 6f78753; the stage itself ran the
file of 727a3ed. So the ``make views`` step of the same ``make signoff`` found the stamp stale and
rebuilt the antenna stage, extraction, the ECO stage and the final database: the antenna round was
undone again at 275 markers and 171 antenna nets, the ECO again not kept (-0.917 to -18.804 ns),
and ``final.def`` came out the same to the byte (MD5 b069a5a45108b426317b1e3ada55165f) as the one
that sign-off read.

Trials on ``firmroute``'s databases
-----------------------------------

Each ran in a folder of its own under ``/var/cache`` with a copy of the ``firmroute`` databases it
needed, on the flow's own scripts, outside ``make``.

``drmore``: the detailed route continued. ``detailed_route -droute_end_iter 30`` on
``firmroute``'s ``5_2_route_before_antennas.odb`` (275 markers), at 8 threads, through the flow's
``incremental_route`` (``flow/lib/reroute.tcl``): the router stopped twice on a pin without an
access point (DRT-1231; ``g_stream[3].u_fifo``'s ``read_pointer[1]`` and a delay-line register of
stream 0, both ``RESET_B``), so the wires of the two reset nets were destroyed and routed again.
The router then restarts its schedule at iteration 0, and counted 412, 379, 379, 370, 363, 347,
343, 334 and 333 markers in its first nine iterations (29 minutes) before it was stopped: more
iterations of the main route's schedule take a few markers each, not the hundreds that are left.

``antmargin``: the diodes of the global-route stage with a ratio margin. The stage's second
session (``flow/lib/global_route_last.tcl``) on ``firmroute``'s ``5_1_grt_repair.odb``:

==========================================  ========  ========  =========  ===================
Variant                                     Diodes    Setup at  Overflow   Nets over the rule
                                                      ss (ns)              on the last route
==========================================  ========  ========  =========  ===================
``firmroute`` (no margin, incremental       472       -0.233    200        not counted
route of the diodes' nets)
margin 30, incremental route                1,375     -0.539    200        not counted
margin 30, diodes over 20 um from every     1,073     -0.539    200        not counted
input pin of their net taken out,
incremental route
margin 30, far diodes taken out, route      1,073     -0.219    201        430, 217 after
from scratch with the diodes, jumpers                                      221 jumpers
again
margin 30, all diodes kept, route from      1,375     -0.450    207        184 after 219
scratch, jumpers again                                                     jumpers
==========================================  ========  ========  =========  ===================

The margin found 954 nets over 70% of the rule after the first route's jumpers, against 382 over
the rule. The -0.539 ns of the incremental variants is one net: lane 1's multiplier 3
``_0019_``, from ``_3528_`` (xor2_2) to ``product[28]``, 200 um apart in the lower channel, which
got a diode beside the register, and whose incremental route then ran to 0.180 pF (3.18 ns of
slew). Without the margin it had no diode and was not routed again. With every other cell fixed,
the repair put 302 of the 1,375 diodes more than 20 um from every input pin of their net, 84 of
them more than 50 um (up to 85 um), in the nearest free site; the legalization after it moved none.
The flow took the fourth variant: diodes with the margin, the far ones taken out, and a second
route from scratch, which the detailed route follows.

``repeaters`` (placement): the pass-through's runs and the scan order. On ``firmroute``'s
placement, repair's wire-length limit put 1,066 buffers on the pass-through's nets (buf_6 and
buf_4 for the most part): about eight on each run from a first-stage register at the north end of
the west channel to its second-stage register at the south end, and more on the stages' scan
links, which the chain order had taken before the stages moved to the channel's ends. Some 440 of
them stood in the channel's section beside the middle row and the centre slot's west edge (y 500
to 1,000 um), 90 of them among the alignment unit's cells at x 705 to 905, y 516 to 640 um, where
155 of the route's 275 last markers lie. The placement stage of commit bbbc3a6 (on
``firmroute``'s floorplan, ``flow/lib/place.tcl`` outside ``make``; global placement gave the same
figures at 4, 5, 6 and 8 threads) puts two buf_8 repeaters on each run, 200 um inside its stages,
and orders the chains after the stages have their places. Per 20 um bin, counted by a script
outside the repository on each ``3_place.odb``:

==========================================  ===============  ===============
Figure                                      ``firmroute``    ``repeaters``
==========================================  ===============  ===============
Buffers on the pass-through's nets          1,066            287 (272 of
                                                             them repeaters)
Buffers inserted by placement's repair      4,996            3,633
Standard cells and taps (um2)               500,051          489,149
West channel beside the middle row          63.5%            57.4%
Alignment unit's strip (x 705 to 905,       69.1%            64.6%
y 516 to 640 um)
Centre slot (x 900 to 1,500, y 540 to       68.5%            68.2%
940 um)
20 um bins over 75%, over 85%               338, 68          296, 70
==========================================  ===============  ===============

``firmroute``'s ``3_place.odb`` is ``route14``'s (commit f00d330, 7 threads).
``make check-floorplan``'s script on it: utilization 46.0% without 3,417 wire-length buffers
(50.0% with them), every target met. A first version kept each first-stage register's own output
net from repair too; the scan links on those nets then ran unbuffered down the channel, and
placement's report listed 210 slew misses of up to 3.96 ns, so those nets stay free.

``antmargin`` routed: the detailed route (``flow/lib/route.tcl``, 7 threads, 6,515 s) of the
fourth variant above, on ``firmroute``'s placement and tree, counted 45,328, 32,346, 29,910,
10,997, 5,234, 3,204, 2,321, 1,896, 1,425, 1,252, 538, 292, 244 and 230 markers (``firmroute``:
275 after the same fourteen iterations at 10 threads). ``check_antennas`` on it found 321 nets over
the rule against ``firmroute``'s 171: 266 of them over on met3 (119), and 313 of the 321 had no
diode. The jumpers of the last route are in its guides (221 jumper guides in the database, 230 on
``firmroute``'s), so they were not lost. The margin did not cover the nets that the detailed route
takes over the rule, which the global routes do not foresee: only 45 of the 321 are among
``firmroute``'s 171.

Run ``repeaters``
-----------------

``make signoff THREADS=7 ROUTE_THREADS=8`` in a clone of trial/repeaters at commit bbbc3a6
(pass-through repeaters, scan order after the stages, diodes with a margin and a second route from
scratch), from the floorplan on, in a build folder that held ``firmroute``'s synthesis. Placement
487 s: 489,149 um2, 272 repeaters, scan links over 150 um 236 before the new order and 24 after,
setup -0.73 ns at ideal clocks (``route14``: -0.74). Tree 129 s. Global-route stage 320 and 408 s:
the first route overflowed by 107 tracks (``firmroute`` 176), the route from scratch by 112 and
-0.202 ns; 274 jumpers, 1,000 diodes of which 97 stood over 20 um from every input pin of their
net and were taken out; the second route from scratch 111 tracks, every one of them in the gcell
rows that cut the banks' pin edges (y 434.7 and 945.3 um), none at the lower west corner
(``firmroute`` 35) or the lower east crossing (21); 236 jumpers on it, 163 nets left over the
rule there; -0.078 ns (TNS -0.26) at ss at the stage's end.

Detailed route 4,314 s at 8 threads: 39,969, 26,653, 25,203, 7,261, 2,744, 1,740, 955, 735, 634,
539, 364, 119, 37 and 25 markers (``firmroute``: 44,589 to 275). The west crossing and the alignment
unit's strip, which held 155 of ``firmroute``'s last 275, hold none; every one of the 25 lies in
the centre slot's strip at y 720 to 880 um, on the read crossbar's nets. Antennas 616 s: 255 nets
over the rule; the round put 275 diodes on them and left 20 nets over it, but its route read 3,423,
1,217, 1,183, 793 and 768 markers, so it was undone. Extraction 104 s: -1.147 ns at ss. ECO 810 s:
91 cells changed, the wires of 264 nets destroyed, 2,495 to 471 markers, and setup at ss -3.588 ns
on the rerouted nets (``air_sample[11]``'s register resized and its net at 0.125 pF, a buf_8 of
the alignment unit at 0.354 pF), so not kept. Final 117 s, GDS 6 s; to the GDS 7,367 s in all,
sign-off 732 s.

Sign-off (``make signoff``, against ``firmroute``'s pending list): SIGNOFF FAIL, 21 passed,
failed routing, drc, slack and clocks (rows of ``firmroute`` with nothing left under them: met2
and mcon markers, m2.2, m2.1, ct.2, m1.7, hold at tt, port skew at ss and tt) and record; open
antenna, lvs and electrical. Against ``firmroute``:

=============================  =====================================  ====================================
Item                           ``firmroute``                          ``repeaters``
=============================  =====================================  ====================================
global route overflow          200 (176 first)                        111 (107 first), all at the banks'
                                                                      pin edges
router markers                 275                                    25
routing rule markers           88 met1 short, 141 met1 spacing,       7 met1 short, 17 met1 spacing
(sign-off)                     14 met2 short, 17 met2 spacing, 1
                               mcon
routing shorts                 37                                     4
antenna nets                   171                                    255
DRC                            144 (m1.2 127, m2.2 12, m2.1 2,        22 (m1.2)
                               ct.2 2, m1.7 1)
LVS shorts                     23                                     3
setup at ss                    -0.917 ns, 49 endpoints, TNS -18.10    -1.147 ns, 48 endpoints, TNS -16.78
                               (stream 1's FIFO entry gate 4)         (stream 1's FIFO entry gate 7)
setup at tt, ff                +3.553, +4.317                         +4.455, +4.935
setup in shift (ss, tt, ff)    +2.676, +8.138, +10.177                +2.720, +8.162, +10.183
hold at ss, tt, ff             +0.170, -0.021, +0.003                 +0.229, +0.076, +0.016
port skew at ss, tt, ff        0.985, 0.570, 0.341 ns                 0.268, 0.172, 0.108 ns
clock skew, insertion at ss    1.274, 4.541 ns                        0.547, 3.915 ns
clock-pin slew at tt           143.8 ps                               140.1 ps
slew over at ss, capacitance   144, 51 pins                           147, 43 pins
addr0 slew at ss               39.0 ps at worst                       39.2 ps at worst, none over
read-data margin ff, ss        0.161, 0.423 ns                        0.126, 0.334 ns (bank 2)
static IR drop                 0.0755%                                0.0801%
power at tt                    117.9 mW                               114.4 mW
wire length                    2.99 m                                 2.77 m
cell area                      517,666 um2                            506,711 um2
=============================  =====================================  ====================================

Setup at ss is the only figure that is worse: the same path family, from the air-time registers at
the south edge through three wire-length buffers and the alignment unit's deadline compare into a
FIFO entry's clock-gate enable, whose clock arrives 1.5 ns before the launching register's. The
antenna nets are worse as on trial ``antmargin`` (above), so the margin is not what cures them.

ECO trial ``ecotest``: the ECO stage on this run's route with ``global_route -end_incremental
-congestion_iterations 0`` in place of 10, at 8 threads, gave the same cells, the same markers (2,495
to 471) and the same -3.588 ns: the rerouted nets' detours do not come from the global router's
congestion iterations. The same stage again, writing its routed database before the keep
decision (script outside the repository): legalization moved the 91 changed cells by 829 um in
all, at most 60.4 um, and the nets around the alignment unit came back three to four times as
long as the route had them (``u_align/net8005`` 466 to 1,346 um, ``u_align/net6311`` 282 to
1,182 um, ``u_align/_0428_`` 205 to 912 um, ``u_align/_0392_`` 127 to 537 um). Their global-route
guides already span the detours (``u_align/net6311``: 117 x 90 um of guides on the route, 317 x
269 um after the ECO's incremental route), so the detours come from the incremental global route,
which finds the alignment unit's area full, not from the detailed router.

With the pending list brought to the run (``signoff/pending``), ``signoff run signoff/fhb.toml -j 7
--record --out build/signoff/fhb_record`` on the run's databases, in a clone of commit 51e7d94
whose build folder is the run's, read::

    SIGNOFF OPEN fhb (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack,
    electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The run's release bars (``signoff run --release``, in ``make signoff``) read SIGNOFF FAIL, 21
passed, with routing, antenna, drc, lvs, slack, clocks, electrical and record failed, as they must
with items open and ``firmroute``'s figures on record.

Trial ``m0``: no ratio margin
-----------------------------

The global-route stage's second session and the detailed route of commit bbbc3a6 with
``antenna_ratio_margin`` 0 in place of 30 (a copy of the block settings outside the repository),
on run ``repeaters``' repaired database (``5_1_grt_repair.odb``), at 8 threads, outside ``make``.
The first route's jumpers left 319 nets over the rule; 377 diodes, of which 32 stood over 20 um
from every input pin of their net and were taken out; the second route from scratch overflowed by
116 tracks, its jumpers (274) left 174 nets over the rule; -0.166 ns (TNS -0.65) at ss at the
stage's end (``repeaters``: 903 diodes, 111 tracks, 163 nets, -0.078 ns). Detailed route 3,645 s:
39,554, 26,060, 25,030, 7,291, 2,900, 1,592, 1,160, 834, 642, 420, 159, 48, 14 and 1 marker (one
met1 spacing marker at (1,360, 640) um). ``check_antennas`` on it: 262 nets over the rule, against
``repeaters``' 255. The margin made no difference to the nets over the rule after detailed routing
and cost 558 diodes, so the flow takes it out (commit after this record). Whether the route's one
marker, against ``repeaters``' 25, comes from the margin or from the router's spread between runs
is not measured.

Trial ``ant14``: the antenna stage of run ``repeaters`` with fourteen router passes in its round
in place of five (a copy of ``flow/lib/antennas.tcl`` outside the repository, at 6 threads, on the
run's ``5_2_route_before_antennas.odb``): the same 275 diodes on 255 nets, and the route read
3,423, 1,217, 1,183, 793, 768, 746, 700, 681, 681, 681, 658, 656, 656 and 656 markers (1,151 s),
with 20 nets left over the rule, so the round was undone as in the run. On a route of 25 markers,
more passes do not bring the round's route back either.

Diodes on the last global route
-------------------------------

Trial ``antgr``: the global-route stage's second session of commit 0298fea (no ratio margin) on
run ``repeaters``' repaired database, at 4 threads, with a ``check_antennas`` report after the
first route's jumpers and after the last route's (a copy of the stage outside the repository). It
repeats trial ``m0`` exactly (319 nets after the first route's jumpers, 377 diodes, 345 kept,
overflow 116, 174 nets after the last route's jumpers), so ``m0``'s detailed route stands for its
own. Of the 262 nets over the rule after ``m0``'s detailed route, 146 were among the last route's
174 and 9 among the first route's 319; the last route's 174 and the first's 319 share 9. The
diodes served the first route's nets, and the route from scratch with them, and its jumpers, leave
others over the rule, which detailed routing keeps.

Trial ``antB``: the same session with diodes placed a second time, on the last route's nets over
the rule, every placed cell fixed as for the first, and those nets routed incrementally
(``place_diodes`` in ``flow/lib/global_route_last.tcl``), then the detailed route at 7 threads,
outside ``make``. The second pass inserted 211 diodes, of which 38 stood over 20 um from every input
pin of their net and were taken out: 518 diodes, and 11 nets over the rule on the global routes.
Setup at ss at the stage's end -0.246 ns (``m0``: -0.166). Detailed route 4,074 s: 40,228, 26,791,
25,666, 6,938, 2,566, 1,519, 977, 716, 615, 477, 169, 109, 82 and 6 markers. ``check_antennas`` on
it: 126 nets over the rule, against ``m0``'s 262.

Trial ``antB2``: the antenna stage with the box guides (below) on ``antB``'s route, at 4 threads:
136 diodes on the 126 nets; the round's route read 1,396, 506, 429, 286 and 278 markers (856 s),
268 of the 278 on the diode nets themselves, and 16 nets stayed over the rule. The stage kept the
round, since 278 is within the ECO stage's limit of 500. On ``repeaters``' route the same round
with the incremental global route's guides (275 diodes) had gone from 25 to 768.

Wire resistance and capacitance per corner
------------------------------------------

On run ``repeaters``' routed database, ``5_route.odb`` was timed twice at ss in one session: on
its global-route guides with the kit's layer values (``estimate_parasitics -global_routing``), and
on the slow extraction (script outside the repository, 1 thread), comparing the worst path to each
of 5,829 endpoints. The 48 endpoints that fail on the extraction read on average 0.630 ns better on
the estimate, 1.074 at most (the worst, stream 1's FIFO entry gate 7: -0.078 against -1.147 ns).
At tt the same endpoint read 5.982 on the estimate and 5.796 on the typical extraction, 0.19 ns
apart: most of the gap is the slow corner's extraction rules. The slow extraction holds 1.172
times the nominal one's total wire resistance and 1.094 times its capacitance, the fast one 0.879
and 0.883 (sums over the three SPEF files). With the kit's values scaled by those ratios at the
slow and fast corners (``corner_wire_rc``, ``flow/lib/corners.tcl``), the failing endpoints read on
average 0.181 ns better than the extraction (0.552 at most, the worst -0.594 against -1.147), and
the rest 0.12 to 0.26 ns worse on average. Every stage from placement on now estimates with the
scaled values. (Trial ``rccal`` above scaled the slow corner by 1.180 on the stage's incremental
routes, whose detours hid the effect; the stage has routed from scratch since.)

ECO with box guides
-------------------

Trial ``eco2``: the ECO stage on ``repeaters``' route (the same database and parasitics as
``ecotest``), at 4 threads, with two changes. Legalization leaves the placed cells of a changed
cell's row within 10 um of it free to shift, and the rerouted nets get guides over the box of their
pins on every signal layer, widened by 10 um, in place of the incremental global route's
(``flow/lib/guides.tcl``). The repair changed 92 cells; legalization moved 118 placed cells, 522.9
um in all and 30.9 um at most (``ecotest``: 91 cells, 829 um, 60.4 um), and the wires of 490 nets
were destroyed (264). After four router iterations (5,175, 1,993, 1,870, 1,469, 1,331 markers) the
stage's own extraction read setup at ss +0.051 ns (``ecotest``: -3.588), tt +4.319, ff +4.934, hold
met at each corner; the ECO was not kept, with 1,331 markers over the limit of 500. Trial ``eco3``,
the same with fifteen iterations, read 5,175, 1,993, 1,870, 1,469, 1,331, 1,281 and 1,243 and was
stopped there.

Placement check after the second diodes
---------------------------------------

The first ``make signoff`` of trial ``rc1`` (commit ab7e16a: the second diode pass and the scaled
wire values, from the floorplan, at 7 threads) stopped in the global-route stage's second session:
its placement check failed on the padding of five cells, two wire and rebuffer cells of lane 0's
multipliers and two hold buffers of the read crossbar, all made by the first session's repair.
``placement_padding`` runs at the start of a session, before repair makes those cells, so the first
session legalized them without padding, and the second session, which pads every cell that
matches, found them beside their neighbours. Padding the diodes too (trial ``pad``) did not touch
them, and the check failed on the same five; the first session now pads again before each
legalization (commit 8a21132).

Trial ``eco4`` gave only the pins' boxes met1 (the whole box on met2 to met4): 4,932, 2,019, 1,697,
1,384, 1,336, 1,248, 1,188 and 1,166 markers, stopped there. Trial ``eco5`` let each rerouted net
that had guides keep them, with a box over each of its pins on every signal layer, and gave only
the 17 new nets the box of their pins (commit 8438ad8, with fifteen iterations in a copy outside the
repository, at 6 threads): 3,888, 1,434, 1,281, 1,034, 937, 901, 878, 848, 840, 833, then down to
737 after the fifteenth (1,860 s). Its extraction read setup at ss -0.005 ns (TNS -0.005), tt
+4.318, ff +4.934, hold met at each corner: the nets' own guides keep the ECO's timing, as the
boxes did, but the route does not come back under the limit, so the ECO was not kept. The stage
keeps its five passes (last iteration 4; the same route after them: 937).
