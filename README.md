# Secchia-FHB

The FHB is the fronthaul timing buffer and 2x sample-rate adapter of a four-antenna O-RAN small
cell radio unit. It takes time-domain IQ symbols from the iFFT neighbour, holds two symbols per
antenna stream in eight 512x32 SRAM banks, starts each symbol on the air-time sample its header
names with its cyclic prefix replayed from the buffer tail, interpolates each stream from 15.36 to
30.72 Msps with a half-band filter, and hands four streams to the DUC. It also carries the uplink
pass-through bus through two pipeline stages. This is the sky130hd port of a part that ships on
IHP SG13G2, cycle-identical to it at 75 MHz. IHP is synthesized only, as the reference.

![Routed fhb on sky130hd: eight SRAM banks in a 3 x 3 grid, logic in the centre and the channels](runs/fhb_layout.png)

The picture is the detailed route of commit 7476c12 before antenna repair (`make layout-picture
LAYOUT_PICTURE_DB=build/fhb/5_2_route_before_antennas.odb`), with 2,260 router markers left, not
clean.

**Status: not signed off.** The RTL was frozen at commit 09cf403 and changed once after that: each
half-band lane keeps a registered copy of the coefficients (commit ec49e60, design review L1), so
that the coefficient nets no longer cross the centre slot to all ten multipliers. The bench, the
bench on the IHP netlist, coverage, mutants and both port checks passed on it.

The latest routed database is still the clean run's, `make signoff` on a clean clone with the flow
of commit 4a29ddd (`runs/signoff.rst`): detailed routing stopped after iteration 6 with 29,752
violations, and its sign-off reads SIGNOFF OPEN with routing, antenna, drc, lvs, slack, clocks and
electrical on `signoff/pending`. The rows marked 4a29ddd below come from it, on the RTL before the
coefficient copies.

The flow has since been reworked against those misses: global routing with a supply calibrated on
the detailed router's markers (`runs/global_route_calibration.rst`), met4 straps at 108.56 um,
antenna diodes only after detailed routing, clock leaves split by spread, an ECO stage in `make
signoff`, scan chains ordered by location, placement by data flow, and each interpolator lane
started in its own half of the centre slot. Under the calibrated model no placement has reached
zero global-routing overflow: three placements and a study of the floorplan inside the outline
missed it (`runs/placement_attempts.rst`, `runs/floorplan_study.rst`), and the reviewed study
(`doc/design_review.rst`, F1 to F8) found the overflow local rather than a cut that is too narrow.
The best, trial f3 with the flow of commit 3da5f48, leaves 3,110 overflowed tracks, 1,658 of them
on 144 nets that the router draws through banks beside the full lower and east channels. The item
stays open in `signoff/pending`, and the flow goes on to detailed routing from there.

`make signoff` on a clean clone of commit 7476c12 routed that placement in detail: 2,260 router
markers after eight iterations (the clean run had 29,752 after seven), in 68 minutes at 12
threads, with setup at -1.992 ns at ss before any repair and every `addr0` pin within 40 ps
(`runs/route_seeded.rst`). Its antenna stage found 829 nets over the rule and put in 5,879 diodes
in three repair passes, after which the router restarted from 88,392 markers, so the run was
stopped there. Commits e89ea0e and 929e7e5 make one repair pass a round, as the router asks, and
route again around a pin that the router finds no access to (DRT-1231), which stopped the ECO
stage once. Trial z1 took the 7476c12 route on to the ECO stage without antenna
repair. Its repair changed 503 cells and its incremental route, with only four iterations, sent
the router back to 41,428 markers and ended near 19,000, so the ECO stage as it stands undoes the
route. Its GDS and sign-off had not come out when this README was written.

## Targets and measured results

Figures that pass through a macro rest on the SRAM's typical-only model, derated by 10% at the
slow and fast corners, and are estimates.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock | 75 MHz, ss 1.60 V 100 C | current design, routed and extracted beside the run, before any repair: -1.992 ns at ss (TNS -68.18 ns), 18 of the 20 worst endpoints clock-gate enables (estimate); the clean run's sign-off: -1.712 ns at ss in `func`, +3.205 at tt, +4.406 at ff, `shift` +2.839, +8.272, +10.299 (estimates) | 7476c12, `route_seeded`; 4a29ddd, clean run |
| Hold | met at ss and ff | routed, sign-off: +0.195 ns at ss, +0.074 at tt, +0.032 at ff, the same in `func` and `shift` (estimate) | 4a29ddd, clean run |
| Cells | about 37,000 | 37,289 cells at synthesis, the eight macros and the clock gates included (36,405 logic cells and 47 gates before the coefficient copies) | 0eded3c, `make synth` (`runs/ihp_reference.rst`) |
| Half-band length | 19 to 31 taps | 19 | 09cf403 |
| Utilization at placement | 46% | 46.7% (457,043 um2 of cells and taps, port buffers included) with the coefficient copies, in the same outline; 46.3% before them | 7476c12, clean clone (`make signoff` under way); 4a29ddd, clean run |
| Core and die | 1.6:1, die at most 3,500,000 um2 | core 2328.5 x 1455.2 um, die 2353.4 x 1482.4 um (3,488,621 um2) | 7476c12, clean clone |
| `addr0` slew | 40 ps | routed, before antenna repair: worst 39.6 ps at ss on bank 6's `addr0[1]`, none of 72 over (estimate; extracted beside the run, `runs/route_seeded.rst`); the clean run's sign-off: 104.2 ps, 1 pin over | 7476c12, `route_seeded`; 4a29ddd, clean run |
| Ingress throughput | 256 cycles a symbol | `bench_ingress_cycles` 256 | 6b7ad82, CI (signoff bench) |
| Underruns | 0 | `bench_underruns` 0 | 6b7ad82, CI (signoff bench) |
| Release to first DUC sample | 16 cycles at most | `bench_release_cycles` 15 | 6b7ad82, CI (signoff bench) |
| Coverage | 90% of lines and branches | 100% and 100% (528 lines, 147 branches) | 6b7ad82, CI (signoff coverage) |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20; the two survivors in `doc/verification.rst` | 6b7ad82, CI (signoff mutants) |
| Flop counts, IHP against sky130 | equal outside the wrappers | 6,397 and 6,397, no foreign cell | 6b7ad82, CI `make check-port`; 0eded3c, `runs/ihp_reference.rst` |
| Bench on the IHP netlist | passes | all eight runs pass (kit cell models, Verilator), 8.2 min at 3 threads | 0eded3c, `make check-gatesim-ihp` (`runs/ihp_reference.rst`) |
| SRAM read-data register clocked no later than `clk0` | every bank, both corners | met after the clock tree, least margin 0.176 ns at ff (placement parasitics) | 21eb334, `cts_grown` |
| Clock skew, `clk` | reported | routed, sign-off: 0.567 ns, port skew 0.309 ns (first GDS: 1.33 ns) | 4a29ddd, clean run |
| Global routing overflow | none | calibrated supply: 3,110 overflowed tracks, 1,658 of them inside banks (3,764 in p7 before the lane seeding, 12,786 before placement by data flow); uncalibrated, as routed in the clean run: 125 gcells | 3da5f48, `f3`; 4a29ddd, clean run |
| Detailed routing, antennas | clean | 2,260 router markers after eight iterations (29,752 in the clean run); 829 nets over the antenna rule before repair; after the ECO stage's incremental route about 19,000 markers (trial z1) | 7476c12, `route_seeded`; 929e7e5+, `z1`; 4a29ddd, clean run |
| Static IR drop | 3% per rail | VDD 0.035% (0.623 mV), VSS 0.034% (0.618 mV), supplies ideal at the met5 pins (estimate) | 4a29ddd, clean run |
| Power | reported | 123.9 mW at tt on the bench's workload (estimate) | 4a29ddd, clean run |
| DRC, LVS | clean | drc 4,428 markers; lvs 187 shorts, none into the SRAMs' inner met1 | 4a29ddd, clean run |
| Netlist checks on the routed database | pass | gatesim, equiv, rtl, crossings, structure pass | 4a29ddd, clean run |
| Clock-pin slew at tt | 150 ps | 203.4 ps, 1,095 of 6,481 pins over | 4a29ddd, clean run |
| Port buffers | every switching port | met (312 input and 325 output buffers) | 4a29ddd, clean run |
| Scan chains | eight in `clk`, one in `pclk` | 823 x 8 and 77 flops, chained in a nearest-neighbour tour after stitching; all shift correctly | 6b7ad82, CI `make check-floorplan`; c7e10ca, `make check-scan` on `p7` |
| Control outputs after reset | never unknown | met in a four-state Icarus run | 1f2c682, `make check-x` |

Open items. From the clean run, each in `signoff/pending`: detailed routing, antennas, DRC and LVS,
setup at ss, clock-pin slew at tt, and slew and capacitance on long nets. From the flow since:
global routing without overflow under the calibrated supply (3,110 in trial f3), missed by three
placements and the floorplan study; antenna repair that needs thousands of diodes on the detailed
routes (829 nets over the rule), where buffering long nets at placement is still to be done; the
ECO stage (`make eco`), which has not yet finished on a routed database; and release 1.0, which
waits for the sign-off run of the current flow.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; kit wrappers in `rtl/sky130/` and `rtl/ihp/` |
| `tb/`, `model/`, `tests/cases/` | self-checking bench, Python reference model, vector generator and vectors, Murphi models |
| `constraints/` | SDC for the modes `func` and `shift`, for both kits |
| `flow/` | the project's Tcl flow: synthesis, floorplan, power grid, placement, clock tree, routing |
| `designs/`, `signoff/` | design descriptions and sign-off settings, with the specification's locked limits |
| `scripts/` | the project's own checks: port check, floorplan check, clock report, four-state reset check, scan shift through every chain |
| `doc/` | plan, interface specification, design review, verification and integration notes |
| `runs/` | the table of runs, run records and the layout picture |

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis and
placement of `fhb`, the early sign-off checks on the placed database and on the IHP netlist, the
port check and the floorplan check. `.ci/run` calls it on a clean checkout; on commit 929e7e5 it
took 34 minutes, 24 of them in placement (setup at ss -0.80 ns placed; 6b7ad82 took 35).

`make signoff` rebuilds everything from a clean checkout to the GDS, runs the full sign-off of
`fhb`, the sign-off of `fhb_ihp` (lock, design, bench and size), every own check and its `-test`
target, and `make views`, and writes each stage's time to `build/signoff_times.txt`. It takes
hours and runs outside CI: about two and a half hours, 12 threads for detailed routing and 8 elsewhere (clean run, `runs/signoff.rst`).

| Target | What it does |
|---|---|
| `make synth`, `make ihp` | synthesis for sky130hd and IHP SG13G2 |
| `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | the physical stages, each from the last; `make grt` is global routing with repair, judged before the long detailed route |
| `make views` | abstract, netlist, Liberty and SPEF per corner, constraints (`build/views/`) |
| `make check-port` | flop counts and foreign cells, IHP against sky130 |
| `make check-floorplan` | utilization, halos, pin sides, orientations, layers and chains on the placed database |
| `make check-x` | four-state Icarus run in which no control output is unknown after reset |
| `make check-scan` | shift through all nine chains of a database (`SCAN_DB`) in Icarus |
| `make check-gatesim-ihp` | the bench on the IHP netlist with the kit's cell and SRAM models |
| `build/fhb/reports/4_cts_clock.rpt`, `6_final_clock.rpt` | skew and insertion per clock, read-data registers against `clk0` |
| `make model` | the Murphi models (Debian's `rumur`) |

Each own check has a `-test` target that shows it failing on a broken input (`check-port-test`,
`check-floorplan-test`, `check-clock-test`, `check-x-test`, `check-scan-test`,
`check-gatesim-ihp-test`).

The project needs the installed tools Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
KLayout, Python 3, the sky130A and ihp-sg13g2 kits under `$PDK_ROOT`, and the machine's `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from a full run counts as signed
off.
