Synthesis script and half-band length
=====================================

The first synthesis of the full RTL at 23 taps used an ABC script that maps for delay with
``map``, without the kit's full-adder map. It met timing by a wide margin but gave 70,882 cells,
twice the planned 37,000, and 42,372 of them were the twelve interpolator multipliers, mostly
``nand2_1``. Placed on a core sized from its area (2385 x 1491 um), it closed at +0.29 ns with
ideal clocks, in 1330 s of placement.

We then mapped wide adders to Kogge-Stone trees (Yosys's ``+/choices/kogge-stone.v``) and used a
delay-oriented ABC script with ``&dch``, ``&nf`` and ``&synch2``, then sizing at 8 ns. The
multiplier partial products became compact trees instead of NAND meshes.

================  ======  ======  ============  ===================================
Script            Taps    Cells   Area (um2)    Worst setup before placement (ns)
================  ======  ======  ============  ===================================
``map``           23      70,882  460,930       +5.45 (SRAM read data)
Kogge-Stone       23      41,355  398,733       +3.27 (multiplier stage 1)
Kogge-Stone       19      36,405  356,044       +3.27 (multiplier stage 1)
================  ======  ======  ============  ===================================

Cells exclude the 47 clock gates. The half-band length was then set to 19 taps, the accepted
length nearest the planned cell count. Its stopband is 55.8 dB against 68.1 dB at 23 taps, and
each further step of four taps adds two multipliers and about 5,000 cells.

Placement of the 19-tap netlist
-------------------------------

The core now sits at the minimum that the macro grid allows, 2319.8 x 1449.8 um, with 135 um
vertical and 94 um horizontal channels. Placement took 827 s (448 s global placement, 359 s
``repair_design``). Utilization by the plan's definition is 47.8%.

One endpoint misses, by 0.174 ns::

  u_regs/coef[20]$_DFFE_PN1P_/Q (sdfstp_2)          0.735
  place8135/X (buf_12)                              1.166
  place8132/X (buf_4)                               1.950
  .../g_multiplier[1].u_multiplier/place8131/X      2.715
  ...
  .../low_partial[24]$_DFF_P_/D (sdfxtp_1)         12.589   slack -0.174

The coefficient registers sit in the register file and fan out through buffer trees to all ten
multipliers before the first partial-product stage. Four of the five worst paths start at a
coefficient register, and the fifth lies inside a multiplier. The coefficients only change while
every stream is disabled, but we do not relax the path, because nothing in the bench proves that
property cycle by cycle. If timing repair after the clock tree does not close it, a registered
copy of the coefficients beside each lane takes the buffer tree out of the path.

All 72 ``addr0`` pins are driven at 37.0 to 38.9 ps against the 40 ps limit, from a ``clkinv_16``
14 to 24 um away (estimates with placement parasitics). Fifteen tied pins (``wmask0`` and port-1
address pins) still exceed 40 ps on their constant nets, up to 0.40 ns, because their tie cells
could not sit beside pins that face the outline.

Not yet run on this netlist: global routing and its congestion map, and the static IR drop.
