# Secchia-FHB

The FHB is the fronthaul timing buffer and 2x sample-rate adapter of a four-antenna O-RAN small
cell radio unit. It takes time-domain IQ symbols from the iFFT neighbour, holds two symbols per
antenna stream in eight 512x32 SRAM banks, starts each symbol on the air-time sample its header
names with its cyclic prefix replayed from the buffer tail, interpolates each stream from 15.36 to
30.72 Msps with a half-band filter, and hands four streams to the DUC. It also carries the uplink
pass-through bus through two pipeline stages. This is the sky130hd port of a part that ships on
IHP SG13G2, cycle-identical to it at 75 MHz. IHP is synthesized only, as the reference.

![Routed fhb on sky130hd: eight SRAM banks in a 3 x 3 grid, logic in the centre and the channels](runs/fhb_layout.png)

The picture is the final database of the clean run (commit 4a29ddd, `make layout-picture`): routed with 29,752 detailed-routing violations left, not clean.

**Status: not signed off. RTL frozen at commit 09cf403**, the last commit that changed a file
under `rtl/`; from there on only the flow, the constraints and the sign-off settings change, and
coverage runs in CI. The latest routed GDS comes from `make signoff` on a clean clone, with the flow
of commit 4a29ddd (`runs/signoff.rst`, clean run): global placement keeps logic out of the west
vertical channel and thins the channel ends, global routing is its own stage with repair and antenna
diodes (125 overflowed gcells left, not none), and detailed routing stops after iteration 6 with
29,752 violations. Sign-off on it: 22 checks pass; hold is met at every corner in both modes; setup
misses by 1.712 ns at ss; routing, drc, lvs, antenna, clock-pin slew and electrical fail, each
listed in `signoff/pending` with its figure; with that list, `signoff run` on the same build reads
SIGNOFF OPEN, 23 checks passed (record among them). Commit b767fd4 then spreads the pass-through stages
over the channel's ends (trial ps: 116 overflowed gcells); it has not been routed. Records in
`runs/signoff.rst`, `runs/placement_channels.rst` and `runs/routing.rst`.

## Targets and measured results

Figures that pass through a macro rest on the SRAM's typical-only model, derated by 10% at the
slow and fast corners, and are estimates.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock | 75 MHz, ss 1.60 V 100 C | routed, sign-off: -1.712 ns setup at ss in `func` (89 endpoints, TNS -51.97 ns), +3.205 at tt, +4.406 at ff; `shift` +2.839, +8.272, +10.299 (estimates) | 4a29ddd, clean run |
| Hold | met at ss and ff | routed, sign-off: +0.195 ns at ss, +0.074 at tt, +0.032 at ff, the same in `func` and `shift` (estimate) | 4a29ddd, clean run |
| Cells | about 37,000 | 36,405 logic cells and 47 clock gates at synthesis | 09cf403, `make synth` |
| Half-band length | 19 to 31 taps | 19 | 09cf403 |
| Utilization at placement | 46% | 46.3% (453,615 um2 of cells and taps, port buffers included) | 4a29ddd, clean run |
| Core and die | 1.6:1 | core 2328.5 x 1455.2 um, die 2353.4 x 1482.4 um | 21eb334, `place_grown` |
| `addr0` slew | 40 ps | routed: worst 104.2 ps at ss on bank 6's `addr0[1]`, 1 of 72 pins over (estimate; `runs/fhb_routed_addr0_slew.txt`) | 4a29ddd, clean run |
| Ingress throughput | 256 cycles a symbol | `bench_ingress_cycles` 256 | 1f2c682, signoff bench |
| Underruns | 0 | `bench_underruns` 0 | 1f2c682, signoff bench |
| Release to first DUC sample | 16 cycles at most | `bench_max_release_cycles` 15 | 1f2c682, signoff bench |
| Coverage | 90% of lines and branches | 100% and 100% (520 lines, 143 branches) | 1f2c682, signoff coverage |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 1f2c682, signoff mutants |
| Flop counts, IHP against sky130 | equal outside the wrappers | 6,217 and 6,217, no foreign cell | 09cf403, `make check-port` |
| Bench on the IHP netlist | passes | all eight runs pass (kit cell models, Verilator) | e9b65b3, `make check-gatesim-ihp` |
| SRAM read-data register clocked no later than `clk0` | every bank, both corners | met after the clock tree, least margin 0.176 ns at ff (placement parasitics) | 21eb334, `cts_grown` |
| Clock skew, `clk` | reported | routed, sign-off: 0.567 ns, port skew 0.309 ns (first GDS: 1.33 ns) | 4a29ddd, clean run |
| Global routing overflow | none | 125 gcells, 55 of them at bank 6's pin edge (trial ps: 116) | 4a29ddd, clean run |
| Detailed routing, antennas | clean | 29,752 router violations after seven iterations (stopped); 294 nets over the antenna rule after repair on the global routes (12,777 diodes) | 4a29ddd, clean run |
| Static IR drop | 3% per rail | VDD 0.035% (0.623 mV), VSS 0.034% (0.618 mV), supplies ideal at the met5 pins (estimate) | 4a29ddd, clean run |
| Power | reported | 123.9 mW at tt on the bench's workload (estimate) | 4a29ddd, clean run |
| DRC, LVS | clean | drc 4,428 markers; lvs 187 shorts, none into the SRAMs' inner met1 | 4a29ddd, clean run |
| Netlist checks on the routed database | pass | gatesim, equiv, rtl, crossings, structure pass | 4a29ddd, clean run |
| Clock-pin slew at tt | 150 ps | 203.4 ps, 1,095 of 6,481 pins over | 4a29ddd, clean run |
| Port buffers | every switching port | met (312 input and 325 output buffers) | 4a29ddd, clean run |
| Scan chains | eight in `clk`, one in `pclk` | 801 x 7, 797 and 77 flops, all shift correctly | 21eb334, `make check-scan` on `place_grown` |
| Control outputs after reset | never unknown | met in a four-state Icarus run | 1f2c682, `make check-x` |

Open items (each in `signoff/pending`): detailed routing that converges (route the placement of
b767fd4, and thin the lower left of the centre slot), the last overflow at bank 6's pin edge,
antennas, setup at ss, clock-pin slew at tt, slew on the antenna diodes' long nets, and the ECO
stage (`make eco`, drafted in flow/lib/eco.tcl, never run).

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
