Placement against the routing overflow
======================================

Global routing of ``route_grown_drt3`` left 952 overflowed gcells. Binned by region from its
congestion report (``5_1_congestion.rpt``, 817 entries), the overflow was::

    west vertical channel beside the bottom banks, vertical   383
    bank 3 (BC) and bank 1 (BL), within 130 um of that channel  401
    west end of the upper channel (bank ML's top edge)           82
    elsewhere                                                    86

and 3,126 of the 5,264 met1 shorts and 2,266 of the 3,047 met2 shorts that sign-off's routing check
counted lie in the west vertical channel and its crossings. A map of cell area per 40 um bin of
the clock-tree database showed the channel's bottom segment filled with alignment logic
(``u_align``) at 40 to 50%, beside the pass-through bus that the plan gives that channel (plan,
Floorplan: pass-through on met2 and met4 in its own vertical channel).

Fix under trial: a partial placement blockage over the west vertical channel beside the top and
bottom bank rows, for global placement only (``flow/fhb/pre_place.tcl``; removed before repair
and legalization, which would take it as a full blockage). The global placer fills a blocked
fraction of the sites with fixed dummies and holds each bin to the target density of 0.60, so a
maximum density of 35% or less keeps other logic out of the channel entirely. The pass-through
stages are placed at the channel's ends after global placement and are not held.

Each trial ran placement, the clock tree and global routing (10 congestion iterations) on the
floorplan of the working tree, with ``flow/lib/global_route.tcl`` (global routing as a stage of its
own). Slacks are at global routing, before any repair there; hold is the worst of the two corners.

=====  ====================================  ========  ==========  =========  ========  =======
Trial  Placement                             Overflow  Slow WNS    Slow TNS   Hold      Grt (s)
=====  ====================================  ========  ==========  =========  ========  =======
p35    channel 35%, no port buffers          413       -1.781      -94.17     -0.316    612
g20    channel 20%, no port buffers          655       -0.735      -18.08     -0.209    785
v3     channel 65%, port buffers             826       -1.499      -28.42     -0.483    502
v4     channel 35%, density 0.50, buffers    469       -1.980      -104.60    -0.249    816
V1     channel 20%, port buffers             668       -0.743      -16.67     -0.315    975
r2a    V1, channel ends 75%, clock 0.18 ns   119       -3.453      -57.29     -0.067    438
r2b    r2a at density 0.50                   128       -3.476      -53.13     -0.136    444
=====  ====================================  ========  ==========  =========  ========  =======

With the channel held, the overflow in and beside the west vertical channel is gone (at most 3
gcells). What is left lies at the east ends of both horizontal channels (for V1: 126 horizontal
in the upper, 82 in the lower), at bank ML's top edge (81 vertical), and at the edges of banks
4, 5, 6 and 7 beside them. At 65% (v3) the channel takes 10 to 30% logic, and the north mouth,
where the first pass-through stage and its 136 input buffers stand, overflows instead (337
vertical). p35 and g20 differ only in that setting, and both keep the channel empty, so their
difference (413 against 655) comes from the rest of the placement. A target density of 0.50 instead of 0.60 changed little (v4).

The next trials (r2a, r2b) add partial blockages at 75% over the four ends of the horizontal
channels beside banks ML and MR (``channel_end_density``), which leaves room for about 35% logic
there at the target density, and build the clock tree with a slow-corner clock-pin slew limit of
0.18 ns instead of 0.25 (``flow/fhb/clock.tcl``). The overflow falls to 119 and 128. Of r2a's
119, 63 lie in the row of gcells that holds bank 6's (ML's) top edge, its data-pin edge: each is
a gcell of no vertical capacity crossed by the one or two wires into a pin (``macro_data`` and
the address drivers' nets). The rest is spread, at most 15 in any region. Hold at global routing
improves to -0.067 ns. Setup worsens to -3.453 ns: the worst path, from ``u_regs/coef[86]`` into
a half-band multiplier, crosses nets of 0.30 to 0.37 pF with slews up to 3.0 ns, which
repair on the global routes has to buffer.

The worst setup paths at global routing of the first trials run from ``air_sample`` to the FIFO entries' clock-gate
enables (-1.98 ns in v4), and from the coefficient registers into the half-band multipliers
(-0.74 ns in V1). A trial with 30 congestion iterations on p35's tree (v2) took 2,002 s and ended
with more overflow, 1,095, after the router had taken the tree's non-default rule off a clock
net (``GRT-0273``) and started a second series of iterations.

Repair on the global routes
---------------------------

Trial r2af ran the committed global-routing stage (``flow/lib/global_route.tcl`` of commit
2899db4, the overflow limit raised for the trial) on r2a's clock-tree database. Global routing
repeated r2a's (512 s, 119 overflowed gcells); repair then ran on global-route parasitics::

    before repair on global routes
    slow setup wns   -3.453 tns   -57.291   hold wns   -0.047 tns    -0.096
    fast setup wns    4.615 tns     0.000   hold wns   -0.067 tns    -0.318
    repair_design   99 slew and 22 capacitance violations: 104 buffers, 52 resized
    repair_timing   setup: 93 endpoints, ends at -0.039 ns with 1 left (margin 0.05)
    repair_timing   hold: 36 endpoints, 36 buffers, ends at +0.051 ns
    repair on global routes took 258 s

Antenna repair (``repair_antennas -iterations 5 -ratio_margin 30``) found 1,440 violations,
inserted 1,101 jumpers and 13,164 diodes in five rounds, and left 147 (256 s). The diodes' load
moved setup back::

    slow setup wns   -0.604 tns    -6.565   hold wns    0.182 tns     0.000
    fast setup wns    4.572 tns     0.000   hold wns    0.040 tns     0.000

An earlier form of the stage, which called ``global_route -end_incremental`` without a limit
on its congestion iterations, was still iterating after nine minutes and was stopped; the
stage now gives it the same ten iterations and ``-allow_congestion``. The overflow after the
incremental routing is not printed by the router and was not measured.

The clean run
-------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ced9796, with its build
folder empty, placed at 8 threads (685 s, 453,615 um2 of cells and taps, 46.3%; 312 input and
325 output port buffers) and built the tree (189 s). Global routing left 125 overflowed
gcells, 55 of them at bank 6's pin edge. Repair on the global routes brought setup from
-2.269 to +0.052 ns and hold to +0.050 ns (224 s); antenna repair then found 1,480
violations, inserted 1,168 jumpers and 12,777 diodes, and left 126 (171 s), and setup fell back
to -2.316 ns (TNS -22.09) on the coefficient nets into the half-band multipliers. The run was
stopped there, and commit ffb5c80 added a second setup repair after the antennas. Resumed from
global routing on the same clone, the stage ended at::

    after antenna repair
    slow setup wns   -2.316 tns   -22.090   hold wns    0.198 tns     0.000
    setup repair after antennas took 54 s
    slow setup wns   -0.215 tns    -0.483   hold wns    0.198 tns     0.000
    fast setup wns    4.255 tns     0.000   hold wns    0.031 tns     0.000

Detailed routing then started from 124,141 violations after iteration 0 and 99,943 after
iteration 1, at 7 to 8 minutes an iteration on 12 threads, no better than from the overflowed
routes of ``route_grown_drt2``. The markers of iteration 1 (the report keeps 10,000 of each
type) lie in the centre slot (5,364), the west channel beside the bottom banks (3,187, of which
1,991 in the 100 um square above its south mouth), the west end of the lower channel (2,646) and
the lower channel's centre (1,674); 13,760 are on met1. Cell area per 40 um bin of the
global-route database shows why: each mouth of the west vertical channel holds a pass-through
stage, placed by script in one row at the edge, and its 136 port buffers, and legalization
packed them at 80 to 99% over about 150 um; the lower left of the centre slot, which took the
logic kept out of the channel, stands at 80 to 90%. 12,777 of the 53,000 cells are diodes. At 25
iterations the router would outlast the session, so it was stopped again and commit 4a29ddd
caps it at iteration 6; the run resumed from detailed routing.

Trial ps: the pass-through stages in blocks of rows
---------------------------------------------------

``flow/fhb/place.tcl`` placed each pass-through stage's 136 registers in one row at the core's
edge. Trial ps (placement at 3 threads on the clean run's floorplan, then the tree and the
global-routing stage of commit 4a29ddd) puts them instead in 46 rows of 3 at their end of the
channel, 50 um apart along a row, in the order of their pins (``pass_stage_pitch``)::

    136 north pass-through registers in 46 rows of 3
    136 south pass-through registers in 46 rows of 3

Cell area per 40 um bin at the channel's mouths falls from 80 to 99% to 20 to 30%; the lower
left of the centre slot stays at 80 to 90%. Global routing: 116 overflowed gcells (562 s);
setup -2.427 ns before repair, -2.358 ns after the antennas, -0.782 ns (TNS -3.296) after the
second repair; hold +0.025 ns at the fast corner. Detailed routing of this placement has not
run.

