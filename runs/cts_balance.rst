Clock-tree leaf balancing
=========================

Clock-tree stage runs of about 100 s each, with placement parasitics, on the working tree after
commit 1f2c682. The first six start from the rebuilt ``place_19taps_ks`` database, the last from
``place_ties``.

After the tree builder, the 662 leaf nets of ``clk`` spread from 3.32 ns (the small trees behind
the ``u_align`` descriptor clock gates) to 4.22 ns (``g_stream[2].u_fifo`` entry gates) at the slow
corner, and the ungated register tree alone from 3.37 to 4.19 ns. The worst setup path of
``cts_19taps`` launched at 4.03 ns and captured at 3.48 ns::

    4.027  ^ u_hbi/g_lane[0].u_lane/pair_sum[0][30]$_DFF_P_/CLK
    3.481    clock network delay (propagated)  capture
   -0.223    slack (VIOLATED)

The tree builder's own options did not close the spread: ``-balance_levels`` changed nothing, and
coarser clusters (30 sinks, 100 um) made setup worse. The stage now balances the leaves itself.
Every leaf net (one whose loads are all register clock pins) that arrives more than 0.35 ns
before the latest leaf gets a buffer at its root, driving all its loads from their centre, and the
check repeats, four rounds at most. A first version also buffered nets that drive other tree
buffers, which delayed whole subtrees and never settled; the leaf test fixed that.

======================  ======================================  ==========  ==========  ==========
Run                     Change                                  Setup (ns)  TNS (ns)    Hold (ns)
======================  ======================================  ==========  ==========  ==========
``cts_19taps``          none (rebuilt)                          -0.223      -0.343      +0.034
``cts_balance_levels``  ``-balance_levels``                     -0.223      -0.343      +0.034
``cts_coarse``          clusters of 30 sinks, 100 um            -0.494      -1.281      +0.049
``cts_leaf_035``        leaf balancing, clkbuf_4, 0.35 ns       -0.113      -0.150      +0.047
``cts_leaf_025``        leaf balancing, clkbuf_4, 0.25 ns       -0.197      -0.385      +0.052
``cts_leaf_split``      balancing ahead of the slew split;      failed      --          --
                        290 clock nets over 0.25 ns
``cts_leaf_clkbuf8``    leaf balancing, clkbuf_8, 0.35 ns       -0.019      -0.019      +0.047
======================  ======================================  ==========  ==========  ==========

Setup is at the slow corner and hold the worse of the two corners. At 0.25 ns one buffer step
overshoots and the latest leaf climbs each round. The last run, on ``place_ties``, adds 337
buffers, and the clock report gives a clk skew of 0.86 ns at the slow corner (0.37 ns at the fast
one), since registers on the trunk nets are not balanced. Its highest clock-pin slew is 0.29 ns
at the slow corner and 0.148 ns at the fast one, on ``g_stream[0].u_delay_line/window[105]``.
Every bank's read-data registers are still clocked no later than its ``clk0``.

Balancing at the highest early tree cell (trial cb1)
----------------------------------------------------

On run ``route_buffered`` (flow of bcdace0) the leaf balancing put in 1,156 buffers: in its first
round 773 of the 888 leaf nets lay more than 0.35 ns before the latest (3.945 ns), and every one of
them got a clkbuf_8 below its driver. The small trees behind the clock gates were among them, so
their delay went in below the gates, and the routed database clocked the alignment's descriptor
gate ``g_half[6]`` 2.45 ns before the register that launches its enable (-1.653 ns at ss, the
worst setup path of that run, ``route_buffered.rst``). After the tree (placement parasitics, slow
corner), the gates' clock pins against the earliest of their own registers:

===========================================  =====================  =====================
Gate                                         route_buffered (ns)    cb1 (ns)
===========================================  =====================  =====================
``u_align/g_half[6]`` descriptor, 59 sinks   2.011, 1.825 below     2.465, 1.198 below
``u_align/g_half[0]`` descriptor             2.011, 1.717 below     2.466, 1.240 below
``u_align/g_half[4]`` descriptor             2.011, 1.686 below     2.460, 1.227 below
``u_align/g_half[5]`` descriptor             2.568, 1.181 below     2.733, 0.961 below
``u_hbi`` delay-line gates, 320 sinks        1.987, 1.71 to 1.79    2.197, 1.42 to 1.55
``u_regs`` coefficient gate, 90 sinks        2.105, 1.609 below     2.310, 1.374 below
===========================================  =====================  =====================

Trial cb1 ran the clock-tree stage of commit ecd23c8's balancing, with four rounds, on that run's
placement (``3_place.odb``) at 4 threads. Each round finds, from the clock port down, the
highest tree cells (buffers, inverters and clock gates) whose registers all lie more than 0.35 ns
before the latest, and puts one clkbuf_8 on each one's clock input, so a gate's whole tree and its
own clock pin move together:

======  =========================================  ====================================
Round   Registers early, of 6,584 (latest, ns)     Tree cells buffered
======  =========================================  ====================================
1       5,754 (3.945)                              162
2       2,531 (4.002)                              196
3       750 (4.002)                                76
4       292 (4.002)                                34
======  =========================================  ====================================

468 buffers in all, against 1,156. After the stage's repair the slacks came out as before: setup
+0.116 ns at ss (+0.115), hold +0.191 at ss and +0.041 at ff (+0.220 and +0.045), with 255 hold
buffers (270). A buffer on one clock input adds less delay than one that drives a leaf net, and
292 registers were still early after four rounds, so the flow runs up to six.
