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
