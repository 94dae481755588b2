# Secchia-FHB

The FHB is the fronthaul timing buffer and 2x sample-rate adapter of a four-antenna O-RAN small
cell radio unit. It takes time-domain IQ symbols from the iFFT neighbour, holds two symbols per
antenna stream in eight 512x32 SRAM banks, starts each symbol on the air-time sample its header
names with its cyclic prefix replayed from the buffer tail, interpolates each stream from 15.36 to
30.72 Msps with a half-band filter, and hands four streams to the DUC. It also carries the uplink
pass-through bus through two pipeline stages. This is the sky130hd port of a part that ships on
IHP SG13G2, cycle-identical to it at 75 MHz. IHP is synthesized only, as the reference.

![Placed fhb on sky130hd: eight SRAM banks in a 3 x 3 grid, logic in the centre and the channels](runs/fhb_layout.png)

The picture is the placed database of commit 09cf403 (run `place_19taps_ks`).

**Status: not signed off.** The RTL, the bench and the flow through global placement are in
place, and the clock-tree stage has run once (`runs/cts_19taps.rst`). The routing, fill and GDS
stages are written but have not completed a run, and the full sign-off run has not been made.

## Targets and measured results

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock | 75 MHz, ss 1.60 V 100 C | placed WNS -0.174 ns, TNS -0.174 ns (ideal clocks, estimate) | 09cf403, `place_19taps_ks` |
| Cells | about 37,000 | 36,405 logic cells and 47 clock gates at synthesis | 09cf403, `make synth` |
| Half-band length | 19 to 31 taps | 19 | 09cf403 |
| Utilization at placement | 46% | 47.8% | 09cf403, `place_19taps_ks` |
| Core and die | 1.6:1 | core 2319.8 x 1449.8 um, die 2344.6 x 1477.0 um | 09cf403, `place_19taps_ks` |
| `addr0` slew | 40 ps | 37.0 to 38.9 ps at placement (estimate) | 09cf403, `place_19taps_ks` |
| Ingress throughput | 256 cycles a symbol | `bench_ingress_cycles` 256 | 09cf403, signoff bench |
| Underruns | 0 | `bench_underruns` 0 | 09cf403, signoff bench |
| Release to first DUC sample | 16 cycles at most | `bench_max_release_cycles` 15 | 09cf403, signoff bench |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 09cf403, signoff mutants |
| Flop counts, IHP against sky130 | equal outside the wrappers | 6,217 and 6,217, no foreign cell | 09cf403, `make check-port` |
| Setup after the clock tree | met at ss and ff | ss -0.223 ns, ff +5.020 ns (estimate) | 0e90f00, `cts_19taps` |
| Hold after the clock tree | met at ss and ff | ss +0.131 ns, ff +0.034 ns (estimate) | 0e90f00, `cts_19taps` |
| SRAM read-data register clocked no later than `clk0` | every bank, both corners | met, least margin 0.067 ns | 0e90f00, `cts_19taps` |
| Static IR drop | 3% per rail | not run | |
| Setup and hold after routing, both modes | met | not run | |
| DRC, LVS, antennas | clean | not run | |
| Scan chains | eight in `clk`, one in `pclk` | 801 x 7, 797 and 77 flops, all shift correctly | 1456d6b, `make check-scan` on `place_19taps_ks` |
| Control outputs after reset | never unknown | met in a four-state Icarus run | 1456d6b, `make check-x` |

Open items: the setup miss after the clock tree (0.223 ns, mostly 0.86 ns of skew in the `clk`
tree), fifteen tied SRAM pins over the 40 ps slew limit, routing, GDS, IR drop and the full
sign-off run.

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

It runs the sign-off command's lock, design, bench and mutant checks, synthesis and placement of
`fhb`, the early sign-off checks on the placed database and on the IHP netlist, the port check and
the floorplan check. `.ci/run` calls it on a clean checkout. Other targets: `make synth`,
`make ihp`, `make place`, `make check-floorplan`, `make layout-picture`, `make cts`, `make check-x` and `make check-scan` (each with a `-test` target that shows it failing on a broken copy), and `make model` (the
Murphi models, which need Debian's `rumur`).

The project needs the installed tools Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
KLayout, Python 3, the sky130A and ihp-sg13g2 kits under `$PDK_ROOT`, and the machine's `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from a full run counts as signed
off.
