FHB integration notes
=====================

The FHB is delivered as one hardened sky130hd block, ``fhb``, with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros inside. The chip joins it on met5 and sees its
signal pins on the outline. The behaviour at the ports and registers is in ``interface.rst``, and
the plan with the floorplan in ``plan.rst``.


Hand-off views
--------------

``make views`` writes the views below from the final database (``build/fhb/final.odb``) into
``build/views/``. Each timing view is written in an openroad session of its own, with only that
corner's cell Liberty loaded, because with several corners loaded the fast model would take the slow
clock-to-output. So far the views have been written only from the placed database, with estimated
parasitics, to test the scripts.

==============  ==================================  ==========================================
View            File                                Notes
==============  ==================================  ==========================================
layout          ``build/fhb/final.gds``             every via streamed, fill included
abstract        ``build/views/fhb.lef``             pins on met2 to met4, met5 supply straps
timing          ``build/views/fhb_slow.lib``,       functional mode, one corner each
                ``build/views/fhb_fast.lib``,
                ``build/views/fhb_typical.lib``
netlist         ``build/views/fhb.v``               scan chains and clock tree, no supply pins
parasitics      ``build/views/fhb_slow.spef``,      one file per corner, from OpenRCX
                ``build/views/fhb_fast.spef``,
                ``build/views/fhb_typical.spef``
constraints     ``build/views/fhb_func.sdc``,       one file per mode, copied from
                ``build/views/fhb_shift.sdc``       ``constraints/``
pin order       ``flow/fhb/pin_order.cfg``          the team's own pin order, by edge
==============  ==================================  ==========================================

Each corner pairs a cell library with a set of the PDK's OpenRCX extraction rules. The SRAM has only
a typical Liberty (TT, 1.8 V, 25 C), which is read at every corner, so any arc that passes through a
macro is an estimate. Each corner's log counts the port paths through a macro. On the placed
database there were none, because the ports are registered on both sides of the banks.

=========  ====================================  ==============
Corner     Cell Liberty                          Parasitics
=========  ====================================  ==============
slow       ``sky130_fd_sc_hd__ss_100C_1v60``     max RC
fast       ``sky130_fd_sc_hd__ff_n40C_1v95``     min RC
typical    ``sky130_fd_sc_hd__tt_025C_1v80``     nominal RC
=========  ====================================  ==============

The abstract covers every layer from nwell to met4 with one obstruction over the whole block. The met5 supply straps
are the ``VDD`` and ``VSS`` pins, and met5 carries no other shape, so the chip may route met5 between
the straps. The netlist leaves out the supply pins and the cells that have none but supply pins
(taps and fill), because it serves gate-level simulation and timing at the chip, and the supplies
are joined on met5 from the abstract.

Note the following when the timing views are used at the chip:

- The models are written from a copy of ``fhb_func.sdc`` without ``set_driving_cell``, so that the
  chip's own driver is not counted twice on every arc from an input.
- ``write_timing_model`` sets the SDC's derates aside, so the models carry neither the 5% on-chip
  variation nor the 10% on the SRAM. The chip must apply its own derating to the block.
- Each arc holds one delay, the latest at its corner. A hold check at the chip against
  ``fhb_fast.lib`` is therefore optimistic by the spread between the early and late paths to that
  output.
- ``scan_en`` and ``test_mode`` are held low, so they and the scan ports have no arcs, and nor have
  the inputs that reach no register (``apb_penable``, for example). ``VDD`` and ``VSS`` appear as
  plain inputs without arcs.
- The clock insertion delay of ``clk`` and ``pclk`` is in each model as its clock tree path.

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
