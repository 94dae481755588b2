Coefficient copies in the half-band lanes
=========================================

The ``COEF`` registers in ``fhb_regs`` drove all ten half-band multipliers, and on the global
routes of trial r2a and of the clean run their nets reached 0.30 to 0.37 pF and missed setup at
the slow corner (``placement_channels.rst``). Commit ec49e60 gives each lane of ``fhb_hbi`` a copy
of the coefficients behind its own clock gate, written with the register file's enables, data and
strobes in the same cycle (design review L1). We synthesized both kits and placed the sky130hd
netlist of that commit and of its parent b14632a with the same flow, at 4 threads.

Synthesis (``make synth ihp``):

=====================================  ============  ============  ============  ============
Figure                                 sky130hd      sky130hd      IHP           IHP
                                       b14632a       ec49e60       b14632a       ec49e60
=====================================  ============  ============  ============  ============
Flops                                  6,481         6,661         6,481         6,661
Flops outside the wrappers             6,217         6,397         6,217         6,397
Clock gates                            47            49            47            49
Cells, macros and gates included       36,452        37,289        41,130        41,652
Cell area without macros (um2)         356,052.7     364,089.2     681,382.8     694,096.1
=====================================  ============  ============  ============  ============

Each lane gains 90 flops and a clock gate. On sky130hd a lane grows by 346 cells and 4,004 um2,
on IHP by 300 cells. ``fhb_ingress`` and ``fhb_regs`` also changed by 19 to 103 cells on the two
kits although their logic is the same, which is ABC mapping it differently.

The floorplan sizes the core from the synthesized area, and the larger netlist needs two more rows:

==================  =========================  =========================
Floorplan           b14632a                    ec49e60
==================  =========================  =========================
Standard cells      396,664 um2                405,929 um2
Core                2328.52 x 1455.20 um       2337.26 x 1460.64 um
Die                 2353.36 x 1482.40 um       2362.10 x 1487.84 um
Die area            3,488,620 um2              3,514,427 um2
==================  =========================  =========================

The parent's core had only 617 um2 of free area to spare, so any netlist with more than about 250
um2 of extra cells grows it. The new die is over the outline goal of 3,500,000 um2.

Placement with ideal clocks and placement parasitics, ``func`` at the slow corner:

==========================================  ============  ============
Figure                                      b14632a       ec49e60
==========================================  ============  ============
Setup WNS, TNS (ns)                         -0.764 -2.19  -0.622 -1.65
Worst setup from a coefficient register     -0.396        -0.322
Utilization                                 46.4%         46.0%
==========================================  ============  ============

The worst coefficient path of the parent leaves ``u_regs/coef[40]`` through a ``buf_12`` with 21
loads on 0.234 pF and two more buffers, and reaches the multiplier's logic after 2.50 ns. With the
copies the worst one leaves ``g_lane[1].u_lane/coefficient[87]`` into a ``buf_4`` with 10 loads on
0.091 pF and reaches the logic after 1.73 ns::

  0.057  1.080  u_hbi/g_lane[1].u_lane/coefficient[87]$_DFFE_PN0P_/Q (sdfrtp_1)
  0.091  1.733  .../g_multiplier[4].u_multiplier/place7697/X (buf_4)
  ...
                12.996  .../high_partial[23]$_DFF_P_/D    slack -0.322

What is left of both paths is the first stage of the multiplier, whose own worst path from a
pre-add register misses by 0.622 ns. The bench passes on the RTL and on the IHP netlist, and the
flop counts of the two netlists match. The early sign-off run on the placed database, the floorplan
check and the scan chains (nine chains, 823 flops in each ``clk`` chain) pass. The clock tree,
global routing and the routed timing of the coefficient nets were not run. The bench played
written coefficients in four runs, but none after a strobed ``COEF`` write. A copy that ignored
the strobes passed all eight runs when tried, so the bench did not check the copies' strobes.

The bench now checks them in its ``ticks`` run. After the full coefficient set and before the
playout, three ``COEF`` writes with partial strobes (byte 0, bytes 0 and 2, bytes 1 and 2) carry
data that differs from the register in every byte. With 19 taps ``c_1``, ``c_2`` and ``c_4`` play
as 0x012c3, 0x0aa33 and 0x3f001 instead of the whole words 0x2a5c3, 0x05533 and 0x3f0fe. In the
model, each byte's strobe taken as always set, and each taken as always clear, changes the output
of all four streams.

We changed a scratch copy of ``fhb_hbi_lane`` to load ``coef_write_data`` whole and ran the
sign-off bench on it. ``ticks`` failed on all four streams from tick 1407, the second FIR phase of
the first symbol and the first whose window reaches ``c_1`` (the first one uses ``c_0`` alone,
which is written in full). The other seven runs passed::

  ERROR at 46838.8 ns, cycle 3443: tick 1407 stream 0: valid 1 data b8e7bb91, expected 1 966a9777

The unchanged RTL passes all eight runs.
