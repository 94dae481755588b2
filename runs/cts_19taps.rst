Clock tree on the 19-tap placement
==================================

The first clock-tree run on the placed database of commit 0e90f00 (``make cts``, 4_cts stage).
Parasitics are placement estimates, and the SRAM's typical-only model is derated by 10%, so the
figures are estimates.

The tree takes each macro's ``clk0`` out of the tree builder's sinks and feeds it, after the tree,
from the leaf net of the latest of that bank's read-data registers through one more buffer. So
the register that captures the half-cycle read gets its clock no later than the macro's ``clk0``.
``scripts/clock_report.tcl`` checks this at both corners (the second review's case on SRAM read
data): the register's late arrival, less the credit for their common clock path, must not pass
the macro's early arrival. It passes on every bank, with 0.07 to 0.15 ns to spare at the fast
corner::

  bank corner   clk0_early:late     register_late common_credit   margin
  3    fast    1.6230:1.7938              1.6289   0.0726   0.0667
  2    fast    1.6275:1.7988              1.5843   0.0726   0.1158

================  ==========  ==========  ==========  ==========
Clock, corner     Sinks       Mean (ns)   Skew (ns)   Slew (ns)
================  ==========  ==========  ==========  ==========
clk, slow         6404        3.710       0.855       0.221
clk, fast         6404        1.484       0.370       0.115
pclk, slow        77          0.894       0.041       0.112
pclk, fast        77          0.356       0.021       0.058
================  ==========  ==========  ==========  ==========

Timing after the tree and repair, ``func``:

=======  ===========  ==========  ==========
Corner   Setup WNS    Setup TNS   Hold WNS
=======  ===========  ==========  ==========
slow     -0.223       -0.343      +0.131
fast     +5.020       0           +0.034
=======  ===========  ==========  ==========

The worst path now runs from a pre-add register (``g_lane[0].u_lane/pair_sum[0][30]``) through
two fan-out buffers into the first stage of multiplier 1, and the capture clock arrives 0.55 ns
before the launch clock. The 0.86 ns skew of ``clk`` at the slow corner, not the logic, is most of
the miss. Global routing of this database has not completed, so there is no congestion map,
routed timing, GDS or sign-off run yet.
