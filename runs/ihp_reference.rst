IHP reference synthesis
=======================

The IHP SG13G2 netlist is the reference that the sky130hd block must match cycle for cycle. We
rebuilt both netlists on commit 0eded3c with ``make synth THREADS=3`` and ``make ihp THREADS=3``
(Yosys 0.69), and ran ``make check-port`` and ``make check-gatesim-ihp THREADS=3`` on them. The RTL
is that of ec49e60, in which each half-band lane keeps a registered copy of the coefficients, and
the synthesis scripts are those of 09cf403. The sky130hd netlist has the README's 37,289 cells.
Synthesis took 88 s for sky130hd and 80 s for IHP. Both use the same script with the hierarchy
kept. Only the kit's Liberty, the SRAM and clock-gate wrappers, the tie cells and the ABC load
differ.

Lines from ``build/fhb_ihp/synth_stat.txt``::

    41652 1.33E+06 cells
        8 6.38E+05   RM_IHPSG13_1P_512x32_c2_bm_bist
     6661 3.26E+05   sg13g2_dfrbpq_1
       49 1.51E+03   sg13g2_slgcp_1
   Chip area for top module '\fhb': 1331855.254800
     of which used for sequential elements: 326314.396800 (24.50%)

and from ``build/fhb/synth_stat.txt``::

    37289 2.64E+06 cells
     2274 5.69E+04   sky130_fd_sc_hd__dfrtp_1
      135 3.55E+03   sky130_fd_sc_hd__dfstp_1
     4252 8.51E+04   sky130_fd_sc_hd__dfxtp_1
       49  1.1E+03   sky130_fd_sc_hd__sdlclkp_4
        8 2.28E+06   sky130_sram_2kbyte_1rw1r_32x512_8
   Chip area for top module '\fhb': 2640396.982400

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
``fhb_ingress``         1      1,204    12,964      344     1,267    26,534      344
``fhb_bank_arb``        1      690      6,704       180     673      13,546      180
``fhb_sram`` (wrapper)  8      736      2,287,168   264     592      655,831     264
``fhb_read_xbar``       1      1,053    9,953       208     1,025    18,610      208
``fhb_stream_fifo``     4      1,752    30,950      1,096   1,776    68,621      1,096
``fhb_align``           1      2,960    27,531      628     3,293    57,115      628
``fhb_hbi``             1      1,359    16,755      429     1,493    34,452      429
``fhb_hbi_delay_line``  4      1,280    32,031      1,280   1,280    62,706      1,280
``fhb_hbi_lane``        2      4,646    37,899      540     5,140    72,892      540
``fhb_hbi_multiplier``  10     18,890   147,529     870     22,300   260,726     870
``fhb_apb``             1      166      2,406       71      228      5,019       71
``fhb_regs``            1      2,187    20,924      439     2,218    38,944      439
``fhb_pass``            1      272      5,445       272     273      13,332      272
``fhb_sync``            3      6        150         6       6        294         6
``fhb_reset_sync``      2      8        130         4       8        247         4
``fhb_clock_gate``      49     49       1,104       0       49       1,511       0
total                          37,289   2,640,397   6,661   41,652   1,331,855   6,661
======================  =====  =======  ==========  ======  =======  ==========  ======

Without the eight macros (284,538 um2 each on sky130, 79,720 um2 on IHP) the logic takes
364,089 um2 on sky130hd and 694,096 um2 on IHP. The multipliers account for 3,410 of the 4,363
cells that IHP needs beyond sky130hd. The sky130hd netlist uses 985 three-input XOR and XNOR cells,
which the IHP library does not have. The flop counts agree in every module.

The earlier build of this record was on b14632a, with the RTL of 09cf403 and no coefficient
copies. The copies give each lane 90 more flops and its own clock gate. A lane now holds 270
flops and 2,323 cells on sky130hd (346 more than before) and 2,570 cells on IHP (300 more).
``fhb_ingress`` and ``fhb_regs`` moved by 19 to 103 cells on the two kits although their logic is
the same, because ABC maps it differently. Every other module, the clock gate included, kept its
cells and area per instance.

=================================  =============  =============  =============  =============
Figure                             sky130hd       IHP            sky130hd       IHP
                                   b14632a        b14632a        0eded3c        0eded3c
=================================  =============  =============  =============  =============
Cells, macros and gates included   36,452         41,130         37,289         41,652
Area (um2)                         2,632,361      1,319,142      2,640,397      1,331,855
Area without macros (um2)          356,053        681,383        364,089        694,096
Flops                              6,481          6,481          6,661          6,661
Clock gates                        47             47             49             49
Three-input XOR and XNOR cells     975            none           985            none
=================================  =============  =============  =============  =============


Port checks
-----------

``make check-port`` compares the two netlists and passed::

    total outside the wrappers                                                           6397    6397
    port check: PASS

It counts 6,397 flops outside the wrappers in each, equal in every instance, and finds no cell of
the other kit in either netlist. The 264 flops inside the wrappers are the eight read-data
registers.

``make check-gatesim-ihp THREADS=3`` ran all eight bench runs on the IHP netlist of 0eded3c with
the kit's cell and SRAM models in Verilator 5.046, with the bench of the same commit. That bench
includes the collision sweeps and playout of the ``apb_resets`` run, and its ``ticks`` run writes
three ``COEF`` registers with partial strobes into the lanes' copies before the playout. It
passed::

    test=workload            PASS   60.5 s
    test=ticks               PASS   26.6 s
    test=apb_resets          PASS   98.0 s
    test=counters            PASS  131.4 s
    GATESIM PASS (8 runs)

The ``apb_resets`` log on the IHP netlist reports the register sweeps meeting their accesses in
trial 6 and three underrun zeros per stream in the playout, as on the RTL. Building the bench took
271 s and the runs 223 s, 8.2 minutes in all. The make fragment passes ``THREADS`` to Verilator and
to the runs, and nothing else of the run was changed.

===========================  =============================  =============================
Check                        Before (b14632a, bench of      This run (0eded3c)
                             fdd84cd)
===========================  =============================  =============================
Flops outside the wrappers   6,217 and 6,217                6,397 and 6,397
Foreign cells                none                           none
Bench on the IHP netlist     all eight runs pass, with the  all eight runs pass, with the
                             collision checks               strobed ``COEF`` writes
===========================  =============================  =============================

Not run here: ``make check-port-test``, ``make check-gatesim-ihp-test``, sign-off of the
``fhb_ihp`` level (lock, design, bench, size and ``--early``), and any timing of the IHP netlist.
The IHP part is synthesized only, so it has no placement, routing or timing sign-off in this
project.
