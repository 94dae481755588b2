FHB integration notes
=====================

The FHB is delivered as one hardened sky130hd block, ``fhb``, with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros inside. The chip joins it on met5 and sees its
signal pins on the outline. The behaviour at the ports and registers is in ``interface.rst``, and
the plan with the floorplan in ``plan.rst``.


Hand-off views
--------------

The views below are written from the routed database. The flow does not reach routing yet, so
today only the constraints, the pin order and the IHP reference netlist exist; the rest of the table
is what the hand-off will hold.

==============  =================================  ===========================================
View            File                               Notes
==============  =================================  ===========================================
layout          ``build/fhb/final.gds``            every via streamed, fill included
abstract        ``build/views/fhb.lef``            pins on met2 to met4, met5 supply straps
timing          ``build/views/fhb_CORNER.lib``     one file per corner, each written alone
netlist         ``build/views/fhb.v``              with scan chains and clock tree
parasitics      ``build/views/fhb_CORNER.spef``    slow with max RC, fast with min RC
constraints     ``constraints/fhb_func.sdc``,      one file per mode
                ``constraints/fhb_shift.sdc``
pin order       ``flow/fhb/pin_order.cfg``         the team's own pin order, by edge
==============  =================================  ===========================================

The IHP reference netlist comes from ``make ihp`` (``build/fhb_ihp/synth.v``). It is synthesized
only.


Clocks and resets
-----------------

``clk`` must run at 75 MHz in functional operation and at 25 MHz or less while scan shifts.
``pclk`` is asynchronous to it and runs at 25 MHz. Both resets are asynchronous and active low.
``rst_n`` must be held low for at least 160 ns and ``presetn`` for at least 80 ns. Either can be
asserted alone, and the uplink pass-through keeps flowing through a core reset.

Every port budget counts from the mean clock arrival at the block's registers. The block's clock
insertion delay, measured on the routed database, is in ``runs/``. The integrator must give the
DUC, the fronthaul neighbour and the timing block the same reference.

=====================  ============  =================================
Interface              Edge          Budget in ``func`` (ns)
=====================  ============  =================================
``fh_*``               west          in 5.3, out 5.3
``duc_*``              east          out 6.0
``pt_in_*``            north         in 6.7
``pt_out_*``           south         out 6.7
``at_*``               south         in 4.7
``st_*``               south         out 6.7
``apb_*``              south         in 16, out 16, on ``pclk``
``scan_*``, test       south         6.7 (16 in ``shift``)
=====================  ============  =================================


Scan
----

There are nine chains: chains 0 to 7 in ``clk`` and chain 8 in ``pclk``. ``test_mode`` opens every
clock gate and bypasses both reset synchronizers, and must be held low in functional operation.
``scan_en`` selects shift. The chains are stitched by location after placement, so their lengths
and order come from the layout and are reported by the flow.


Power
-----

The block is fed from met5 straps, which the chip joins. The static IR-drop limit of the
specification is 3% of the supply on each rail within the block, with 5 mW taken for each macro.
The chip's own drop down to met5 comes on top, so the chip's budget must leave room for both.


Interpolator coefficients
-------------------------

The half-band has ``HB_TAPS`` = 19 taps, K = 5 coefficients in Q1.17, which reset to the designed
values below. Software may write others while every stream is disabled. The values come from
``model/halfband_design.py`` (Kaiser window, beta 5.48, passband to 4.68 MHz).

=====  ===========  =================
k      ``COEF[k]``  Value
=====  ===========  =================
0      0x100        221
1      0x104        -2001
2      0x108        7312
3      0x10C        -20975
4      0x110        80979
=====  ===========  =================

The five values sum to 65536, so each output phase has unity gain at DC. The passband ripple is
0.023 dB and the stopband attenuation 55.8 dB.
