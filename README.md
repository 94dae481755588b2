# Secchia-FHB

The FHB is the fronthaul timing buffer and 2x sample-rate adapter of a four-antenna O-RAN small
cell radio unit. It takes time-domain IQ symbols from the iFFT neighbour, holds two symbols per
antenna stream in eight 512x32 SRAM banks, starts each symbol on the air-time sample its header
names with its cyclic prefix replayed from the buffer tail, interpolates each stream from 15.36 to
30.72 Msps with a half-band filter, and hands four streams to the DUC. It also carries the uplink
pass-through bus through two pipeline stages. This is the sky130hd port of a part that ships on
IHP SG13G2, cycle-identical to it at 75 MHz. IHP is synthesized only, as the reference.

![Routed fhb on sky130hd: eight SRAM banks in a 3 x 3 grid, logic in the centre and the channels](runs/fhb_layout.png)

The picture is the final database of run `crossings4` (`make signoff THREADS=7` on a clean clone
of commit 090b11d, `runs/crossings.rst`), drawn by `runs/layout_picture.tcl` on its
`build/fhb/final.odb`: detailed routing left 1,279 router markers, so it is not clean.

**Status: not signed off.** The RTL was frozen at commit 09cf403 and changed once after that: each
half-band lane keeps a registered copy of the coefficients (commit ec49e60, design review L1), so
that the coefficient nets no longer cross the centre slot to all ten multipliers. The bench, the
bench on the IHP netlist, coverage, mutants and both port checks pass on it.

The run of record is `crossings4`: `make signoff THREADS=7` on a clean clone of commit 090b11d,
from the floorplan on. Against the previous run of record `route_diodes` (commit 1881641), one
change: global placement holds other logic in the four squares where the vertical channels cross the
horizontal ones to 20%, as it holds the pass-through's channel beside the bank rows. In
`route_diodes` the lower west crossing was packed to about 81% and held 1,853 of the router's
2,411 last markers. Global routing now overflows by 176 tracks (337), and detailed routing left
1,279 markers after ten iterations (2,411), in 6,487 s at 7 threads (7,587). The antenna and ECO
stages, which repair only a route with at most 500 markers left, again repaired nothing.

With the pending list brought to this run (`signoff/pending`), `signoff run signoff/fhb.toml
--record` on its databases read SIGNOFF OPEN (1,157 s at 7 threads): 21 passed, every miss on the pending list; `runs/signoff.csv` holds that run's figures.
Open: routing (259 shorts, 615 on `route_diodes`), antennas (207 nets), drc (398 markers, 499),
lvs (58 shorts, 85), setup at ss (-2.065 ns, -1.159 on `route_diodes`: the lanes' multipliers,
FIFO entry gates, descriptor gates and alignment state, behind weak drivers on detoured routes),
hold at tt (-0.019 ns into bank 7's `addr0[1]`, an estimate), port skew at ss (0.970 ns) and tt
(0.560 ns against 0.5: lane 1's DUC output registers), slew and capacitance. The routing classes
gained and the timing classes lost, since no repair runs after the detailed route. The router's last
markers now lie in the centre slot's west strip just north of the crossing (688) and in the slot's
rows of stream FIFOs (382), where global placement leaves 40 um bins at 75 to 88% around a mean of
64.5%: with the blockages counted, the placer's padded cells fill 79% of the free area, above its
target of 60%. Three other placements (the west crossings only, the slot's west strip as well,
placement to 5% overflow) were judged at global routing and stopped (`runs/crossings.rst`).

## Release 1.0

Release 1.0 is commit f87f782, handed off **not signed off**, from the best routed database that
the current flow has built: run `route_buffered`. `make signoff THREADS=8 SIGNOFF_FLAGS=--record`
at that commit, in the run's clone (every stage's stamp matched, so the databases are the run's),
read SIGNOFF OPEN, with routing, antenna, drc, lvs, slack, clocks and electrical open and every
miss on `signoff/pending`. The release bars (`signoff run signoff/fhb.toml --release`) read SIGNOFF FAIL, as
they must with items open: 22 checks passed, and routing, antenna, drc, lvs, slack, clocks and
electrical failed.
The hand-off views are `make views` of that database (`runs/views.rst`), and the integration notes
are `doc/integration.rst`.

## Targets and measured results

Figures that pass through a macro rest on the SRAM's typical-only model, derated by 10% at the
slow and fast corners, and are estimates. "crossings4" is the run of record, on commit 090b11d; rows not yet measured on it name their own run.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock | 75 MHz, ss 1.60 V 100 C | routed, sign-off: -2.065 ns at ss in `func` (70 endpoints, TNS -29.37 ns: 26 in the lanes' multipliers, worst through lane 0's `_3714_` on a 163.6 fF routed net; 29 FIFO entry gates to -0.685; 8 descriptor gates to -0.647; 7 alignment state registers to -0.245), +3.744 at tt, +4.454 at ff; `shift` +2.583, +8.094, +10.142 (estimates); -1.159 ns on `route_diodes` | 090b11d, `crossings4` |
| Hold | met at ss and ff | routed, sign-off: +0.189 ns at ss, -0.019 at tt (`bank_address[64]` into bank 7's `addr0[1]`), +0.0003 at ff in `func`, the same in `shift` (estimates); met at every corner on `route_diodes` | 090b11d, `crossings4` |
| Cells | about 37,000 | 37,281 cells at synthesis by sign-off's count (37,289 by `make synth`); 46,378 placed after the wire-length, repair and hold buffers, the clock tree and 466 diodes | 090b11d, `crossings4`; 0eded3c, `make synth` (`runs/ihp_reference.rst`) |
| Half-band length | 19 to 31 taps | 19 | 09cf403 |
| Utilization at placement | 46% | 45.7% without the 4,777 wire-length buffers (52,756 um2), 51.1% with them (500,051 um2 of cells and taps) | 090b11d, `crossings4` (`scripts/check_floorplan.tcl` on its `3_place.odb`); CI `make check-floorplan` |
| Core and die | 1.6:1, die at most 3,500,000 um2 | core 2328.5 x 1455.2 um, die 2353.4 x 1482.4 um (3,488,621 um2) | 090b11d, `crossings4` |
| `addr0` slew | 40 ps | routed: worst 39.4 ps at ss, none of 72 over (estimate; `build/fhb/reports/6_final_addr0_slew.rpt`) | 090b11d, `crossings4` |
| Ingress throughput | 256 cycles a symbol | `bench_ingress_cycles` 256 | 090b11d, `crossings4` (signoff bench) |
| Underruns | 0 | `bench_underruns` 0 | 090b11d, `crossings4` (signoff bench) |
| Release to first DUC sample | 16 cycles at most | `bench_release_cycles` 15 | 090b11d, `crossings4` (signoff bench) |
| Coverage | 90% of lines and branches | 100% and 100% | 090b11d, `crossings4` (signoff coverage) |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 (93.3%), 20 of 20; the two survivors in `doc/verification.rst` | 090b11d, `crossings4` (signoff mutants) |
| Flop counts, IHP against sky130 | equal outside the wrappers | 6,397 and 6,397, equal in every module, no foreign cell in either netlist; its test passes on a netlist with a foreign cell | 090b11d, `crossings4`, `make signoff` (`make check-port check-port-test`); c60ffc2, CI |
| Bench on the IHP netlist | passes | all eight runs pass (kit cell models, Verilator); its test fails on a broken netlist | 090b11d, `crossings4` (`make check-gatesim-ihp`) |
| SRAM read-data register clocked no later than `clk0` | every bank, both corners | met on the routed database, least margin 0.145 ns at ff (bank 2), 0.382 ns at ss (estimate: the macro holds `dout0` as its typical model says) | 090b11d, `crossings4` (`build/fhb/reports/6_final_clock.rpt`) |
| Clock skew, `clk` | reported | routed: 1.288 ns within the block, insertion 4.211 ns at ss (mean); port skew, sign-off: 0.970 ns at ss and 0.560 at tt against 0.5 (59 and 57 of 560 port registers, lane 1's DUC outputs), met at ff; 0.705 at ss and met at tt on `route_diodes` | 090b11d, `crossings4` |
| Global routing overflow | none | 176 tracks with the channel crossings held (337 without, `route_diodes`; 5,094 under the first calibration's cuts, `route_buffered`) | 090b11d, `crossings4`; 1881641, `route_diodes`; bcdace0, `route_buffered` |
| Detailed routing, antennas | clean | 1,279 router markers after ten iterations, 688 at the west crossing and the strip north of it; sign-off: 259 shorts between nets, 207 antenna nets with 466 diodes in place | 090b11d, `crossings4` |
| Static IR drop | 3% per rail | 0.073% (1.32 mV) at worst, supplies ideal at the met5 pins (estimate) | 090b11d, `crossings4` |
| Power | reported | 118.1 mW at tt on the bench's workload, 56.7 of it in the macros (estimate) | 090b11d, `crossings4` |
| DRC, LVS | clean | drc 398 markers (m1.2 288, m2.2 77, m1.7 15, m1.1 9, ct.2 6); lvs 58 shorts | 090b11d, `crossings4` |
| Netlist checks on the routed database | pass | gatesim, equiv, rtl, crossings, structure pass | 090b11d, `crossings4` |
| Clock-pin slew at tt | 150 ps | met: 142.3 ps at worst | 090b11d, `crossings4` |
| Slew and capacitance | kit limits | 201 pins over the slew limit at ss (worst 5.038 ns at lane 0's `_3714_`), 57 over capacitance; no repair after the detailed route | 090b11d, `crossings4` |
| Scan chains | eight in `clk`, one in `pclk` | 823 x 8 and 77 flops, stitched by location; every chain shifts on the routed database (SCAN-CHECK PASS); its test failed on `crossings4`'s own run for want of a cut on chain 1 and, with the choice of commit bc04c70, fails as it should on the cut chain (`runs/crossings.rst`) | 090b11d, `crossings4` (`make signoff`: `check-scan` on its `final.odb`); bc04c70, `make check-scan check-scan-test` on that `final.odb` |
| Control outputs after reset | never unknown | met in a four-state Icarus run (X-CHECK PASS) | 090b11d, `crossings4` (`make check-x`, and its test fails as it should) |
| Hand-off views | every view, timing abstracts equal to flat timing at the ports | GDS, LEF abstract, Liberty and SPEF at ss, tt and ff, netlists with and without supplies, SDC of both modes, from the unsigned routed database; every model within 1.2 ps of flat timing at the ports, each view's test failing on its broken input | 090b11d, `crossings4` (`make views views-test`, `runs/crossings.rst`); release 1.0's from bcdace0, `route_buffered` (`runs/views.rst`) |
| Release 1.0 | `signoff run --release` | SIGNOFF FAIL: 22 passed; routing, antenna, drc, lvs, slack, clocks and electrical failed; the full sign-off of the same commit reads SIGNOFF OPEN | f87f782, `make signoff` (`build/signoff_release.txt`) |

Open items, each in `signoff/pending` with its figure: detailed routing (1,279 markers, 259
shorts), antennas (207 nets), DRC and LVS from the unfinished route, setup at ss, hold at tt, port
skew at ss and tt, slew and capacitance, and the project's own target of zero global-routing
overflow. The next steps are in `runs/crossings.rst` and `doc/integration.rst`, Open items.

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
port check and the floorplan check. `.ci/run` calls it on a clean checkout; on commit d465e6f it
took 23 minutes (1,408 s), with an empty HOME (c60ffc2 took 31, d8c3f8d 28).

`make signoff` rebuilds everything from a clean checkout to the GDS, runs the full sign-off of
`fhb`, then the release bars into a folder of their own (`build/signoff/fhb_release`, verdict in
`build/signoff_release.txt`), the sign-off of `fhb_ihp` (lock, design, bench and size), every own
check and its `-test` target, and `make views`, and writes each stage's time to
`build/signoff_times.txt`. It takes hours and runs outside CI: on run `crossings4` at 7 threads, 2 h 25 min to the
GDS (1 h 48 min of it detailed routing, ten iterations), 18 minutes of sign-off, 17 of release
bars and about 15 of checks and views (`runs/crossings.rst`).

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
