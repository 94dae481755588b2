Placement with crossing blockages and tie cells at the banks
============================================================

Runs ``place_crossings`` and ``place_ties``, on the working tree after commit 1f2c682. Both start
from the same netlist (36,405 cells and 47 clock gates) and floorplan (core 2319.78 x 1449.76 um).
Slacks are at the slow corner with ideal clocks and placement parasitics.

The placed database of the morning's rebuild (``place_19taps_ks`` repeated) overflowed global
routing in 503 gcells at zero layer adjustment, most of them where routes cut across a bank, and
the fifteen tied bank pins broke the macros' 40 ps slew limit, up to 0.40 ns on
``g_bank[4]/wmask0[2]``. The tie cells had been placed beside their pins by ``repair_tie_fanout``
and then pulled away by global placement, up to 798 um for ``g_bank[2]/wmask0[1]``.

``place_crossings`` put blockages of 30% maximum density over the four squares where the vertical
and horizontal channels meet (40 um margin), lowered the placement density from 0.60 to 0.55, and
fixed each tie cell of a bank pin beside that pin. Global routing overflow fell to 51 gcells, but
the multipliers spread along the channels (``g_lane[0]/g_multiplier[0]`` over x = 108 to 567 um)
and the placed slack fell to -4.68 ns (TNS -76.17 ns), on ``u_regs/coef[27]`` to
``g_lane[0]/g_multiplier[1]/high_partial[25]`` through cells with 2.4 ns slews. The detailed placer
of this OpenROAD takes such a blockage as hard and failed the taps inside it (DPL-0004), so the
blockages had to be removed after global placement.

``place_ties`` kept only the tie cells, at density 0.60, with one site of padding each (the
padding that every legalization gives ``conb_1``). That placement is the one the flow now makes.

=====================  ==========  ==========  ==========  ===========  =============
Run                    WNS (ns)    TNS (ns)    Hold (ns)   Utilization  Grt overflow
=====================  ==========  ==========  ==========  ===========  =============
``place_19taps_ks``    -0.17       -0.17       +0.14       47.8%        503
``place_crossings``    -4.68       -76.17      +0.14       48.1%        51
``place_ties``         +0.11       0           +0.14       47.5%        22 (banks closed)
=====================  ==========  ==========  ==========  ===========  =============

The overflow of ``place_ties`` is with the banks' interiors closed to global routing (see
``global_route_banks.rst``). The ``wmask0`` pins now meet 40 ps. Six ``addr1`` pins of the banks
in the top and bottom rows still read 0.05 ns, because they lie on the edge that faces the
outline, where no row stands within reach, and their tie cells sit in the nearest channel.
