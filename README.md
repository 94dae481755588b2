# Secchia-FHB

The FHB is the fronthaul timing buffer and 2x sample-rate adapter of a four-antenna O-RAN small
cell radio unit. It takes time-domain IQ symbols from the iFFT neighbour, holds two symbols per
antenna stream in eight 512x32 SRAM banks, starts each symbol on the air-time sample its header
names with its cyclic prefix replayed from the buffer tail, interpolates each stream from 15.36 to
30.72 Msps with a half-band filter, and hands four streams to the DUC. It also carries the uplink
pass-through bus through two pipeline stages. This is the sky130hd port of a part that ships on
IHP SG13G2, cycle-identical to it at 75 MHz. IHP is synthesized only, as the reference.

![Routed fhb on sky130hd: eight SRAM banks in a 3 x 3 grid, logic in the centre and the channels](runs/fhb_layout.png)

The picture is the final database of run `route_diodes` (`make signoff THREADS=7` on a clean clone
of commit 1881641, `runs/route_light.rst`), drawn by `runs/layout_picture.tcl` on its
`build/fhb/final.odb`: detailed routing left 2,411 router markers, so it is not clean.

**Status: not signed off.** The RTL was frozen at commit 09cf403 and changed once after that: each
half-band lane keeps a registered copy of the coefficients (commit ec49e60, design review L1), so
that the coefficient nets no longer cross the centre slot to all ten multipliers. The bench, the
bench on the IHP netlist, coverage, mutants and both port checks pass on it.

The run of record is `route_diodes`: `make signoff THREADS=7` on a clean clone of commit 1881641,
with the placement and clock tree of run `route_light` (commit ecd23c8) taken from their stamps.
Against the earlier run of record `route_buffered` (commit bcdace0, release 1.0), three changes:
global routing cuts the supply from a row's geometry (0.3, 0.2, 0.1, 0.1 on met1 to met4) rather
than from the first-iteration fit, which had drawn nets through the banks; the clock tree's delay
buffers go on the highest tree cell whose registers are all early, above the clock gates, 471 of
them in place of 1,156; and the global-route stage repairs slew without the wire-length limit,
sizes once more after its incremental route, and puts diodes on the nets that its jumpers leave
(403 diodes, legalized before the detailed route). Global routing overflowed by 337 tracks (5,094),
detailed routing left 2,411 markers after ten iterations (5,814 after eight), and the antenna and
ECO stages, which repair only a route with at most 500 markers left, repaired nothing.

Its sign-off read SIGNOFF FAIL against the pending list of `route_buffered`: hold, the clock-pin
slew at tt, port skew at tt and the wires that touched the macros' inner met1 now pass, so their
rows had nothing left under them, and the record check found setup, wire length and the excepted
endpoints moved. With the pending list brought to this run (`signoff/pending`, commit 0e4564d),
`signoff run signoff/fhb.toml --record` on the same databases (1,315 s at 8 threads) read
SIGNOFF OPEN: 21 passed, every miss on the pending list; `runs/signoff.csv` holds that run's figures. Open: routing (615 shorts), antennas (181 nets), drc (499 markers), lvs (85 shorts),
setup at ss (-1.159 ns, lane 1's multipliers), port skew at ss (0.705 ns against 0.5), slew and
capacitance. 1,853 of the 2,411 markers lie at one crossing, the west vertical channel's with the
lower channel, which placement packs to about 81% with the alignment, the ingress and the
pass-through; no density limit holds the crossings yet (`runs/route_light.rst`).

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
slow and fast corners, and are estimates. "route_diodes" is the run of record, on commit 1881641; rows not yet measured on it name their own run.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock | 75 MHz, ss 1.60 V 100 C | routed, sign-off: -1.159 ns at ss in `func` (46 endpoints, TNS -14.22 ns, all in lane 1's multipliers 3 and 4), +4.202 at tt, +4.896 at ff; `shift` +2.618, +8.116, +10.130 (estimates); the descriptor-gate paths of `route_buffered` (-1.653 ns) are no longer among the worst | 1881641, `route_diodes` |
| Hold | met at ss and ff | routed, sign-off: +0.224 ns at ss, +0.108 at tt, +0.027 at ff in `func`; +0.204, +0.073, +0.027 in `shift` (estimate) | 1881641, `route_diodes` |
| Cells | about 37,000 | 37,281 cells at synthesis by sign-off's count (37,289 by `make synth`); 46,035 placed after the wire-length, repair and hold buffers, the clock tree and 403 diodes | 1881641, `route_diodes`; 0eded3c, `make synth` (`runs/ihp_reference.rst`) |
| Half-band length | 19 to 31 taps | 19 | 09cf403 |
| Utilization at placement | 46% | 45.7% without the 4,596 wire-length buffers (51,093 um2), 50.9% with them (498,253 um2 of cells and taps); the same placement in every run since | bcdace0, `route_buffered` (placement unchanged in `route_light` and `route_diodes`); CI `make check-floorplan` |
| Core and die | 1.6:1, die at most 3,500,000 um2 | core 2328.5 x 1455.2 um, die 2353.4 x 1482.4 um (3,488,621 um2) | 1881641, `route_diodes` |
| `addr0` slew | 40 ps | routed: worst 39.7 ps at ss, none of 72 over (estimate; `build/fhb/reports/6_final_addr0_slew.rpt`) | 1881641, `route_diodes` |
| Ingress throughput | 256 cycles a symbol | `bench_ingress_cycles` 256 | 1881641, `route_diodes` (signoff bench) |
| Underruns | 0 | `bench_underruns` 0 | 1881641, `route_diodes` (signoff bench) |
| Release to first DUC sample | 16 cycles at most | `bench_release_cycles` 15 | 1881641, `route_diodes` (signoff bench) |
| Coverage | 90% of lines and branches | 100% and 100% | 1881641, `route_diodes` (signoff coverage) |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 (93.3%), 20 of 20; the two survivors in `doc/verification.rst` | 1881641, `route_diodes` (signoff mutants) |
| Flop counts, IHP against sky130 | equal outside the wrappers | 6,397 and 6,397, equal in every module, no foreign cell in either netlist; its test passes on a netlist with a foreign cell | 1881641, `route_diodes`, `make signoff` (`make check-port check-port-test`); ac2ea1a, CI |
| Bench on the IHP netlist | passes | all eight runs pass (kit cell models, Verilator); its test fails on a broken netlist | 1881641, `route_diodes` (`make check-gatesim-ihp`) |
| SRAM read-data register clocked no later than `clk0` | every bank, both corners | met on the routed database, least margin 0.129 ns at ff (bank 2), 0.304 ns at ss (estimate: the macro holds `dout0` as its typical model says) | 1881641, `route_diodes` (`build/fhb/reports/6_final_clock.rpt`) |
| Clock skew, `clk` | reported | routed: 1.116 ns within the block, insertion 4.007 ns at ss (mean, 4.60 on `route_buffered`); port skew, sign-off: 0.705 ns at ss against 0.5, met at tt and ff | 1881641, `route_diodes` |
| Global routing overflow | none | 337 tracks under the row's cuts, in the gcell rows along the banks' pin edges, 39 inside banks; 5,094 under the first calibration's cuts (`route_buffered`) | 1881641, `route_diodes`; bcdace0, `route_buffered` |
| Detailed routing, antennas | clean | 2,411 router markers after ten iterations, 1,853 at the west crossing; sign-off: 615 shorts between nets, 181 antenna nets with 403 diodes in place (415 on `route_buffered`) | 1881641, `route_diodes` |
| Static IR drop | 3% per rail | VDD 0.057% (1.02 mV), VSS 0.078% (1.41 mV), supplies ideal at the met5 pins (estimate) | 1881641, `route_diodes` |
| Power | reported | 117.8 mW at tt on the bench's workload, 56.7 of it in the macros (estimate) | 1881641, `route_diodes` |
| DRC, LVS | clean | drc 499 markers (m1.2 314, m2.2 123, m1.7 23); lvs 85 shorts; no wire touches a macro's inner met1 (3,702 places on `route_buffered`) | 1881641, `route_diodes` |
| Netlist checks on the routed database | pass | gatesim, equiv, rtl, crossings, structure pass | 1881641, `route_diodes` |
| Clock-pin slew at tt | 150 ps | met: 148.5 ps at worst (157.6 ps and 198 pins over on `route_buffered`) | 1881641, `route_diodes` |
| Slew and capacitance | kit limits | 179 pins over the slew limit at ss (worst 4.719 ns in lane 1's multiplier 3, on a net with a diode), 56 over capacitance; no repair after the detailed route | 1881641, `route_diodes` |
| Scan chains | eight in `clk`, one in `pclk` | 823 x 8 and 77 flops, stitched by location; every chain shifts on the routed database (SCAN-CHECK PASS); its test, which had no cut on chain 1 after the wire-length buffers, fails as it should on a cut chain since the search of commit ab0f060 | 1881641, `route_diodes` (`make signoff`: `check-scan` on its `final.odb`, SCAN-CHECK PASS, and `check-scan-test`, which fails on the cut chain 1); bcdace0, `route_buffered` before |
| Control outputs after reset | never unknown | met in a four-state Icarus run (X-CHECK PASS) | 1881641, `route_diodes` (`make check-x`, and its test fails as it should) |
| Hand-off views | every view, timing abstracts equal to flat timing at the ports | GDS, LEF abstract, Liberty and SPEF at ss, tt and ff, netlists with and without supplies, SDC of both modes, from the unsigned routed database; every model within 1.6 ps of flat timing at the ports (`runs/views.rst`) | bcdace0, `route_buffered` (`make views views-test`); rebuilt from `route_diodes` by its `make signoff`: every model within 1.2 ps of flat timing at ss, tt and ff (VIEWS-COMPARE PASS), each view's test failing on its broken input (`runs/views.rst`), not cut as a release |
| Release 1.0 | `signoff run --release` | SIGNOFF FAIL: 22 passed; routing, antenna, drc, lvs, slack, clocks and electrical failed; the full sign-off of the same commit reads SIGNOFF OPEN | f87f782, `make signoff` (`build/signoff_release.txt`) |

Open items, each in `signoff/pending` with its figure: detailed routing (2,411 markers, 615
shorts), antennas (181 nets), DRC and LVS from the unfinished route, setup at ss, port skew at ss,
slew and capacitance, and the project's own target of zero global-routing overflow. The next
steps are in `doc/integration.rst`, Open items, and in `runs/route_light.rst`.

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
port check and the floorplan check. `.ci/run` calls it on a clean checkout; on commit d8c3f8d it
took 28 minutes (1,705 s), with an empty HOME (ac2ea1a took 23, f87f782 30).

`make signoff` rebuilds everything from a clean checkout to the GDS, runs the full sign-off of
`fhb`, then the release bars into a folder of their own (`build/signoff/fhb_release`, verdict in
`build/signoff_release.txt`), the sign-off of `fhb_ihp` (lock, design, bench and size), every own
check and its `-test` target, and `make views`, and writes each stage's time to
`build/signoff_times.txt`. It takes hours and runs outside CI: on run `route_diodes` at 7 threads, 2 h 6 min of detailed
routing alone (ten iterations), about 24 minutes of placement and tree, 21 minutes of sign-off,
24 of release bars and 27 of checks and views (`runs/route_light.rst`).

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
