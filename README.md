# Maizuru-RCAL

Maizuru-RCAL is the receive reciprocity tracker of a 64T64R radio front-end
chip. It learns the gain, phase and fractional delay of each of 16 receive
chains against the group's reference chain from live uplink samples and writes
them to the beamformer's weight port. It is one flat block (`rcal`) in ASAP7
with eight SRAM macros (five 256x64 capture SRAMs and, at the chosen
`LANES` = 3, three 64x64 register files; the plan's nine assumed four lanes), a 983.04 MHz core clock
with half- and quarter-rate clocks divided on the block, an asynchronous
100 MHz register ring, and a scan shift mode.

![Routed layout](runs/final.png)

The picture is the routed and filled database of run route-6 after its ECO
(eco-4, commit `096b53a`).

The design is **signed off**: the whole sign-off run signoff-3
(`runs/signoff.rst`) ended in SIGNOFF PASS on the routed, ECO-repaired and
filled database of run route-6 at commit `096b53a`, with an empty pending
list. Route-6 took the frozen RTL from synthesis to GDS: a power grid with
via cut pitches for the DRC deck, scan chains ordered by clock tree, shift
hold repaired at the clock tree, detailed routing with no violation, and a
routed ECO that splits nets over 290 ps of slew on their extracted wires
and repairs hold in both modes. At sign-off, setup slack is +23.18 ps (func,
SS), hold slack +9.01 ps (FF, both modes), the worst slew 272.7 ps, clock
skew 78.0 ps, and DRC finds no judged marker. Each figure below names the
run in `runs/` that produced it, and the run table there gives each run's
commit. The RTL has not changed since `be363ae`.

## Targets and results

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Bench on RTL | all runs pass | 9 of 9 runs pass | bench (signoff `--only design,bench`) | closed |
| Coverage | 90% lines and branches | 99.4% lines, 98.2% branches | function | closed |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | function | closed |
| Throughput | absorb_lane_cycles at most 44,000 | 43,032 (14,344 cycles x 3 lanes) | bench test=workload | closed |
| Four-state reset check | no unknown control output | passes | tests/xprop | closed |
| Scan shift through every chain | every chain shifts | 16 x 657 and 292 flops pass on the placed database and on the final database of eco-4 (`make final_scan_check`) | scan-shift, eco-4 | closed |
| Crossings | every crossing listed with its scheme | all items pass on the final netlist | signoff-3 | closed |
| Cells | about 50,000 (limit 100,000) | 81,099 after synthesis | synth-lanes | open: above the estimate |
| Placed setup, clk_ref | within 5% (-51 ps) | -0.35 ps (TNS -0.35 ps) | place-4 | closed |
| Setup and hold after the clock tree, placement parasitics | slack at least 0 | SS setup +5.11 ps, hold +29.87 ps; FF hold +10.14 ps (each corner in a session of its own) | cts-4 | closed for this stage |
| Global routing on the narrowed via stacks | no overflow | 0 overflow, 19.5% usage; setup -11.46 ps after repair on global-route parasitics | route-4 | closed |
| Global routing, route-5 grid and scan order | no overflow | 0 overflow, 19.74% usage; setup -3.39 ps after repair | route-5 | closed |
| Shift hold at the clock tree | slack at least 0 | FF shift hold -37.63 ps repaired to +9.93 ps (767 buffers), func setup unchanged at -1.25 ps | cts-7 | closed for this stage |
| Global routing, route-6 | no overflow | 0 overflow, 19.76% usage; setup -3.34 ps after repair | route-6 | closed |
| Detailed routing, route-6 | no violation | 0 violations after eight passes (39 min) | route-6 | closed |
| Detailed routing, route-5 | no violation | 0 violations after seven passes (1 h 28 min) | route-5 | closed |
| Detailed routing | no violation | 0 violations after seven passes (1 h 20 min); route-2 and route-3 were stopped at 7,854 and 7,710 | route-4 | closed |
| Setup and hold on extracted parasitics, flow's own timing | slack at least 0 | SS setup +16.73 ps; FF hold +3.90 ps at the fast corner alone before the hold ECO, which then inserted 76 hold buffers | route-4 (eco stage) | closed for func |
| Setup and hold, both modes, SS and FF, extracted | slack at least 0 | func setup +23.18 ps (SS); hold +9.01 ps at FF in both modes, met at SS, TT and FF (signoff-1: shift hold -57.5 ps) | signoff-3 | closed |
| Max slew, extracted | at most 320 ps | 272.7 ps at FF after the ECO split three select lines (signoff-2: 321.3 ps on six loads of `net10341`) | signoff-3 | closed |
| Skew and insertion per domain | 80 ps, 350/420 ps, within 60 ps | sign-off: clock skew 78.0 ps, latency 277.1 ps, port skew 36.4 ps, clock-pin slew 22.6 ps (signoff-3); own script (`make clock_report`) on the final database of eco-4: skew at most 49.0 ps at SS and 37.0 ps at FF, insertion at most 306.5 ps, mean insertions within 35.8 ps (SS) and 21.5 ps (FF), all pass | signoff-3, eco-4 | closed |
| Port budgets per group | each group within its budget at SS and FF | every group passes (`make port_timing`), e.g. tap inputs setup 453.3 ps, hold 20.6 ps at FF | eco-4 | closed |
| SLVT share | at most 32% | 5.5% of 85,026 cells in the final netlist of eco-4 (`make slvt_share`) | eco-4 | closed |
| Outline | 3:2, 54% starting utilization | 205.96 x 137.16 um core (1.50:1), 54.0% | place-4 | closed |
| Static IR drop | 3% per rail | 1.28% (8.9 mV) at 53.3 mW | signoff-3 | closed |
| DRC, LVS, antennas | no marker | DRC: 0 judged markers (signoff-1: 7,976 in the power grid); LVS passes; the router found no antenna violation (the kit has no antenna rules for sign-off) | signoff-3 | closed |
| Power grid alone through the DRC deck | no marker | 3 of 3 items pass on four draws of 59 windows (`make grid_drc`) | route-6 | closed |
| CI time | about 20 minutes | 8.0 minutes from a fresh clone with an empty HOME, function checks and flow side by side (16.6 minutes at `c277611` on an earlier machine) | CI rehearsal at `ccd0209` | closed |

Open items of the sign-off command would be listed in `signoff/pending`, which is empty since signoff-3.

Every own check was seen to fail on a bad input (`runs/own-checks-bad-inputs.rst`,
`runs/xprop-bad-input.rst`, `runs/scan-shift.rst`).

### Known weaknesses

- Until route-4 the rail-to-M9 via stacks were as wide as the M9 straps
  and blocked the vertical layers under them. Detailed routing of route-2
  and route-3 was stopped for that reason. The hold buffers that cts-3 had
  added with both corners loaded were not the cause, since route-3 on cts-4,
  with 1,581 instead of 2,682 of them, gave the same counts.
- The lane accumulators' 32-bit adders are ripple carry chains and meet timing
  only with SLVT cells. They were the worst setup paths at global route.
  After extraction of route-4 the worst setup slack at SS was +16.73 ps.
- Of the seven ECO routes so far, five stopped once on DRT-1231, on the
  scan-enable pin of a flop that no change touched. The three func rounds
  of route-5 and route-6 all stopped on the same pin; both shift rounds of
  route-6 routed at the first attempt. The stage restarts the session with
  that pin's net rerouted, which costs a detailed route (about 20 minutes)
  each time; the cause was not found.
- The sign-off DRC runs the deck on 59 of the die's 294 windows of 10 um
  (its own sampling); the final GDS passed on three draws (signoff-3 and
  seeds 2 and 3), and the grid alone on four.
- Clock skew at sign-off is 78.0 ps against the limit of 80 ps
  (signoff-3), so a change of the tree has 2 ps to spare.
- The ECO's func round repairs hold before the wires of the nets it split
  for slew are extracted, so it reads the paths through those loads as
  faster than they are; it added 121 hold buffers where eco-3, without
  the split, added 42.
- The register-file and SRAM views are the kit's fake macros, with the
  project's own simulation models.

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
`signoff run --early` on the placed database. The function checks and the
flow run side by side (three make jobs). A run from a fresh clone took 8.0
minutes at `ccd0209` (16.6 minutes at `c277611` on an earlier machine). `build/` holds every output and can be a link to a cache
folder.

Other targets: `make bench`, `make synth`, `make place`, `make cts`,
`make groute`, `make route`, `make eco`, `make finish`, `make views`
(hand-off Liberty per corner), `make grid_drc` (the power grid alone through
the sign-off DRC, right after the grid stage), `make backend_checks`, and
`make signoff`,
which rebuilds everything to GDS, runs every own check (skew and insertion,
SLVT share, port timing, floorplan, scan shift, four-state reset) and then the
whole sign-off, and fails if any of them failed. Each stage reruns only when
the content of its inputs changes. In route-6, at four threads to placement
and eight after, synthesis to detailed route took about 65 minutes, the ECO
about an hour (one restart on DRT-1231 included), and the sign-off run 11
minutes.

## RTL freeze

The RTL is frozen at commit `be363ae` (`LANES` = 3). No run since has called
for an RTL change: the setup misses left after placement are in the lane
adders and close with threshold swaps. Line and branch coverage stand at
99.4% and 98.2%, and coverage is part of `make test`. The frozen netlist gives
these figures at 54% starting utilization:

| Item | Value |
|---|---|
| Standard-cell area after the scan swap | 11,042 um2 |
| Macro area | 4,213 um2 (5 SRAMs, 3 register files) |
| Core | 205.96 x 137.16 um (28,249 um2) |
| Die | 208.12 x 139.32 um (28,995 um2) |

A later RTL change needs a reason from a report, a review or a failing test,
and is named in the run log.
