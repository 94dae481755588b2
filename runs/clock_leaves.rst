Clock leaf nets split by spread
===============================

On the clean run (flow of 4a29ddd) sign-off's clock check read 203.4 ps at the typical corner on
``u_hbi/g_stream[1].u_delay_line/window[311]`` and 1,095 of 6,481 clock pins over the 150 ps limit,
although the tree stage had split every leaf net over 0.18 ns at the slow corner. That register
hangs on ``clock_balance_135312621``, a clkbuf_8 with 20 registers spread over 180.8 x 19.0 um. The
placement estimate of such a net passes the 0.18 ns test, but the routed net, with its detours
around the delay lines' neighbours, does not.

We counted the leaf nets of the clean run's final database with an OpenROAD session on its
``final.odb``::

    leaf nets 705, register clock pins 6528, wider than 80 um: 184 nets with 2221 pins

So about half the pins of the wide nets broke the limit once routed. The tree stage now also splits
every register clock net whose registers spread wider than the split square of 80 um, in both
directions, into one buffer per square. On trial t3 (placement of commit 09f3872's flow, before the
RTL's coefficient copies) that split 224 nets in the first round, and no net was left for the second::

    round 1: 224 clock nets over 0.18 ns
    round 2: 0 clock nets over 0.18 ns
    1162 leaf balancing buffers

The clock-pin slew after routing is read from the next full run's sign-off.
