Routing the grown floorplan
===========================

Routing-stage runs on the clock-tree database of commit 21eb334 (``cts_grown``: slow setup
+0.106 ns, hold +0.041 ns at the fast corner, placement parasitics). Global routing is single
threaded here, and its extra congestion iterations set the stage's length.

The first run (``grt_grown_30``, commit aa3c031's flow with the bank regions still in) gave 58
overflowed gcells after 30 iterations, in 1,484 s, and timing on global-route parasitics of
-3.999 ns (TNS -404.3 ns) at the slow corner and -0.241 ns of hold. The worst path has a detour::

    3  0.486  7.094  5.474   9.269 ^ u_align/half_start[60]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
   ...
   -3.999   slack (VIOLATED)

An earlier run of the same stage, with repair on global-route parasitics, spent over 40 minutes
in ``repair_design``, rerouting each net that it changed, and was stopped; the stage now goes
straight from global routing to antennas. The antenna repair of ``grt_grown_30`` then stopped
with ``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net net128``, a tie net to a bank
pin that placement had marked dont-touch. The stage now releases those nets first.

With 10 congestion iterations (``route_grown``) global routing takes 582 s and leaves 846
overflowed gcells, with fewer detours: -1.130 ns (TNS -18.2 ns) at the slow corner and -0.258 ns
of hold on global-route parasitics. Antenna repair found 1,353 violations, inserted 843 jumpers
and 4,773 diodes in its first round, and rerouted each changed net.

The antenna repair of ``route_grown`` was still rerouting after 40 minutes of its first round
and was stopped, and the stage's ``detailed_route`` call would have failed anyway: this OpenROAD
rejects ``-bottom_routing_layer`` (``[ERROR DRT-0509] -bottom_routing_layer is deprecated``), as
a parallel run without the antenna step showed. The stage now routes in detail straight after
global routing, with the layers from ``set_routing_layers``, and repairs antennas after detailed
routing.

That run (``route_grown_drt``, commit ac0bb9f, 12 threads) repeated global routing exactly (551 s, 846 gcells) and
started detailed routing at 07:41. It was still running when this record was written::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 91820 violations.
    [INFO DRT-0199]   Number of violations = 97822.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 70% with 87735 violations.

The first ``route_grown_drt`` run ended with the session. It was repeated on commit 391fe79
(``route_grown_drt2``: the same flow, with the clock-tree stage rebuilt after the SRAM LEF copy's
new stamp). Global routing took 519 s and left 952 overflowed gcells; the detailed router, on 12
threads, then lost about 8% of its violations an iteration from the fourth on, with iterations
growing longer::

    [INFO DRT-0199]   Number of violations = 98880.    iteration 0,  6:58
    [INFO DRT-0199]   Number of violations = 74586.    iteration 1,  8:00
    [INFO DRT-0199]   Number of violations = 70917.    iteration 2,  7:41
    [INFO DRT-0199]   Number of violations = 33386.    iteration 3, 14:56
    [INFO DRT-0199]   Number of violations = 22459.    iteration 4, 11:38
    [INFO DRT-0199]   Number of violations = 19180.    iteration 5, 10:46
    [INFO DRT-0199]   Number of violations = 17674.    iteration 6,  9:38
    [INFO DRT-0199]   Number of violations = 16203.    iteration 7,  9:05
    [INFO DRT-0199]   Number of violations = 14920.    iteration 8, 21:58

At that rate the router would not have finished within a session, so the run was stopped in its
ninth iteration. Diagnosis, from the run's own reports:

- Global routing's 817 listed congestion entries are almost all in the bottom row of banks:
  vertical congestion in the west vertical channel below the lower horizontal channel (294), over
  banks 1 and 3 through the gaps in their obstructions (161 and 155), and horizontal congestion
  there (107). Both bottom channel mouths carry the south edge's pins: the pass-through outputs
  (136) in the west, and the APB, air-time, status and scan ports (about 160) in the east, and the
  west vertical channel also carries the pass-through bus from the north edge.
- The detailed router's markers after its second iteration (the repeated run writes them after
  each iteration, ``-drc_report_iter_step 1``; the report keeps the first 10,000 of each type) are
  shorts and spacing on met1 (15,287 of 20,394 listed), 5,904 of them in the centre slot and most
  of the rest in the channels beside the banks' edges. Global routing gives met1 its full track
  supply (no layer adjustment) and puts 51% of the routing demand on it, and in the dense centre
  the detailed router cannot realise those met1 segments among the cells' own met1 pins.

So the routing stage now stops the detailed router after six iterations (0 to 5), with one
antenna round of three iterations, and carries the violations to sign-off; the fix belongs to the
floorplan and placement (less met1 demand in the centre slot, and the south pins spread over
both bottom channel mouths), not to more router iterations.

The next run (``route_grown_drt3``, commit 599214f: six iterations, then one antenna round)
repeated global routing exactly (519 s, 952 overflowed gcells) and detailed routing's first six
iterations to the same counts, and ran a seventh (``-droute_end_iter 6`` counts from zero to six).
Detailed routing took 4,282 s and ended with 17,674 violations::

    Viol/Layer        mcon   met1    via   met2   via2   met3   met4
    Cut Spacing         31      0      2      0      1      0      0
    Metal Spacing        0   2363      0   1460      0    388     92
    Recheck              0      1      0      4      0      0      0
    Short                0   8290      7   4107      0    759    169
    Total wire length on LAYER met1 = 1206714 um.
    Total wire length on LAYER met2 = 1072341 um.

met1 carries 38% of the 3,154,880 um of signal wire, and holds 60% of the violations. The stage
then wrote ``5_2_route_before_antennas.odb``, found 946 net and 1,106 pin antenna violations,
and its repair round failed::

    [INFO GRT-0012] Found 1292 antenna violations.
    [WARNING GRT-0243] Unable to repair antennas on net with diodes.
    [ERROR DRT-0352] Input route guides are congested.

Repair reroutes the changed nets globally, and with the overflow left the detailed router
refuses the new guides. The stage is now two: ``flow/lib/route.tcl`` ends where the database
before antennas is written, and ``flow/lib/antennas.tcl`` checks antennas, writes
``5_route.odb`` and the routing summary, and does not repair while global routing overflows.
The new ``route.tcl`` is the first part of the one that ran, command for command, so the
database that ``route_grown_drt3`` wrote is taken as its result: its stamp was written for the
new script, not rebuilt. The summary of the routed database::

    global route overflow 952
    detailed route violations 14349
    antenna violations 946
    unrouted nets 0

(The marker report lists 14,349 markers against the router's own count of 17,674.)

==========================  ===========  ========  ===========  ============  ==========
Run                         Grt (s)      Overflow  Slow WNS     Fast hold     Detailed
==========================  ===========  ========  ===========  ============  ==========
``grt_grown_30``            1,484        58        -3.999 ns    -0.239 ns     not reached
``route_grown`` (10 iter.)  582          846       -1.130 ns    -0.253 ns     not reached
``route_grown_drt``         551          846       not read     not read      97,822 after
                                                                              iteration 0
==========================  ===========  ========  ===========  ============  ==========

Slacks are on global-route parasitics. Not checked in this pass: the routed timing, the
antenna count after detailed routing, fill, the GDS and everything that sign-off judges on them.
The detailed router starts from about 98,000 violations, which suggests that the channels need
more room or less logic than the 846 overflowed gcells show, and the next runs should look at the
congestion map of this run's guides before routing again.
