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

Clean run (clean clone of commit ced9796, resumed on ffb5c80 and 4a29ddd)
--------------------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone with an empty build folder. It was
stopped twice and resumed on the same clone after a commit changed a later stage (the stamps
kept synthesis, placement and the tree): once after global routing, for the second setup
repair (ffb5c80), and once in detailed routing, for the iteration cap (4a29ddd). The routed
database, the GDS and every figure below are those of commit 4a29ddd's flow
(``runs/placement_channels.rst``). Stage times (``build/signoff_times.txt``)::

    build to GDS 5742 s (last invocation; synthesis ran in the first, about 70 s)
    2_1_floorplan 11 s   2_2_pdn 1 s   3_place 685 s   4_cts 189 s   5_1_grt 903 s
    5_route 5519 s (seven iterations, 12 threads)   5_2_antennas 14 s   6_final 106 s   6_gds 7 s
    signoff fhb 874 s    signoff fhb_ihp 12 s   check-port 2 s   check-floorplan 6 s
    check-clock-test 19 s   check-x 2 s   check-scan 69 s

Routing summary: global route overflow 125, detailed route violations 29,752 after iteration 6
(15,912 markers in the report), 294 antenna violations, no unrouted net. Verdict SIGNOFF FAIL,
22 checks passed; routing, drc, lvs, slack and electrical failed, antenna and clocks stood open
on their pending rows. Eleven pending rows had nothing left under them (hold at every corner in
both modes, ``port_buffers``, the LVS macro-edge item, met4 spacing) and failed as stale; the
pending list is rewritten from this run. Figures::

    setup_slack_func_ss_100C_1v60_ns   -1.712  (89 endpoints, TNS -51.97)   hold  +0.195
    setup_slack_func_tt_025C_1v80_ns    3.205                               hold  +0.074
    setup_slack_func_ff_n40C_1v95_ns    4.406                               hold  +0.032
    setup_slack_shift_ss_100C_1v60_ns   2.839                               hold  +0.195
    setup_slack_shift_tt_025C_1v80_ns   8.272                               hold  +0.074
    setup_slack_shift_ff_n40C_1v95_ns  10.299                               hold  +0.032
    drop/VDD 0.035 % (0.623 mV)        drop/VSS 0.034 % (0.618 mV)
    drc_violations 4,428   router_violations 12,803   lvs 187 shorts
    cell_area_um2 520,074 (12,777 antenna diodes among 55,551 cells)   power_mw 123.9
    clock_skew_ns 0.567   port_skew_ns 0.309   clock_slew_ps 203.4

Against the first routed GDS: hold is met everywhere (from -0.445 ns), setup at ss improves from
-2.443 to -1.712 ns, clock skew from 1.33 to 0.57 ns, antenna nets from 946 to 294, every port
has its buffer, and no wire touches the SRAMs' inner met1. Worse: the router's violations
(29,752 against 17,674), DRC markers (4,428 against 2,785), clock-pin slew at tt (203 ps on
1,095 pins, against 194 ps on 953, despite the tree's tighter limit), and slew at ss (2,967
pins, the worst on antenna diodes). The worst ``addr0`` slew is 104.2 ps at bank 6's
``addr0[1]``, one pin over 40 ps (``runs/fhb_routed_addr0_slew.txt``).

With the rewritten pending list, ``signoff run signoff/fhb.toml -j 12`` on the same build
reads::

    SIGNOFF OPEN fhb (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack,
    clocks, electrical; not applicable: frozen, rebuilt, levels, faults

