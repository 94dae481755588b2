Design review
=============

The plan was reviewed against the requirements before any RTL was written, by reviewers who had
no part in it and worked concrete cases through it. A second review of the plan followed, and the
Murphi models of the buffer-half protocol added their own cases. Timing on the global routes later
showed a case that changed the RTL after its freeze. Each row gives the failing case, its severity,
the fix now in the specification or the design, and the bench run or flow run that covers it.
Bench runs are named by their ``+test`` plusarg (``tb/fhb_tb.sv``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Ticks are 2 or 3 cycles apart, so four gaps span 9 or 10 cycles. Scheduling an output on
       "the next tick after the result" sends two inputs on one tick and none on a later one.
     - serious
     - Both output phases leave a fixed 5 and 6 ticks after the take, from holding registers.
       Release to first DUC sample is 14 or 15 cycles.
     - ``ticks`` (patterns with 9- and 10-cycle four-gap spans), ``workload``
       (``release_cycles``)
   * - DR2
     - An APB access during a core reset alone hangs, and can take effect after the reset.
     - serious
     - The core's reset state crosses into ``pclk``. While it is seen, every access ends with
       ``apb_pslverr`` and a request in flight is abandoned. ``rst_n`` lasts at least four
       ``pclk`` periods.
     - ``resets`` (core reset in each cycle of a read and a write, access right after)
   * - DR3
     - A header with slot above 19 or symbol above 13 names an air time that never comes and
       holds a half for good.
     - serious
     - Such headers are header errors. A late header takes no half, and a half not armed by its
       start is freed and counted late.
     - ``headers``
   * - DR4
     - No flop meets the SRAM's 40 ps slew limit on ``addr0`` and ``wmask0`` at the slow corner.
     - serious
     - ``wmask0`` tied high, each tie cell fixed beside its pin. Each ``addr0`` pin is driven by a
       ``clkinv_16`` placed beside it.
     - placed and routed slew report on every ``addr0`` pin (``runs/``)
   * - DR5
     - With ``scan_en`` held in both modes, the scan-enable net is timed in no mode.
     - moderate
     - In ``shift`` only ``test_mode`` and the resets are held, and ``scan_en`` is timed as an
       input at 16 ns.
     - ``shift`` mode timing in the sign-off run
   * - DR6
     - An APB reset alone clears the held address and data while the core is serving them.
     - moderate
     - The held fields have no reset, and a request that the core has seen completes with them.
     - ``apb_resets`` (APB reset in each cycle of a write's crossing)
   * - DR7
     - After an underrun a stream runs one sample behind the others for good.
     - moderate
     - The next sample to reach the FIFO is dropped, and the release checks the first-sample
       flag. No input within the air-time rules empties a FIFO (argument in the
       specification), so the test breaks the rule with an air-time jump.
     - ``underrun``
   * - DR8
     - A core reset alone cut the uplink pass-through.
     - moderate
     - The pass-through stages have no reset.
     - ``resets`` (pass-through checked every cycle through a core reset)
   * - DR9
     - When the ingress moves from stream s to s - 1, a read can lose two cycles in a row.
     - moderate
     - The two-cycle bound is stated, and the FIFO depth and lead are sized for it.
     - ``workload`` (descending stream order during bursts, no underrun)
   * - DR10
     - Synchronizers that differ by kit could move APB and reset timing by a cycle.
     - moderate
     - ``fhb_sync`` and ``fhb_reset_sync`` are plain flops on both kits.
     - flop-count comparison of the two netlists; bench on the IHP netlist
   * - DR11
     - Left-column macros faced their control pins to the outline, where rows get no taps.
     - moderate
     - Each macro is mirrored so its control edge faces a vertical channel or the logic slot.
     - floorplan check script in CI
   * - DR12
     - A write-data select beside each bank would never switch, since even banks only take the
       low sample.
     - moderate
     - Even banks take ``fh_data[31:0]`` and odd banks ``fh_data[63:32]``, on separate channels.
     - synthesis flop and cell counts; placed congestion map

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The ``pclk`` copy of the core reset asserted at once, so ``apb_pready`` and
       ``apb_pslverr`` could change between ``pclk`` edges while the master sampled them.
     - serious
     - The core's reset state crosses through a two-flop synchronizer for assertion too. The
       core's response flops have no reset, so an acknowledge already seen returns valid data.
     - ``resets``, ``apb_resets``
   * - R2
     - Nothing held the SRAM read data valid at the wrapper register: with its clock late against
       the macro's ``clk0`` it captures data that the macro has already dropped.
     - serious
     - The wrapper register's clock must not arrive after its macro's ``clk0``. Checked on the
       routed database at both corners.
     - ``scripts/clock_report.tcl`` on the clock-tree database (``runs/cts_19taps.rst``); on the
       routed database once routing runs
   * - R3
     - A later symbol prefetched ahead of an earlier one blocks it or plays early.
     - serious
     - Only an armed half is prefetched, and a half is armed at its own late deadline.
     - ``headers`` (reversed arrival on an idle stream)

Model checking
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - With symbol 0 playing from half 0, symbol 2 takes half 1 and symbol 1 finds no half. The
       specification claimed that a symbol arriving before an earlier one always plays.
     - moderate
     - The claim is restricted to symbols that find a free half, and the case is stated as early.
     - ``headers``
   * - M2
     - A last beat written after its half was freed at the deadline marks a free half full,
       which then holds no descriptor and is never freed.
     - serious
     - The write stage writes only while the half is still filling.
     - ``headers`` (last beat swept across the deadline tick)
   * - M3
     - A sample arriving in the cycle of an underrun take is kept, and the next one is dropped,
       so the symbol plays one sample late.
     - serious
     - The drop also takes a sample arriving in the underrun's own cycle.
     - ``underrun``
   * - M4
     - A drop still pending when the stream is disabled takes the first sample of a later symbol.
     - moderate
     - Disabling a stream cancels pending drops and reads in flight.
     - ``underrun``
   * - M5
     - A judge that sees an older air time than the controller takes a half after its deadline
       check has passed.
     - moderate
     - The judge and the controller use the same registered air time.
     - ``headers`` (header arrival swept across the deadline tick)

Changes after RTL freeze
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The ``COEF`` registers in ``fhb_regs`` drove all ten half-band multipliers of both lanes
       across the centre slot. On the global routes their nets were 0.30 to 0.37 pF with slews
       up to 3.0 ns, and setup from ``u_regs/coef`` into the multipliers' first stage missed at
       ss (-3.453 ns before repair in trial r2a, -2.316 ns after the antenna diodes of the clean
       run, ``runs/placement_channels.rst``).
     - serious
     - Each lane of ``fhb_hbi`` holds a copy of the K coefficients behind a lane clock gate. The
       copy drives only that lane's multipliers and can be placed beside them. It takes the
       register file's write enables, data and strobes in the same cycle and resets to the same
       designed values, and ``fhb_regs`` still reads back its registers. The copies add 180
       flops and two clock gates on each kit. On sky130 the floorplan then grows by two rows to a
       die of 2362.10 x 1487.84 um (3,514,427 um2), over the outline goal of 3,500,000 um2
       (``runs/coefficient_copies.rst``).
     - ``ticks``, ``registers``, ``underrun`` and ``counters`` (written coefficients played on
       every stream), on the RTL and on the IHP netlist; ``make check-port``; setup on the next
       routed database. ``ticks`` also plays three ``COEF`` writes with partial strobes, which a
       copy that ignores the strobes fails.
