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
