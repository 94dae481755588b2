# Secchia-FHB

The FHB is the fronthaul timing buffer and 2x sample-rate adapter of a four-antenna O-RAN small
cell radio unit. It takes time-domain IQ symbols from the iFFT neighbour, holds two symbols per
antenna stream in eight 512x32 SRAM banks, starts each symbol on the air-time sample its header
names with its cyclic prefix replayed from the buffer tail, interpolates each stream from 15.36 to
30.72 Msps with a half-band filter, and hands four streams to the DUC. It also carries the uplink
pass-through bus through two pipeline stages. This is the sky130hd port of a part that ships on
IHP SG13G2, cycle-identical to it at 75 MHz. IHP is synthesized only, as the reference.

![Routed fhb on sky130hd: eight SRAM banks in a 3 x 3 grid, logic in the centre and the channels](runs/fhb_layout.png)

The picture is the final database of commit e8a8468 (run `route_grown_drt3`, `make layout-picture`): routed with 17,674 detailed-routing violations left, not clean.

**Status: not signed off. RTL frozen at commit 09cf403**, the last commit that changed a file
under `rtl/`; from here only the flow, the constraints and the sign-off settings change, and coverage
runs in CI. The flow runs to a GDS (run `route_grown_drt3`): global routing leaves 952 overflowed
gcells in the west vertical channel, detailed routing was stopped after seven iterations with 17,674
violations, and antennas are not repaired while global routing overflows. The full sign-off run on
that GDS (commit ad6d22f, `make signoff SIGNOFF_FLAGS=--record`, both modes, every corner) ended
SIGNOFF FAIL with 21 checks passed; structure failed on 14 unread APB write-data bits that no register
holds, now listed under `[[allow]]` with their reason; routing, antenna, drc, lvs, slack, clocks and
electrical fail, and each miss stands in `signoff/pending` with its figure. With the allowance and
the pending list, `signoff run signoff/fhb.toml` on the same build (commit d5dafde) reads SIGNOFF OPEN:
23 checks pass, record among them; routing, antenna, drc, lvs, slack, clocks and electrical are open.
Records in `runs/signoff.rst` and `runs/routing.rst`.

## Targets and measured results

Figures that pass through a macro rest on the SRAM's typical-only model, derated by 10% at the
slow and fast corners, and are estimates.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock | 75 MHz, ss 1.60 V 100 C | routed, sign-off: -2.443 ns setup at ss in `func` (134 of 13,304 endpoints, TNS -84.9 ns), +4.241 at tt, +4.795 at ff; `shift` +3.453, +8.445, +10.388 (estimates) | ad6d22f, full sign-off run on `route_grown_drt3` |
| Hold | met at ss and ff | routed, sign-off: -0.194 ns at ff, -0.445 ns at ss, -0.314 ns at tt, the same in `func` and `shift` (estimate) | ad6d22f, full sign-off run on `route_grown_drt3` |
| Cells | about 37,000 | 36,405 logic cells and 47 clock gates at synthesis | 09cf403, `make synth` |
| Half-band length | 19 to 31 taps | 19 | 09cf403 |
| Utilization at placement | 46% | 46.3% (453,220 um2 of cells and taps) | 21eb334, `place_grown` |
| Core and die | 1.6:1 | core 2328.5 x 1455.2 um, die 2353.4 x 1482.4 um | 21eb334, `place_grown` |
| `addr0` slew | 40 ps | routed: worst 40.1 ps at ss, 1 of 72 pins over (estimate; `runs/fhb_routed_addr0_slew.txt`) | e8a8468, `route_grown_drt3` |
| Ingress throughput | 256 cycles a symbol | `bench_ingress_cycles` 256 | 1f2c682, signoff bench |
| Underruns | 0 | `bench_underruns` 0 | 1f2c682, signoff bench |
| Release to first DUC sample | 16 cycles at most | `bench_max_release_cycles` 15 | 1f2c682, signoff bench |
| Coverage | 90% of lines and branches | 100% and 100% (520 lines, 143 branches) | 1f2c682, signoff coverage |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 1f2c682, signoff mutants |
| Flop counts, IHP against sky130 | equal outside the wrappers | 6,217 and 6,217, no foreign cell | 09cf403, `make check-port` |
| Bench on the IHP netlist | passes | all eight runs pass (kit cell models, Verilator) | e9b65b3, `make check-gatesim-ihp` |
| SRAM read-data register clocked no later than `clk0` | every bank, both corners | met after the clock tree, least margin 0.176 ns at ff (placement parasitics) | 21eb334, `cts_grown` |
| Clock skew and insertion, `clk` | reported | routed, extracted: slow skew 1.33 ns, mean insertion 4.08 ns; fast 0.45 ns, 1.49 ns; `pclk` slow 0.06 ns, 0.89 ns | e8a8468, `route_grown_drt3` |
| Global routing overflow | none | 952 gcells after 10 congestion iterations | e8a8468, `route_grown_drt3` |
| Detailed routing, antennas | clean | 17,674 router violations after seven iterations (stopped, not converging); 946 nets over the antenna rule, not repaired | e8a8468, `route_grown_drt3` |
| Static IR drop | 3% per rail | VDD 0.035% (0.623 mV), VSS 0.034% (0.618 mV), supplies ideal at the met5 pins (estimate) | ad6d22f, full sign-off run on `route_grown_drt3` |
| Power | reported | 112 mW at tt on the bench's workload, 56.7 mW of it in the macros (estimate) | ad6d22f, full sign-off run on `route_grown_drt3` |
| DRC, LVS | clean | drc 2,785 markers; lvs 184 shorts and 76 wires into the SRAMs' inner met1 | ad6d22f, full sign-off run on `route_grown_drt3` |
| Netlist checks on the routed database | pass | gatesim, equiv, rtl, crossings pass; structure passes with the unread APB bits listed | ad6d22f, full sign-off run on `route_grown_drt3` |
| Clock-pin slew at tt | 150 ps | 194.4 ps, 953 of 6,481 pins over | ad6d22f, full sign-off run on `route_grown_drt3` |
| Port buffers | every switching port | 275 ports without one | ad6d22f, full sign-off run on `route_grown_drt3` |
| Scan chains | eight in `clk`, one in `pclk` | 801 x 7, 797 and 77 flops, all shift correctly | 21eb334, `make check-scan` on `place_grown` |
| Control outputs after reset | never unknown | met in a four-state Icarus run | 1f2c682, `make check-x` |

Open items (each in `signoff/pending`): routability (952 overflowed gcells in the west vertical
channel, and the router's shorts there), antenna repair, port buffers, setup and hold repair on the
routed database (the ECO stage, `make eco`, is drafted in flow/lib/eco.tcl and has never run), the
clock leaves' slew at tt, and slew and capacitance on long routed nets.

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
port check and the floorplan check. `.ci/run` calls it on a clean checkout.

`make signoff` rebuilds everything from a clean checkout to the GDS, runs the full sign-off of
`fhb`, the sign-off of `fhb_ihp` (lock, design, bench and size), every own check and its `-test`
target, and `make views`, and writes each stage's time to `build/signoff_times.txt`. It takes
hours and runs outside CI.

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
