Hand-off views
==============

Views of run route_diodes
-------------------------

``make views views-test``, inside ``make signoff`` of run ``route_diodes`` (a clean clone of commit
1881641 at 7 threads, ``runs/route_light.rst``), wrote every view from that run's ``final.odb`` and
``final.gds`` in 643 s: the abstract in 25 s, each corner's model and SPEF in 82 to 94 s, each
corner's flat timing in 96 to 116 s, every session on its own. The database is not signed off: its
detailed route left 2,411 markers, and the views carry that route. These views were built in the
run's clone and were not cut as a release; release 1.0 stays at run ``route_buffered``.

=============  ========================  ===========  =====================================
View           File in ``build/views/``  Size         Check
=============  ========================  ===========  =====================================
layout         ``fhb.gds``               86.0 MB      GDS-CHECK PASS: the eight SRAMs placed,
                                                      every cut layer equal to the database
                                                      (mcon 160,968, via 217,903, via2
                                                      50,362, via3 22,450, via4 1,221)
abstract       ``fhb.lef``               107 kB       LEF-CHECK PASS: 659 pins, 657 signal
                                                      shapes on met2 (214), met3 (230), met4
                                                      (213); west 98, east 132, north 136,
                                                      south 291; met1 to met4 obstructed;
                                                      ``VDD`` 53 and ``VSS`` 54 met5 straps
timing         ``fhb_slow.lib``,         0.52 MB      read back in sta, and compared with
               ``fhb_fast.lib``,         each         flat timing at the ports
               ``fhb_typical.lib``
netlist        ``fhb.v``,                12.5 and     none
               ``fhb_power.v``           25.4 MB
parasitics     ``fhb_slow.spef``,        68 to 70 MB  read by the flat timing
               ``fhb_fast.spef``,
               ``fhb_typical.spef``
constraints    ``fhb_func.sdc``,         4.8 and      copies of ``constraints/``
               ``fhb_shift.sdc``         4.1 kB
=============  ========================  ===========  =====================================

Each model against flat timing of the routed database at the ports (``scripts/compare_views.py``,
10 ps and 0.5 fF allowed), VIEWS-COMPARE PASS at every corner:

======================  =====  ==========================  ==========================  ==========================
Figure                  Items  Slow: worst, mean           Fast: worst, mean           Typical: worst, mean
======================  =====  ==========================  ==========================  ==========================
setup                   618    0.0 ps, 0.0 ps              0.0 ps, 0.0 ps              0.0 ps, 0.0 ps
hold                    616    0.0 ps, 0.0 ps              0.0 ps, 0.0 ps              0.0 ps, 0.0 ps
clock-to-output         650    -1.2 ps, -0.4 ps            -0.8 ps, -0.3 ps            -1.0 ps, -0.3 ps
clock pin capacitance   2      0.0 fF                      0.0 fF                      0.0 fF
======================  =====  ==========================  ==========================  ==========================

Every check of ``make views-test`` failed on its broken input: a pin moved to met1 in the abstract
(LEF-CHECK FAIL at ``fh_sop``), ``apb_pready`` left out of a model, a hold figure 30 ps late
(VIEWS-COMPARE FAIL at ``fh_sop``), and a GDS streamed without the LEF (via3 13,812 cuts of
22,450).

Views of run route_buffered
---------------------------

``make views views-test``, inside ``make signoff`` of run ``route_buffered`` (commit bcdace0,
``runs/route_buffered.rst``), wrote every view from that run's ``final.odb`` and ``final.gds`` in
651 s at 8 threads, one openroad session for the abstract and one for each corner's model and
SPEF (73 to 78 s each), and one for each corner's flat timing (120 to 123 s). The database is not
signed off: its detailed route left 5,814 markers, and the views carry that route.

=============  ========================  ===========  =====================================
View           File in ``build/views/``  Size         Check
=============  ========================  ===========  =====================================
layout         ``fhb.gds``               86.2 MB      GDS-CHECK PASS: one top cell, the eight
                                                      SRAMs placed, every cut layer equal to
                                                      the database (mcon 161,604, via
                                                      215,703, via2 58,494, via3 25,593, via4
                                                      1,221)
abstract       ``fhb.lef``               107 kB       LEF-CHECK PASS: 659 pins, 657 signal
                                                      shapes on met2 (214), met3 (230), met4
                                                      (213); west 98, east 132, north 136,
                                                      south 291; met1 to met4 obstructed;
                                                      ``VDD`` 53 and ``VSS`` 54 met5 straps
timing         ``fhb_slow.lib``,         0.52 MB      read back in sta (659 pins, 947 arc
               ``fhb_fast.lib``,         each         sets: 325 clock-to-output, 310 setup,
               ``fhb_typical.lib``                    308 hold, 4 clock tree paths), and
                                                      compared with flat timing at the ports
netlist        ``fhb.v``,                12.7 and     none
               ``fhb_power.v``           25.5 MB
parasitics     ``fhb_slow.spef``,        69 to 71 MB  read by the flat timing
               ``fhb_fast.spef``,
               ``fhb_typical.spef``
constraints    ``fhb_func.sdc``,         4.8 and      copies of ``constraints/``
               ``fhb_shift.sdc``         4.1 kB
=============  ========================  ===========  =====================================

Each model against flat timing of the routed database at the ports (``scripts/compare_views.py``,
10 ps and 0.5 fF allowed), VIEWS-COMPARE PASS at every corner:

======================  =====  ==========================  ==========================  ==========================
Figure                  Items  Slow: worst, mean           Fast: worst, mean           Typical: worst, mean
======================  =====  ==========================  ==========================  ==========================
setup                   618    0.0 ps, 0.0 ps              0.0 ps, 0.0 ps              0.0 ps, 0.0 ps
hold                    616    0.0 ps, 0.0 ps              0.0 ps, 0.0 ps              0.0 ps, 0.0 ps
clock-to-output         650    -1.6 ps, -0.4 ps            -0.8 ps, -0.3 ps            -0.9 ps, -0.3 ps
clock pin capacitance   2      0.0 fF                      0.0 fF                      0.0 fF
======================  =====  ==========================  ==========================  ==========================

Every check of ``make views-test`` failed on its broken input as it should: a moved pin in the
abstract, a pin left out of a model, a hold figure 30 ps late, and a GDS streamed without the LEF
(17,265 via cuts of 215,703).

Views of the clean run
----------------------

The hand-off views were written by ``make views`` from the routed database of the clean run, which
the flow of commit 4a29ddd built (``final.odb`` and ``final.gds``, not signed off). The views'
scripts are those of commit 4d6bdfd. Each timing model and its SPEF come from an openroad session of
their own with only that corner's cell Liberty loaded, and the SRAM's typical view at every corner.
The whole target took 6 min 48 s with ``THREADS=3``, one session after the other, and about 3
minutes with ``make -j3 THREADS=1``.

=============  ==============================================  ======================================
View           File in ``build/views/``                        Check
=============  ==============================================  ======================================
layout         ``fhb.gds``, the final stage's own              cuts and macros against the database
abstract       ``fhb.lef``                                     pins against the database
timing         ``fhb_slow.lib``, ``fhb_fast.lib``,             read back in sta, and compared with
               ``fhb_typical.lib``                             flat timing at the ports
netlist        ``fhb.v`` without supplies, ``fhb_power.v``     none
parasitics     ``fhb_slow.spef``, ``fhb_fast.spef``,           read by the flat timing
               ``fhb_typical.spef``
constraints    ``fhb_func.sdc``, ``fhb_shift.sdc``             copies of ``constraints/``
=============  ==============================================  ======================================


Timing models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each corner, ``scripts/port_timing.tcl`` times the routed database flat, in a session of its own
on that corner's SPEF, under the functional SDC without drivers, port delays or derates. It takes
the figures that ``write_timing_model`` puts into the model. These are setup and hold at each
input (the data delay from the port less the capture clock's latency, plus the check, worst over
the endpoints), clock-to-output at the SDC's load of 0.020 pF, and the load on each clock pin.
``scripts/compare_views.py`` reads the same figures from the model's arcs and fails beyond 10 ps or
0.5 fF. It reads a clock-to-output table at the pin's own capacitance plus the outside load, as sta
does at the chip, which we confirmed on a one-instance netlist around the slow model (5.4501 ns
from the table at fh_ready, 5.4501 ns in sta).

The first comparison failed at every output and every corner. The models held a clock-to-output
up to 133 ps later than flat timing at the slow corner::

    clock_to_output_max     650   133.0 ps   94.3 ps   650  pt_out_data[86] rise clk rise
    FAIL: clock_to_output_max of scan_out[0] (rise) at clk rise: model 5.46533, flat 5.35820, difference +0.10713

The models were written from the SDC without ``set_driving_cell`` but with ``set_load``.
``write_timing_model`` sets the load aside for the table's own load axis, but the delay at the
table's base still carried the 0.020 pF, so the load was counted twice. The model's value at
fh_ready's own 4.3 fF equalled flat timing with 20 fF more (5.4503 ns against 5.4502 ns). The views
are now written from a copy of the SDC without ``set_load`` as well, and every figure agrees within
1.8 ps.

=======================  =====  ====================  ===========================
Slow, ss 1.60 V 100 C    Items  Worst, with the load  Worst and mean, now
=======================  =====  ====================  ===========================
setup                    618    0.0 ps                0.0 ps, 0.0 ps
hold                     616    0.0 ps                0.0 ps, 0.0 ps
clock-to-output          650    +133.0 ps             -1.8 ps, -0.5 ps
clock pin capacitance    2      0.0 fF                0.0 fF, 0.0 fF
=======================  =====  ====================  ===========================

=======================  =====  ====================  ===========================
Fast, ff 1.95 V -40 C    Items  Worst, with the load  Worst and mean, now
=======================  =====  ====================  ===========================
setup                    618    0.0 ps                0.0 ps, 0.0 ps
hold                     616    0.0 ps                0.0 ps, 0.0 ps
clock-to-output          650    +58.4 ps              -1.1 ps, -0.3 ps
clock pin capacitance    2      0.0 fF                0.0 fF, 0.0 fF
=======================  =====  ====================  ===========================

=======================  =====  ====================  ===========================
Typical, tt 1.80 V 25 C  Items  Worst, with the load  Worst and mean, now
=======================  =====  ====================  ===========================
setup                    618    0.0 ps                0.0 ps, 0.0 ps
hold                     616    0.0 ps                0.0 ps, 0.0 ps
clock-to-output          650    +79.5 ps              -1.2 ps, -0.4 ps
clock pin capacitance    2      0.0 fF                0.0 fF, 0.0 fF
=======================  =====  ====================  ===========================

Setup and hold agree to the last digit, since the model and the flat figures come from the same
paths. The remaining clock-to-output difference is the straight line that the table draws between
its load points. A model holds one clock-to-output for each edge, the latest. Flat timing gave the
same earliest and latest arrival at every output, so a hold check at the chip on the fast model is
not optimistic here.

We also wrote the fast model twice in scratch sessions, to see the comparison catch the two
hazards that the views are written to avoid. From the full SDC less ``set_load``, with its
``sky130_fd_sc_hd__buf_4`` on every input, 307 setup and 306 hold figures were beyond 10 ps, worst
77 ps at ``pt_in_data[31]``, and every clock-to-output was 33 ps late through the driver on
``clk``. With the slow and fast corners loaded in one session, the fast model's clock-to-output
was 3.7 ns late on average and 6.6 ns at ``pt_out_data[33]``, the slow corner's figures.

The models carry the block as routed. At the slow corner the clock tree path of ``clk`` is 3.88
to 5.60 ns, the largest input hold is 3.46 ns (``at_frame[5]``) and the latest clock-to-output is
9.90 ns (``pt_out_data[33]``). At the fast corner these are 1.40 to 2.05 ns, 1.30 ns and 3.25 ns.
No port path passes through an SRAM (each corner's log counts 0), so these figures do not rest on
the SRAM's typical-only model.


Layout views of the clean run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The GDS view is a copy of ``final.gds``. ``scripts/check_gds.py`` finds one top cell ``fhb``, no
cell without layout and the eight SRAMs placed. It counts the cuts of the wiring outside the cells
and macros, which match the database on every cut layer. The same DEF streamed with the kit's
technology file as it stands, whose LEF paths don't resolve from the build folder, loses the vias
that the technology LEF defines, with warnings only, and fails the check (``make views-gds-test``).

=========  ===============  ===============  =========================
Cut layer  Database         ``fhb.gds``      Streamed without the LEF
=========  ===============  ===============  =========================
mcon       168,024          168,024          0
via        290,552          290,552          65,910
via2       99,960           99,960           52,728
via3       64,110           64,110           52,728
via4       3,322            3,322            3,322
=========  ===============  ===============  =========================

``scripts/check_lef.py`` holds the abstract to the placed pins. All 657 signal shapes match the
database, on met2 (214), met3 (230) and met4 (213), and they stand 98 on the west edge, 132 east,
136 north and 291 south. Met1 to met4 are obstructed over the whole block, met5 is open, and the
supply pins are the met5 straps (53 for ``VDD``, 54 for ``VSS``). ``write_abstract_lef`` gives
``clk`` and ``pclk`` ``USE SIGNAL``, which the check accepts.

The netlist ``fhb.v`` leaves out the 21 masters without signal pins. ``fhb_power.v`` holds every
cell, fill included, with its supply pins. The three SPEF files have the same 43,344 nets and the
same total capacitance (725.49, 584.87 and 663.65 pF) as sign-off's own extraction at each corner.

Each check of the views has a target that shows it failing on a broken input, ``make views-test``.
All four failed as they should on this database.


Not checked
~~~~~~~~~~~

The netlists were not read back, simulated or compared with the layout here. The shift mode has no
timing model. The models' input checks are scalar, taken at an ideal input edge, so the slew that
the chip's driver gives is not covered. The SDC copies name registers inside the block as the
reference of their port delays, so they serve timing of the block itself and not the chip's use of
the abstract. The clean run misses setup at the slow corner, and its views carry that timing.
