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
stage time (s)                            1,216                    about 1,000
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
