# Maizuru-RCAL

Maizuru-RCAL is the receive reciprocity tracker of a 64T64R radio front-end
chip. It learns the gain, phase and fractional delay of each of 16 receive
chains against the group's reference chain from live uplink samples and writes
them to the beamformer's weight port. It is one flat block (`rcal`) in ASAP7
with eight SRAM macros (five 256x64 capture SRAMs and, at the chosen
`LANES` = 3, three 64x64 register files; the plan's nine assumed four lanes), a 983.04 MHz core clock
with half- and quarter-rate clocks divided on the block, an asynchronous
100 MHz register ring, and a scan shift mode.

![Placed layout](runs/place.png)

The picture is the placed database of run place-3.

The design is **not signed off**. It has been taken through placement, clock
trees and global routing; detailed routing, GDS and the whole sign-off run
are still open. Each
figure below names the run in `runs/` that produced it, and the run table
there gives each run's commit (the newest, route-1, ran at commit `9de56cf`;
the RTL has not changed since `be363ae`).

## Targets and results

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Bench on RTL | all runs pass | 9 of 9 runs pass | bench (signoff `--only design,bench`) | closed |
| Coverage | 90% lines and branches | 99.4% lines, 98.2% branches | function | closed |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | function | closed |
| Throughput | absorb_lane_cycles at most 44,000 | 43,032 (14,344 cycles x 3 lanes) | bench test=workload | closed |
| Four-state reset check | no unknown control output | passes | tests/xprop | closed |
| Scan shift through every chain | every chain shifts | 16 x 657 and 292 flops pass on the placed database | scan-shift | closed for placement |
| Cells | about 50,000 (limit 100,000) | 81,099 after synthesis | synth-lanes | open: above the estimate |
| Placed setup, clk_ref | within 5% (-51 ps) | -5.76 ps (TNS -5.8 ps) | place-3 | closed |
| Setup and hold, both modes, SS and FF, extracted | slack at least 0 | not yet run on a routed database | -- | open |
| Setup and hold after the clock tree, placement parasitics | slack at least 0 | SS setup +2.82 ps, hold +15.5 ps; FF hold +9.1 ps | cts-2 | closed for this stage |
| Global routing on M2 to M7 | no overflow | 0 overflow, 20.6% usage; setup -7.29 ps, hold +10.0 ps on global-route parasitics | route-1 | overflow closed, setup open |
| Skew and insertion per domain | 80 ps, 350/420 ps, within 60 ps | mean insertions 322.8, 332.5, 323.1 ps at SS on placement parasitics; skew not yet measured | cts-2 | open |
| SLVT share | at most 32% | 5.2% of 84,979 cells on the clock-tree database (scripts/slvt_share.py) | cts-2 | open until routed |
| Outline | 3:2, 54% starting utilization | 205.96 x 137.16 um core (1.50:1), 54.0% | place-3 | closed |
| Static IR drop | 3% per rail | not yet run | -- | open |
| DRC, LVS, antennas | no marker | not yet run | -- | open |

Open items of the sign-off command are listed in `signoff/pending`.

## Tools

The project needs the installed tools of this machine: `signoff` (the
sign-off command; only its SIGNOFF PASS is sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, package `rcal_pkg` |
| `sim/` | simulation models of the two SRAM macros |
| `model/` | bit-exact reference model and its tests |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated stimulus and expected results (`tests/cases`, from `tests/gen_cases.py`) and the four-state reset check |
| `constraints/` | SDC by mode (`rcal_func.sdc`, `rcal_shift.sdc`) and their shared parts |
| `flow/` | synthesis settings and the project's OpenROAD stages |
| `scripts/` | the project's own measurements: skew and insertion, SLVT share, port timing |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and run records |

## Building and testing

The test command, which CI runs, is

    make test

It runs the model tests, the bench with coverage and mutants through the
sign-off command, the four-state reset check, and the flow through
placement with the floorplan and scan check, the scan shift simulation and
`signoff run --early` on the placed database. A run from a fresh clone took
about 25 minutes, over the 20-minute aim, of which the mutants take 8 and
synthesis 6. `build/` holds every output and can be a link to a cache
folder.

Other targets: `make bench`, `make synth`, `make place`, `make cts`,
`make route`, `make finish`, `make eco`, `make views` (hand-off Liberty per
corner), `make backend_checks`, and `make signoff`, which rebuilds everything
and runs the whole sign-off.

## RTL freeze

RTL freeze is not yet declared.
