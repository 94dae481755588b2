Full sign-off runs on the routed GDS
====================================

``make signoff SIGNOFF_FLAGS=--record`` builds to the GDS (cached stages are not rerun), runs
``signoff run signoff/fhb.toml`` in full (both modes, every corner), the IHP level's
``--only lock,design,bench,size``, and the project's own checks, and writes each stage's time to
``build/signoff_times.txt``. Both runs here are on the routed database of ``route_grown_drt3``
(``runs/routing.rst``): global routing with 952 overflowed gcells, detailed routing stopped after
seven iterations, no antenna repair.

First run (commit a228dea)
--------------------------

676 s, SIGNOFF FAIL. Seven checks could not run, since sign-off's netlist from ``final.odb``
did not read back::

    ERROR gatesim equiv rtl structure crossings power ir
    Cannot add cell ... signal with the same name

The floorplan stage's address buffers (``g_bank[N].u_bank/g_address[M].u_address_buffer``)
drove nets of their own names, 72 in all, and a flat Verilog netlist cannot hold a net and a cell
of one name. Fix (commit ad6d22f): the final stage renames any net that shares its name with a
cell to ``NAME_net``, and fails if it cannot; the floorplan stage names the nets so itself from
the next floorplan on.

Second run (commit ad6d22f, the same routed database)
-----------------------------------------------------

The final stage renamed the 72 nets (``renamed 72 nets that shared a name with a cell``), and
``signoff fhb`` took 743 s. Verdict SIGNOFF FAIL, 21 checks passed (lock, design, size, bench,
equiv, placement, grid, crossings, coverage, parasitics, corners, macros, constrained, exceptions,
sdc, power, gatesim, rtl, ir, mutants, goals); frozen, rebuilt, levels, faults and record had
nothing to judge. Failed:

- structure: 14 unread inputs not under ``[[allow]]``, ``apb_pwdata[31:19]`` and
  ``apb_pstrb[3]``. The slave holds write data 18 to 0 and strobes 2 to 0 only, since no register
  has a bit above 18 (``rtl/fhb_apb.sv``). They are now listed under ``[[allow]]`` with that
  reason, and ``signoff run --only structure`` on the same build passed (7 of 7 items).
- routing: 12,659 router markers, and 5,382 shorts between nets. By location, 3,126 of the
  5,264 met1 shorts and 2,266 of the 3,047 met2 shorts lie in the west vertical channel and its
  crossings with the horizontal channels, the region that global routing overflowed.
- antenna: 946 nets, worst ``air_tick`` on met2 at a ratio of 1,701.68 (at most 400).
- drc: 2,785 markers, 1,385 of them m1.2 and 909 m2.2.
- lvs: 184 shorts, and 76 wires touching the SRAMs' inner met1 at banks 1 and 3.
- slack: setup -2.443 ns at ss in ``func`` (134 endpoints, TNS -84.92 ns); hold -0.445 ns at
  ss, -0.314 ns at tt and -0.194 ns at ff, the same in ``shift``.
- clocks: clock-pin slew 194.37 ps at tt (at most 150), 953 of 6,481 pins over.
- electrical: slew (679 pins over at ss, worst 3.836 ns), capacitance (175 pins over at ss), and
  ``port_buffers``: 275 ports meet logic with no buffer between. The placement stage inserts
  no port buffers yet.

Figures of the run (``build/signoff/fhb/report.json``)::

    setup_slack_func_ss_100C_1v60_ns   -2.443    hold_slack_func_ss_100C_1v60_ns   -0.445
    setup_slack_func_tt_025C_1v80_ns    4.241    hold_slack_func_tt_025C_1v80_ns   -0.314
    setup_slack_func_ff_n40C_1v95_ns    4.795    hold_slack_func_ff_n40C_1v95_ns   -0.194
    setup_slack_shift_ss_100C_1v60_ns   3.453    hold_slack_shift_ss_100C_1v60_ns  -0.445
    setup_slack_shift_tt_025C_1v80_ns   8.445    hold_slack_shift_tt_025C_1v80_ns  -0.314
    setup_slack_shift_ff_n40C_1v95_ns  10.388    hold_slack_shift_ff_n40C_1v95_ns  -0.194
    drop/VDD 0.034611 % (at most 3), 0.623 mV      drop/VSS 0.034333 % (at most 3), 0.618 mV
    power_mw 112.04 (tt, func, the bench's workload)   cell_area_um2 462,614
    clock_skew_ns 1.334   port_skew_ns 0.731   clock_slew_ps 194.4   wire_length_um 3,154,881

The IR drop is static, with ideal supplies at the 53 VDD and 54 VSS pin shapes on met5 (the
chip's grid meets the block there), and the SRAMs' power is what their Liberty and
``power.macro_mw`` state, so power and IR drop are estimates. Every miss is a row of
``signoff/pending`` with its figure.

Stage times of the run (``build/signoff_times.txt``; placement, clock tree and routing were
cached, with the times of the runs that built them)::

    build to GDS 42 s        3_place 540 s     4_cts 85 s       5_2_antennas 10 s
    6_final 89 s             6_gds 7 s         signoff fhb 743 s  signoff fhb_ihp 11 s
    check-port 2 s           check-floorplan 5 s   check-clock-test 17 s   check-x 1 s

Routing itself (global 519 s, detailed 4,282 s on 12 threads) was not rerun; its time is that of
``route_grown_drt3``.

Third run (commit d5dafde, the same build)
------------------------------------------

``signoff run signoff/fhb.toml -j 6`` with the new ``[[allow]]`` entry and ``signoff/pending``,
on the build of the second run, took 878 s::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN fhb (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, clocks,
    electrical; not applicable: frozen, rebuilt, levels, faults

Every figure equals the second run's.

