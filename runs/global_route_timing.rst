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
