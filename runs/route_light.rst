Routes on the row's cuts (runs ``route_light`` and ``route_diodes``, trial d2)
==============================================================================

Both runs keep the placement of run ``route_buffered`` (``route_buffered.rst``): placement's
inputs did not change, and it was built again at 8 threads with the same result (1,187 s). What
changed:

- global routing cuts the supply by 0.3, 0.2, 0.1 and 0.1 on met1 to met4, from a row's geometry,
  in place of the fit to the first-iteration markers (commit d354a89; trials g0 to g3,
  ``global_route_calibration.rst``); detailed routing gets ten iterations;
- the clock tree's balancing puts each delay buffer on the clock input of the highest tree cell
  whose registers are all early, in up to six rounds (commit ecd23c8; trial cb1,
  ``cts_balance.rst``);
- ``route_diodes`` only (commit 1881641): the global-route stage repairs slew and capacitance
  without the wire-length limit, repairs setup once more by sizing after its incremental route,
  and puts diodes on the nets that the jumpers leave, legalized and routed again.

``route_light`` is ``make signoff THREADS=8`` in a clean clone of commit ecd23c8 (started at
d354a89; the clock-tree stage was stopped after three minutes and run again at ecd23c8, so every
stage from the tree on is that commit's). ``route_diodes`` is ``make signoff THREADS=7`` in a clean
clone of commit 1881641, with ``route_light``'s databases up to the clock tree copied in; their
stamps matched, so it started at global routing.

Clock tree
----------

Six balancing rounds put 471 buffers in (1,156 on ``route_buffered``): 5,754 of the 6,584
registers of ``clk`` lay more than 0.35 ns before the latest in the first round, 1 in the sixth.
After the stage's repair: setup +0.116 ns at ss, hold +0.191 ns at ss and +0.041 ns at ff
(placement parasitics), 255 hold buffers. Stage time 266 s.

Global route
------------

========================================  =======================  =======================
Stage figure                              ``route_light``          d2 (``route_diodes``'
                                          (ecd23c8, 8 threads)     stage, 6 threads)
========================================  =======================  =======================
overflow (first route)                    337                      337
setup / hold at ss before repair (ns)     -5.324 / -0.212          -5.324 / -0.212
slew and capacitance repair               1,880 buffers on 1,564   52 buffers on 77 nets,
                                          nets (1,512 long wires)  41 resized
repair time (s)                           791                      181
largest move in legalization (um)         330.7                    160.5
setup at ss after the incremental route   not reported             -6.576 (one net)
second repair by sizing                   --                       29 s, largest move 10.1 um
antenna nets, router's estimate           514, 216 jumpers on      529, 226 jumpers on 220
                                          205 nets, 313 left       nets, 315 left
diodes                                    --                       403 on 315 nets, 37 s
setup at ss after the stage (ns)          -1.555, TNS -12.94       -0.332, TNS -1.17
hold at ss / ff after the stage (ns)      +0.052 / -0.050          +0.097 / +0.006
stage time (s)                            1,216                    630 (``route_diodes``, 7
                                                                   threads)
========================================  =======================  =======================

The first global route of both drew the worst path at -5.324 ns through one net of 0.394 pF
driven by an xnor2_2 in lane 1's multiplier 3 (slew 7.2 ns). Repair with the wire-length limit
on the routed lengths (``route_light``) buffered 1,512 nets whose global routes ran longer than
250 um, legalization moved cells up to 330.7 um, and the worst path after the stage was another
lane 1 multiplier path (-1.555 ns): the coefficient register's output (fan-out 17, 1.19 ns slew)
through a buf_2 (0.78 ns) into multiplier 4. Without the limit the repair buffered 77 nets, and
the sizing pass after the incremental route took the stage to -0.332 ns.

The remaining overflow lies in the gcell rows along the banks' pin edges, the top edge of the
middle row's west bank and the top edges of the bottom row (39 tracks inside banks, 298 outside,
``scripts/congestion_map.tcl`` on ``route_light``'s report).

Where the detailed router's markers lie
---------------------------------------

After the sixth iteration of ``route_light`` (5,403 markers: met1 3,523, met2 1,595, met3 229,
met4 40), 4,204 lay in two 200 um squares, x = 600 to 1,000 um and y = 400 to 600 um, and within
them in a box of 160 x 140 um at the crossing of the west vertical channel with the lower
channel (x = 700 to 860 um, y = 420 to 560 um), with up to 306 markers in one 20 um square (met1
shorts 1,947, met2 shorts 990, met1 spacing 641, met2 spacing 391 in the two squares). After its
eighth and last iteration ``route_buffered`` had 1,298 and 1,051 markers in those squares, and
1,250 more in bank 7's square (x = 1,600 to 1,800 um, y = 400 to 600 um), where this route had
323 after its sixth: the nets that the heavier cuts drew through banks are gone, and the met3 and
met4 markers, 2,453 at the end of ``route_buffered``, were 269.

The crossing is packed. The global-route database of ``route_light`` holds 15,671 um2 of cells in
that box, about 81% of the 19,400 um2 that the banks' halos leave free there: 719 cells of
``u_align`` (8,493 um2), 258 of ``u_ingress`` (2,462 um2), 174 of ``u_pass`` (1,710 um2), and
clock, repair and wire-length buffers. The plan places the alignment in the centre slot; the
placer pulled it to the west crossing, between the ingress registers at the lower channel's west
end and the banks. No density limit holds the crossings, only the channel arms beside the middle
row's banks and the west channel beside the top and bottom rows (plan, Global routing supply).

``route_light``: detailed route and after
-----------------------------------------

Ten iterations, 9,132 s at 8 threads (the tenth alone about 30 minutes):

=========  ===================  ======================  ======================
Iteration  ``route_light``      ``route_diodes``        ``route_buffered``
=========  ===================  ======================  ======================
0          47,721               45,929                  52,123
1          33,567               31,065                  26,012
2          31,930               29,301                  23,298
3          13,006               11,987                  11,804
4          8,133                6,782                   8,258
5          6,199                5,091                   6,990
6          5,403                4,008                   6,184
7          4,696                3,272                   5,814 (last)
8          4,301                3,039                   --
9          3,699                2,411                   --
=========  ===================  ======================  ======================

``route_light`` ended with 3,699 markers (met1 2,547, met2 1,042, met3 83, met4 20), 3,255 of
them in the two squares of the west crossing and 143 in bank 7's square. With more than 500 left,
the antenna stage (372 nets over the rule) and the ECO stage repaired nothing, by design. The
flow's final report (extracted, ``func``): setup -2.406 ns at ss (TNS -44.20 ns), the same lane 1
multiplier 4 path as on the global routes, +4.392 ns at ff; hold +0.200 ns at ss and +0.018 ns at
ff. The alignment's descriptor gates are no longer among the worst paths. Stage times: antennas
15 s, extraction 113 s, ECO 66 s, final 139 s, GDS 12 s. The run was stopped when its sign-off
had started, so that ``route_diodes`` and CI had the cores; it has no sign-off.

``route_diodes``: detailed route and after
------------------------------------------

Global routing at 7 threads came out as trial d2's at 6, figure for figure (the table above), in
630 s. The detailed route took ten iterations, 7,584 s at 7 threads, and ended with 2,411 markers
(met1 1,606, met2 726, met3 59, met4 12), 1,853 of them in the west crossing's two squares and 219
in bank 7's square. The routing summary: overflow 337, 2,411 markers, 181 nets over the antenna
rule with the 403 diodes of the global-route stage in place (415 on ``route_buffered``, 372 on
``route_light``), no unrouted net. With more than 500 markers left the antenna and ECO stages
repaired nothing. The flow's final report (extracted, ``func``): setup -1.159 ns at ss (TNS
-14.23 ns), the worst endpoints in lane 1's multipliers 3 and 4, +4.896 ns at ff; hold +0.224 ns
at ss and +0.027 ns at ff. Stage times: antennas 16 s, extraction 98 s, ECO 63 s, final 130 s,
GDS 11 s.

While ``route_diodes``'s sign-off ran, ``make layout-picture`` was called in its clone with a
thread count of 1. Its target depends on ``final.odb``, and the routing stamps hold the thread
count, so make started the detailed route again; it was stopped after 15 minutes, before it wrote
any database. That overwrote the run's detailed-route log (the figures above were read from it
before) and rewrote the stamps from the route on with a thread count of 1. The stamps were written
back with the run's count of 7, and the GDS stamp's hash of the final stamp matched the rewritten
one, so the stamps are the run's again; no database was touched. The picture was then drawn by
``runs/layout_picture.tcl`` directly.

``route_diodes``: sign-off
--------------------------

``make signoff``'s full sign-off of the run (about 24 minutes at 7 threads) read::

    SIGNOFF FAIL fhb (not signed off): 21 passed; failed: routing, drc, lvs, slack, clocks, record; open: antenna, electrical; not applicable: lock, frozen, rebuilt, levels, faults

It failed against the pending list of ``route_buffered``: hold at tt and ff, the clock-pin slew at
tt, port skew at tt and the macro-edge faults now pass, so their rows had nothing under them;
routing and drc rules that ``route_buffered`` broke (met4 spacing, a via3 short, m3.1, m3.7,
m4.2, m4.7, via3.1_b) are clean here; and the record check found setup, wire length and the
excepted endpoints moved from ``runs/signoff.csv``. The pending list was then written from this
run (commit 0e4564d), and ``signoff run signoff/fhb.toml -j 8 --record`` in a clean clone of that
commit, on the run's databases, read (1,315 s)::

    SIGNOFF OPEN fhb (not signed off): 21 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

=================================  ==========================  ==========================
Item                               ``route_diodes``            ``route_buffered``
=================================  ==========================  ==========================
setup at ss, ``func``              -1.159 ns, 46 endpoints,    -1.653 ns, 69 endpoints,
                                   TNS -14.22 ns               TNS -29.12 ns
setup at tt and ff                 +4.202, +4.896 ns           +3.642, +4.686 ns
hold at ss, tt, ff                 +0.224, +0.108, +0.027 ns   +0.064, -0.044, -0.061 ns
``shift`` setup at ss, tt, ff      +2.618, +8.116, +10.130     +2.497, +8.059, +10.083
clock insertion at ss (mean)       4.007 ns, skew 1.116 ns     4.60 ns, skew 1.756 ns
port skew at ss (at most 0.5)      0.705 ns, 40 of 559 over    1.088 ns, 58 over
port skew at tt                    met                         0.626 ns
clock-pin slew at tt (150 ps)      148.5 ps, met               157.6 ps, 198 pins over
slew / capacitance at ss           179 / 56 pins over          293 / 114 pins over
routing shorts                     615                         932
antenna nets                       181                         415
drc markers                        499                         1,496
lvs                                85 shorts, no macro-edge    53 shorts, 3,702 macro-edge
                                   fault                       faults
static IR drop, VDD / VSS          0.057% / 0.078%             0.060% / 0.080%
power at tt                        117.8 mW                    119.8 mW
cells placed; cell area            46,035; 515,125 um2         46,313; 523,223 um2
wire                               2.94 m                      3.03 m
=================================  ==========================  ==========================

``make signoff`` went on with the release bars (``signoff run signoff/fhb.toml --release``, against
the same old pending list and record), which read::

    SIGNOFF FAIL fhb (not signed off): 21 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

and with the sign-off of ``fhb_ihp`` (lock, design, bench and size: 3 passed, lock not applicable
without the specification's folder at hand). The own checks of ``make signoff`` then passed on the
run's databases, and each ``-test`` target failed on its broken input as it should: port check
(flop counts equal in every module, no foreign cell), floorplan, clock report, X check, scan shift
through all nine chains on ``final.odb`` (the test cuts chain 1), and the bench on the IHP netlist
(eight runs; the test inverts an output of the read crossbar).

Paths into the macros, the IR drop and the power rest on the SRAM's typical-only model and are
estimates. Every ``addr0`` pin is within 40 ps at ss (worst 39.7 ps, flow's report) and every
bank's read-data registers are clocked before its ``clk0`` (least margin 0.129 ns at ff, bank 2).

``make views`` from the run's ``final.odb`` (643 s) then wrote the GDS (86.0 MB), the LEF abstract,
Liberty models at ss, tt and ff (0.52 MB each), netlists, SPEF and SDC, and each model's
comparison with flat timing at the ports passed (VIEWS-COMPARE PASS at all three corners); the
views' own tests failed on their broken inputs. These views were not brought into
``runs/views.rst`` or the integration notes, which stay at release 1.0's run. ``make signoff``
stopped with an error, as it must while the sign-off verdict is not PASS. Its times
(``build/signoff_times.txt``): global route 630 s, detailed route 7,587 s, the rest to the GDS
318 s; sign-off 1,250 s, release bars 1,439 s, ``fhb_ihp`` 22 s, own checks and their tests
999 s, views 643 s.
