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
