# Secchia-FHB

The FHB is the fronthaul timing buffer and 2x sample-rate adapter of a four-antenna O-RAN small
cell radio unit. It takes time-domain IQ symbols from the iFFT neighbour, holds two symbols per
antenna stream in eight 512x32 SRAM banks, starts each symbol on the air-time sample its header
names with its cyclic prefix replayed from the buffer tail, interpolates each stream from 15.36 to
30.72 Msps with a half-band filter, and hands four streams to the DUC. It also carries the uplink
pass-through bus through two pipeline stages. This is the sky130hd port of a part that ships on
IHP SG13G2, cycle-identical to it at 75 MHz. IHP is synthesized only, as the reference.

![Routed fhb on sky130hd: eight SRAM banks in a 3 x 3 grid, logic in the centre and the channels](runs/fhb_layout.png)

The picture is the final database of run `route14` (`make signoff THREADS=7` in a clean clone of
commit f00d330, `runs/crossings.rst`), drawn by `runs/layout_picture.tcl` on its
`build/fhb/final.odb`: the route left 284 router markers, so it is not clean.

**Status: not signed off.** The RTL was frozen at commit 09cf403 and changed once after that: each
half-band lane keeps a registered copy of the coefficients (commit ec49e60, design review L1), so
that the coefficient nets no longer cross the centre slot to all ten multipliers. The bench, the
bench on the IHP netlist, coverage, mutants and both port checks pass on it.

The run of record is `route14`: `make signoff THREADS=7` in a clean clone, whose detailed route
runs fourteen iterations in place of ten. It ran at commit 0ea5ebc from synthesis on, then again
at 60fd27c and at f00d330 as the antenna and the ECO stage changed; each stage's stamp holds its
inputs' content, so each call rebuilt only those stages, and the databases are those that one call
at f00d330 builds. Placement, the tree and global routing are
`crossings4`'s to the figure (global routing overflows by 176 tracks). Detailed routing left 205
markers after fourteen iterations (1,279 after ten), 163 of them at the west crossing and in the
alignment unit's strip north of it. The antenna stage's one round put 219 diodes on 208 nets and
left the route at 284 markers and 19 antenna nets; a second round, which the stage now runs only
when the first one's route came back to no more markers than it started from, had served 4 nets
and taken the route to 551. The ECO stage repaired 142 cells, but legalization moved some of them
in the alignment unit's packed strip and the router took their nets around it: setup at ss fell
from -1.660 to -12.092 ns and the route went to 666 markers, so the stage now keeps an ECO only if
it leaves setup no worse and the route within its limit, and this one was not kept. Three trials
of the stage on the same route (`runs/crossings.rst`) show the way on: with the cells that
legalization moved put back and fourteen router iterations, the route came to 167 markers and
hold was repaired, but setup read -1.931 ns, since lane 1's rerouted coefficient nets lengthen.

With the pending list brought to this run (`signoff/pending`), `signoff run signoff/fhb.toml
--record` on its databases read SIGNOFF OPEN (21 passed, every miss pending) and renewed
`runs/signoff.csv`; the release bars of the same `make signoff` read SIGNOFF FAIL (21 passed), as
they must with items open. Open: routing (68 shorts, 259 on
`crossings4`), antennas (19 nets, 207), drc (72 markers, 398), lvs (31 shorts, 58), setup at ss
(-1.660 ns, -2.065: the lanes' multipliers, FIFO entry and descriptor gates and alignment state,
behind minimum-size drivers on long routed nets), hold at tt (-0.032 ns into bank 7's `addr0[1]`,
an estimate), port skew at ss (1.000 ns) and tt (0.580 ns against 0.5: lane 1's DUC output
registers, behind one 0.348 pF branch net of the clock tree), slew and capacitance. The routing
classes fell four- to fivefold; the timing classes stay where `crossings4` left them, since no
repair after the detailed route is kept. The trials of this round (`arms40`, `nopad`, `nopad2`:
more free area for the slot, or global placement without padding) were judged at global routing or
in the detailed route's first iterations and stopped (`runs/crossings.rst`).

The flow at the head is not the run of record's. Measured on `route14`
(`runs/global_route_timing.rst`): the global-route stage's estimates understate the routed nets of
20 to 100 fF by 18% at ss, and its incremental routes, after each repair, ran single short nets
hundreds of microns round in the horizontal channels, where the bank buses take the tracks. Routed
again from scratch, `route14`'s global-route database reads -0.157 ns of setup at ss against
-0.463. Run `lastroute` (commit b74345a, from `route14`'s tree) ended the stage in such a route,
with hold repaired at tt as well: sign-off read setup at ss -1.177 ns (TNS -21.64) and port skew
0.889 and 0.527 ns, but its antenna repair had been made for the first route, and the antenna round
after the detailed route left 4,809 markers, so it is a trial, not the run of record (122 shorts,
hold -0.047 ns at ff on `fh_data` inputs). The head (commit c4f9a00) repairs hold and antennas on the
route from scratch, in a session of its own (`flow/lib/global_route_last.tcl`); its run,
`lastantennas`, ended the global-route stage at -0.770 ns (the diodes' incremental route again ran
a net of lane 1's multiplier 4 round) with hold met. Its sign-off read setup at ss -1.240 ns (TNS
-22.34), hold met at every corner, slew and capacitance a little better, but routing a little
worse than `route14`'s (the antenna round left 1,019 markers; 83 shorts, 37 LVS shorts, 142 DRC
markers), so `route14` stays the run of record. An ECO stage with its global routes
made from scratch (`ecofull`) brought `route14`'s route to 197 markers with hold met, but setup at
-1.832 ns, so it was not kept.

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
slow and fast corners, and are estimates. "route14" is the run of record, on commit f00d330; rows not yet measured on it name their own run.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock | 75 MHz, ss 1.60 V 100 C | routed, sign-off: -1.660 ns at ss in `func` (67 endpoints, TNS -27.02 ns: 23 in the lanes' multipliers, worst lane 1's `coefficient[86]` into multiplier 4, lane 0's `_3714_` driving 163.4 fF; 29 FIFO entry gates to -0.716; 8 descriptor gates to -0.643; 7 alignment state registers to -0.258), +3.708 at tt, +4.430 at ff; `shift` +2.586, +8.095, +10.143 (estimates); -2.065 ns on `crossings4` | f00d330, `route14` |
| Hold | met at ss and ff | routed, sign-off: +0.177 ns at ss, -0.032 at tt (`bank_address[64]` into bank 7's `addr0[1]`), +0.002 at ff in `func`, the same in `shift` (estimates) | f00d330, `route14` |
| Cells | about 37,000 | 37,281 cells at synthesis by sign-off's count (37,289 by `make synth`); 46,597 placed after the wire-length, repair and hold buffers, the clock tree and 685 diodes | f00d330, `route14`; 0eded3c, `make synth` (`runs/ihp_reference.rst`) |
| Half-band length | 19 to 31 taps | 19 | 09cf403 |
| Utilization at placement | 46% | 45.7% without the 4,777 wire-length buffers (52,756 um2), 51.1% with them (500,051 um2 of cells and taps) | 090b11d, `crossings4` and f00d330, `route14` (the same placement; `scripts/check_floorplan.tcl` on its `3_place.odb`); CI `make check-floorplan` |
| Core and die | 1.6:1, die at most 3,500,000 um2 | core 2328.5 x 1455.2 um, die 2353.4 x 1482.4 um (3,488,621 um2) | f00d330, `route14` |
| `addr0` slew | 40 ps | routed: worst 39.4 ps at ss (bank 2's `addr0[1]`), none of 72 over (estimate; `runs/route14_addr0_slew.txt`) | f00d330, `route14` |
| Ingress throughput | 256 cycles a symbol | `bench_ingress_cycles` 256 | f00d330, `route14` (signoff bench) |
| Underruns | 0 | `bench_underruns` 0 | f00d330, `route14` (signoff bench) |
| Release to first DUC sample | 16 cycles at most | `bench_release_cycles` 15 | f00d330, `route14` (signoff bench) |
| Coverage | 90% of lines and branches | 100% and 100% | f00d330, `route14` (signoff coverage) |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 (93.3%), 20 of 20; the two survivors in `doc/verification.rst` | f00d330, `route14` (signoff mutants) |
| Flop counts, IHP against sky130 | equal outside the wrappers | 6,397 and 6,397, equal in every module, no foreign cell in either netlist; its test passes on a netlist with a foreign cell | f00d330, `route14`, `make signoff` (`make check-port check-port-test`); 2e5fde1, CI |
| Bench on the IHP netlist | passes | all eight runs pass (kit cell models, Verilator); its test fails on a broken netlist | f00d330, `route14` (`make check-gatesim-ihp`) |
| SRAM read-data register clocked no later than `clk0` | every bank, both corners | met on the routed database, least margin 0.145 ns at ff (bank 2), 0.383 ns at ss (estimate: the macro holds `dout0` as its typical model says) | f00d330, `route14` (`build/fhb/reports/6_final_clock.rpt`) |
| Clock skew, `clk` | reported | routed: 1.318 ns within the block, insertion 4.107 ns at ss (mean); port skew, sign-off: 1.000 ns at ss and 0.580 at tt against 0.5 (59 of 560 port registers, lane 1's DUC outputs behind one 0.348 pF branch net), met at ff | f00d330, `route14` |
| Global routing overflow | none | 176 tracks with the channel crossings held (337 without, `route_diodes`; 5,094 under the first calibration's cuts, `route_buffered`) | f00d330, `route14`; 1881641, `route_diodes`; bcdace0, `route_buffered` |
| Detailed routing, antennas | clean | 205 router markers after fourteen iterations, 163 at the west crossing and the alignment unit's strip north of it; 284 after the antenna round; sign-off: 68 shorts between nets, 19 antenna nets with 685 diodes in place | f00d330, `route14` |
| Static IR drop | 3% per rail | 0.073% (1.32 mV) at worst, supplies ideal at the met5 pins (estimate) | f00d330, `route14` |
| Power | reported | 118.0 mW at tt on the bench's workload, 56.7 of it in the macros (estimate) | f00d330, `route14` |
| DRC, LVS | clean | drc 72 markers (m1.2 50, m2.2 15, m1.1 4, ct.2 2, m2.7 1); lvs 31 shorts | f00d330, `route14` |
| Netlist checks on the routed database | pass | gatesim, equiv, rtl, crossings, structure pass | f00d330, `route14` |
| Clock-pin slew at tt | 150 ps | met: 143.0 ps at worst | f00d330, `route14` |
| Slew and capacitance | kit limits | 197 pins over the slew limit at ss (worst 5.031 ns at lane 0's `_3714_`), 54 over capacitance; no repair kept after the detailed route | f00d330, `route14` |
| Scan chains | eight in `clk`, one in `pclk` | 823 x 8 and 77 flops, stitched by location; every chain shifts on the routed database (SCAN-CHECK PASS), and the check fails as it should on a cut chain 1 | f00d330, `route14` (`make signoff`: `check-scan check-scan-test` on its `final.odb`) |
| Control outputs after reset | never unknown | met in a four-state Icarus run (X-CHECK PASS) | f00d330, `route14` (`make check-x`, and its test fails as it should) |
| Hand-off views | every view, timing abstracts equal to flat timing at the ports | GDS (84 MB), LEF abstract, Liberty and SPEF at ss, tt and ff, netlists with and without supplies, SDC of both modes, from the unsigned routed database; GDS-CHECK and LEF-CHECK PASS, every model within 1.4 ps of flat timing at the ports (VIEWS-COMPARE PASS at each corner), each view's test failing on its broken input | 4ad8701, `route14` (`make views views-test` in the run's clone; `final.def` the same to the byte as at f00d330); release 1.0's from bcdace0, `route_buffered` (`runs/views.rst`) |
| Release 1.0 | `signoff run --release` | SIGNOFF FAIL: 22 passed; routing, antenna, drc, lvs, slack, clocks and electrical failed; the full sign-off of the same commit reads SIGNOFF OPEN | f87f782, `make signoff` (`build/signoff_release.txt`) |

Open items, each in `signoff/pending` with its figure: detailed routing (284 markers, 68
shorts), antennas (19 nets), DRC and LVS from the unfinished route, setup at ss, hold at tt, port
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
port check and the floorplan check. `.ci/run` calls it on a clean checkout; on commit c92b37a it
took 15 minutes (884 s), with an empty HOME (beeb608 took 13, d465e6f 23).

`make signoff` rebuilds everything from a clean checkout to the GDS, runs the full sign-off of
`fhb`, then the release bars into a folder of their own (`build/signoff/fhb_release`, verdict in
`build/signoff_release.txt`), the sign-off of `fhb_ihp` (lock, design, bench and size), every own
check and its `-test` target, and `make views`, and writes each stage's time to
`build/signoff_times.txt`. It takes hours and runs outside CI: on run `route14` at 7 threads, the
stages to the GDS took 2 h 9 min in all (synthesis about a minute, placement 522 s, tree 117 s,
global route 336 s, detailed route 5,453 s for fourteen iterations, antennas 499 s, extraction
58 s, ECO 666 s, final 83 s, GDS 8 s), sign-off 11 minutes, the release bars 11, the own checks 7
(`runs/crossings.rst`).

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
