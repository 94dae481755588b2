IHP reference synthesis
=======================

The IHP SG13G2 netlist is the reference that the sky130hd block must match cycle for cycle. We
rebuilt both netlists on commit b14632a with ``make ihp THREADS=3`` and ``make synth THREADS=3``
(Yosys 0.69). The RTL and the synthesis scripts are those of 09cf403, and the sky130hd netlist has
the README's 36,405 logic cells and 47 clock gates of that commit. Each synthesis took under a
minute. Both use the same script with the hierarchy kept. Only the kit's Liberty, the SRAM and
clock-gate wrappers, the tie cells and the ABC load differ.

Lines from ``build/fhb_ihp/synth_stat.txt``::

    41130 1.32E+06 cells
        8 6.38E+05   RM_IHPSG13_1P_512x32_c2_bm_bist
     6481 3.17E+05   sg13g2_dfrbpq_1
       47 1.45E+03   sg13g2_slgcp_1
   Chip area for top module '\fhb': 1319142.018600
     of which used for sequential elements: 317496.412800 (24.07%)

and from ``build/fhb/synth_stat.txt``::

    36452 2.63E+06 cells
     2176 5.45E+04   sky130_fd_sc_hd__dfrtp_1
       53 1.39E+03   sky130_fd_sc_hd__dfstp_1
     4252 8.51E+04   sky130_fd_sc_hd__dfxtp_1
       47 1.06E+03   sky130_fd_sc_hd__sdlclkp_4
        8 2.28E+06   sky130_sram_2kbyte_1rw1r_32x512_8
   Chip area for top module '\fhb': 2632360.524800

The IHP flow maps every flop to ``sg13g2_dfrbpq_1``, with the reset tied off where the RTL has
none, while sky130hd takes a flop with or without reset as the RTL asks.


Cells, area and flops by module
-------------------------------

Cells and area (um2) are each module's own, summed over its instances, from the per-module
sections of the two ``synth_stat.txt`` files and the per-instance counts of ``synth_flops.txt``.
The wrappers hold the macros, so their area is mostly macro.

======================  =====  =======  ==========  ======  =======  ==========  ======
Module                  Inst.  sky130   sky130      sky130  IHP      IHP         IHP
                               cells    area        flops   cells    area        flops
======================  =====  =======  ==========  ======  =======  ==========  ======
``fhb`` (top)           1      31       754         30      31       1,477       30
``fhb_ingress``         1      1,101    13,086      344     1,286    26,743      344
``fhb_bank_arb``        1      690      6,704       180     673      13,546      180
``fhb_sram`` (wrapper)  8      736      2,287,168   264     592      655,831     264
``fhb_read_xbar``       1      1,053    9,953       208     1,025    18,610      208
``fhb_stream_fifo``     4      1,752    30,950      1,096   1,776    68,621      1,096
``fhb_align``           1      2,960    27,531      628     3,293    57,115      628
``fhb_hbi``             1      1,359    16,755      429     1,493    34,452      429
``fhb_hbi_delay_line``  4      1,280    32,031      1,280   1,280    62,706      1,280
``fhb_hbi_lane``        2      3,954    29,891      360     4,540    59,876      360
``fhb_hbi_multiplier``  10     18,890   147,529     870     22,300   260,726     870
``fhb_apb``             1      166      2,406       71      228      5,019       71
``fhb_regs``            1      2,147    20,817      439     2,279    39,099      439
``fhb_pass``            1      272      5,445       272     273      13,332      272
``fhb_sync``            3      6        150         6       6        294         6
``fhb_reset_sync``      2      8        130         4       8        247         4
``fhb_clock_gate``      47     47       1,059       0       47       1,450       0
total                          36,452   2,632,361   6,481   41,130   1,319,142   6,481
======================  =====  =======  ==========  ======  =======  ==========  ======

Without the eight macros (284,538 um2 each on sky130, 79,720 um2 on IHP) the logic takes
356,053 um2 on sky130hd and 681,383 um2 on IHP. The multipliers account for 3,410 of the 4,678
cells that IHP needs beyond sky130hd. The sky130hd netlist uses 975 three-input XOR and XNOR cells,
which the IHP library does not have. The flop counts agree in every module.


Port checks
-----------

``make check-port`` compares the two netlists and passed::

    total outside the wrappers                                  6217    6217
    port check: PASS

It counts 6,217 flops outside the wrappers in each, equal in every instance, and finds no cell of
the other kit in either netlist. The 264 flops inside the wrappers are the eight read-data
registers.

``make check-gatesim-ihp`` ran all eight bench runs on the IHP netlist with the kit's cell and SRAM
models in Verilator, with the bench of commit fdd84cd, which includes the collision sweeps and
playout of the ``apb_resets`` run. It passed::

    test=workload            PASS   58.7 s
    test=apb_resets          PASS   88.5 s
    test=counters            PASS  107.8 s
    GATESIM PASS (8 runs)

The ``apb_resets`` log on the IHP netlist reports the register sweeps meeting their accesses in
trial 6 and three underrun zeros per stream in the playout, as on the RTL. Building the bench took
189 s and the runs 180 s. We held the make to three CPUs and passed ``-j 3`` to Verilator in
place of the make fragment's ``-j 4``. Nothing else of the run was changed.

===========================  =============================  =============================
Check                        Before (README, 09cf403 and    This run (b14632a, fdd84cd)
                             e9b65b3)
===========================  =============================  =============================
Flops outside the wrappers   6,217 and 6,217                6,217 and 6,217
Foreign cells                none                           none
Bench on the IHP netlist     all eight runs pass            all eight runs pass, with the
                                                            collision checks
===========================  =============================  =============================

Not run here: ``make check-gatesim-ihp-test``, sign-off of the ``fhb_ihp`` level (lock, design,
bench, size and ``--early``), and any timing of the IHP netlist. The IHP part is synthesized only,
so it has no placement, routing or timing sign-off in this project.
