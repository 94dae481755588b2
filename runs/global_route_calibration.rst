Global routing supply, calibrated on the detailed router
========================================================

The clean run (flow of 4a29ddd) reported 125 overflowed gcells at global routing, and the detailed
router then started from 124,141 violations, 60% of them on met1. With no cut of any layer's supply,
global routing takes met1 at its full track count, although the rails and the pins' access take
much of it in every row, and routability-driven placement read the same model. So neither saw the
congestion that the detailed router met.

Calibration
-----------

We routed the clean run's own input to detailed routing (``5_1_grt.odb``) again globally, in
sessions of their own with 10 or 2 congestion iterations, and compared the overflowed gcells with
the detailed router's first marker report (``5_route_drc.rpt-1.rpt``, 20,441 markers: 13,760 on
met1, 4,821 on met2, 1,365 on met3, 63 on met4). Markers and overflow were counted in 40 um bins.

=========================  ========  ===============  ===============  =================================
Cuts on met1 to met4       Overflow  Markers in bins  Worst 50 marker  Overflow by layer
                                     with overflow    bins covered     (met1, met2, met3, met4)
=========================  ========  ===============  ===============  =================================
0, 0, 0, 0 (clean run)     135       4.4%             3                12%, 55%, 15%, 19%
0.5, 0.3, 0.15, 0.2        41,712    84.0%            44               42%, 44%, 10%, 4%
0.5, 0.2, 0.1, 0.1         27,212    71.0%            41               44%, 43%, 10%, 3%
=========================  ========  ===============  ===============  =================================

Without cuts the global router's hot spots miss the detailed router's almost entirely, and its
overflow sits at the banks' pin edges (below). With 0.5, 0.3, 0.15 and 0.2 it overflows where 84% of
the markers lay, and in 44 of the 50 worst bins. Its overflow also covers about three times as many
bins as the markers do, so the model errs on the safe side. The lighter set leaves 13 points of the
markers uncovered, mostly on met1 in the channels. Both sets overweight met2 against the markers
(about 44% against 24%).

The cuts follow from a row. A gcell of 6.9 um holds 20.3 met1 tracks, of which the global router
counted about 18.6 on average (362,688 track edges over about 19,500 gcells outside the banks). The rails take about 2.2 tracks each, 5.6 a gcell, and the pins, which are on li1,
need met1 for their access, about a third of the rest. That leaves about ten tracks, a cut of one
half. On met2 the rails' via stacks under the met4 straps and the pins' vias take about a quarter,
and met4 loses its straps and their spacing. We use 0.5, 0.3, 0.15 and 0.2 for both routability-driven
placement and global routing.

Banks' pin edges
----------------

Of the clean run's 135 overflowed gcells, 30 lay in the row from y = 945.3 um over bank 6 and 12 in
the row from 434.7 um over the bottom banks, each with a capacity of 0 and a usage of 1 or 2::

    violation type: Vertical congestion
        comment: capacity:0 usage:1 overflow:1
        bbox = (434.7000, 945.3000) - (441.6000, 952.2000) on Layer -

The port-0 pins reach 1.06 um into the macro (``addr0[1]`` is ``RECT 85.68 0.0 86.06 1.06`` on met4),
and these banks face upward with their top edges 0.8 um above a gcell edge, so every such pin is cut
by the edge and its lower part lies in a gcell inside the macro.

The first fix started global routing's grid at (3.0, 3.0) um (``global_route -grid_origin``).
Trial p7's clock-tree database routed at origins of (3.0, 3.0) and (3.0, 6.43) gave the same
overflow (3,764), the same wire length (4,072,483 um) and the same slacks, and both congestion
reports name gcells on multiples of 6.9 um from the die's origin, so we took the option to have no
effect and stopped passing it (commit 0eded3c). p7's guides do lie on 3.0 + 6.9k um in x and y
(``doc/design_review.rst``, F4), but routed again at the die's origin (trial p7o0) the same database
gave the same overflow and wire length, with its guides on multiples of 6.9 um. So the origin moves
the guides that the router writes and not its routes, which stay on the die's grid. The flow routes
on the die's origin.

Trial p8 then moved the banks instead, with each top edge 1.3 um above a multiple of 6.9 um. That
puts the pins of the upward banks (0.24 to 1.3 um modulo 6.9) and of the downward ones (5.66 to
6.72 um) inside one gcell each. Placement moved with the banks (-2.02 ns placed, against -1.19),
and global routing overflowed by 6,391 against p7's 3,764. In the gcell rows that hold a pin edge
the overflow was 541, 271 of it in gcells of no capacity, against 489 and 283 in p7, so the cut
pins are not what fills those rows, and the banks stay at 0.8 um.

Placement trials
----------------

Trial t1 placed with the cuts and ``-routability_use_grt``, and the placer stopped in its second
timing-driven round, after it had reverted to its least congested snapshot::

    Signal 8 received
     2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
     3# dpl::Opendp::legalCellPos(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# rsz::Resizer::replaceCell(sta::Instance*, sta::LibertyCell const*, bool) in /usr/local/bin/openroad.bin

Both timing-driven rounds now come before the routability phase (at 64% and 35% overflow). Trials t3
(global router as the congestion model) and t4 (the placer's default estimate) then placed the old
netlist with the cuts, the new grid and met4 straps at 108.56 um. Cell area per 40 um bin at
placement:

=====================  ====  ====  ====  ===========  ===========  ===========
Placement              Mean  p90   Max   Bins > 0.7   Bins > 0.8   WNS (ns)
=====================  ====  ====  ====  ===========  ===========  ===========
clean run              0.45  0.67  1.04  38           9            --
t3 (global router)     0.46  0.63  0.95  28           9            -1.94
t4 (estimate)          0.46  0.67  0.96  59           16           -2.92
=====================  ====  ====  ====  ===========  ===========  ===========

t3 spreads the centre slot to 40 to 60% with a few bins at 70%, while t4 leaves bands of 70 to 80%
there, so the flow keeps the global router as the placer's model.

Second calibration point
------------------------

Trial p2 of ``runs/placement_attempts.rst`` overflowed by 9,863 under the cuts. We ran the detailed
router on its global routes for two iterations only, at 7 threads, as a measurement and not as a
routing stage. It started from 114,975 violations, as the clean run did, and reached 38,154 after
its second iteration, against 74,586 for ``route_grown_drt`` (``runs/routing.rst``)::

    [INFO DRT-0199]   Number of violations = 38154.
    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing        0   4700      0    799      0   3007      0   1399
    Short                0  14236      5   5181    112   6576     28   1966

Its marker report (20,195 markers, at most 10,000 of each type) against the overflow, in 40 um
bins as before: 53.7% of the markers lie in bins with overflow, and 37 of the 50 worst bins. The
largest bins without overflow lie in the centre slot at y = 760 to 880 um, x = 960 to 1,280 um,
where the read crossbar and the FIFOs of streams 0 to 2 fill 64% of the area (24,426 um2 of
cells in 38,400). There the detailed router meets the pin density of the crossbar's a22oi
cells, which the global router's supply does not see.

The same two iterations on trial p7 (the flow of commit c7e10ca, with the crossbar padded) started
from 89,156 violations and reached 29,847, about what the clean run had left after seven::

    [INFO DRT-0199]   Number of violations = 29847.
    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing        0   4851      0    728      0   1501      0    565
    Short                0  14004      6   3751      3   3281      8   1027

Of its 17,784 reported markers, 48.4% lie in bins with overflow, and 33 of the 50 worst bins. The
worst bin without overflow is still on the crossbar, at x = 960 to 1,000 um, y = 800 to 840 um: 364
markers, 297 of them on met1, nearly all on the crossbar's own nets, although its cells fill only
44% of that bin. The crossbar is dense in wires rather than in cells, since each bank's read data
goes to the multiplexers of all four streams, and the padding did not remove it.


Third calibration point: cuts from a row's geometry (trials g0 to g3)
---------------------------------------------------------------------

The cuts above were fitted to the detailed router's first-iteration markers, which its later
iterations remove. On run ``route_buffered`` (``route_buffered.rst``) they overflowed by 5,094,
half of it on nets that the global router drew straight through banks, and the detailed router
left 3,505 of its 5,814 markers inside banks 7, 3, 5 and 6, where no iteration can move a net out
of its guide. Trials g0 to g3 routed that run's clock-tree database (``4_cts.odb``) globally again
with four sets of cuts, at 3 threads each, with no repair (script outside the repository: the
stage's ``global_route`` call with its 10 congestion iterations, then ``write_guides``), and
``scripts/congestion_map.tcl`` counted the overflow inside and outside the banks:

=====  ========================  ========  =============  =======  ====  =======
Trial  Cuts on met1 to met4      Overflow  Inside banks   Outside  Wire  Time
                                                                   (m)   (s)
=====  ========================  ========  =============  =======  ====  =======
g0     0.5, 0.3, 0.15, 0.2       5,132     2,595          2,537    4.02  623
g1     0.3, 0.2, 0.1, 0.1        366       53             313      3.79  524
g2     0.2, 0.1, 0.05, 0.05      159       9              150      3.70  501
g3     none                      57        0              57       3.58  493
=====  ========================  ========  =============  =======  ====  =======

g0 repeats the run's own global route (5,094 there, after the run's repair and incremental route).
Each step of the cuts moves nets out of the banks and shortens the wire. The flow now takes g1's
cuts (commit d354a89), which follow from a row rather than from a fit: on met1 the rails take
about 5.6 of the 18.6 tracks that the router counts in a 6.9 um gcell, 0.3; on met2 the rails'
and straps' via stacks and the pins' vias take about a fifth; met3 and met4 lose the straps and
their spacing. The pins' access on met1, which the first fit added to the rails, is left to the
detailed router, whose first iteration it costs. Whether the detailed router ends with fewer
markers on g1's guides than on g0's is what run ``route_light`` measures (``route_light.rst``).
