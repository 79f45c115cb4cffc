# Maizuru-RCAL

Maizuru-RCAL is the receive reciprocity tracker of a 64T64R radio front-end
chip. It learns the gain, phase and fractional delay of each of 16 receive
chains against the group's reference chain from live uplink samples and writes
them to the beamformer's weight port. It is one flat block (`rcal`) in ASAP7
with nine SRAM macros (five 256x64 capture SRAMs, three 64x64 lane register
files at the chosen `LANES` = 3, and a 64x64 result file between the
power-iteration engine and the estimator), a 983.04 MHz core clock with
half- and quarter-rate clocks divided on the block, an asynchronous 100 MHz
register ring, and a scan shift mode. It carries 984 spare cells for
metal-only fixes.

![Routed layout](runs/final.png)

The picture is the routed and filled database of run route-10 after its ECO
(eco-7 and its pin stage), built at commit `b6c3d4a` from the stages of
`27b20f7`, which ran from an empty build folder.
`runs/units.png` shows the same placement with the cells coloured by unit
and the spare groups in red.

## Status

Release 1.3 keeps the design of release 1.2 (RTL,
constraints, layout and hand-off views are unchanged) and corrects what
release 1.2 got wrong around it. The documents carried four wrong
statements and left eleven behaviours open that a user of the block needs
(commit `05495c3`, listed under release 1.2 below). The reference model
counted a run of stray tap beats while assembly waits for group 0 as one
beat error, where the specification and the RTL count each beat. The model
now counts each, and the new bench run `test=beat_errors` covers it
(`runs/beat-errors.rst`).

The whole sign-off run signoff-9 (`signoff run --record` at `eeb3040`, on
the build of signoff-8) ended in **SIGNOFF PASS**, with 29 checks passed,
twelve bench runs and 24 of 24 gate-level runs, and every figure equal to
signoff-8's. The design is **signed off** at commit `009bc91`: the release
run there (`signoff run signoff/rcal.toml --release -j 12`), on the same
build, ended in SIGNOFF PASS with 30 checks passed (the record of signoff-9
compared, gatesim 24 of 24), so `009bc91` is release 1.3. The commits after
it change only documents and run records.

Release 1.2 mended two faults of release 1.1. A status read during a long
core reset could return cleared and uncleared counters together, because
the status snapshot could be loaded between the core domains' reset edges;
it is now loaded only while neither the clk_ref nor the clk_quarter reset is
asserted, and the bench run `test=status_reset` shows the fault on the old
RTL (5 of 120 resets) and passes on the new. The shift mode's `scan_en`
budget of 5.0 ns was never timed, because the shift constraints held
`scan_en` at 1; it is now free there and timed at SS and FF in sign-off and
in `make port_timing`. Both changes came into one new layout, built from an
empty folder, and a scripted ECO stage closed its last hold endpoint
(`runs/status-reset.rst`). signoff-8 (`signoff run --record` at `ebeac1e`,
after `make signoff` had run every own check on that build) and the release
run at `0e60086` ended in SIGNOFF PASS.

The records are `runs/beat-errors.rst`, `runs/status-reset.rst`,
`runs/signoff.rst` and `runs/README.rst` (run table), and
`runs/signoff.csv` holds the recorded figures (the same for signoff-8 and
signoff-9). The pending list (`tb/pending`) is empty. Every figure below
names the run that produced it.

## Targets and results

The following table gives each target of the specification with the
figure of release 1.2 beside that of release 1.1. Release 1.2's figures
come from signoff-8 and its build (route-10, eco-7 and its pin stage), release
1.1's from signoff-6 and route-9 with eco-6.

| Target | Specification | Release 1.1 (signoff-6, eco-6) | Release 1.2 (signoff-8, eco-7), the same build in signoff-9 | State |
|---|---|---|---|---|
| Bench on RTL | all runs pass | 10 of 10 | 11 of 11, with `test=status_reset` (120 core resets, 3,784 status reads in reset); 12 of 12 in signoff-9, with `test=beat_errors` | closed |
| Status copy through a core reset | Interface, section 3.2 | not tested; fails on 5 of 120 resets | every read in reset equals the value before it | closed |
| Gate-level bench, synthesized and final netlists | all runs pass | 20 of 20 | 22 of 22 (eleven runs, three random starts and all ones each); 24 of 24 in signoff-9 | closed |
| Reset entry of the ports | bounds of the specification, section 2.4 | exact | exact on every reset of the bench; `make reset_states` and `make reset_mutant` pass | closed |
| Coverage | 90% lines and branches | 99.4%, 98.2% | 99.4%, 98.2% | closed |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | closed |
| Throughput | absorb_lane_cycles at most 44,000 | 43,032 | 43,032 (14,344 cycles x 3 lanes) | closed |
| Four-state reset check | no unknown control output | passes | passes (`make xprop`) | closed |
| Scan shift through every chain | every chain shifts | 16 chains of at most 420 flops and 292 on clk_ring | the same (`make final_scan_check`) | closed |
| Crossings | every crossing listed with its scheme | pass | pass, the reset entry in both modes | closed |
| Cells after synthesis | about 50,000 (limit 100,000) | 62,292 | 62,550 | open: 25% above the estimate (`runs/area-power.rst`, section 6) |
| Cells placed | -- | 64,743 (984 spare cells included) | 64,866 (984 spare cells included) | -- |
| Standard-cell area | -- | 8,666 um2 | 8,684 um2 | -- |
| Outline | 3:2, 54% starting utilization | 190.62 x 127.71 um die (24,344 um2) | 190.67 x 127.98 um die (24,402 um2), core 1.50:1 at 54% | closed |
| Setup, both modes, SS, TT and FF, extracted | slack at least 0 | +26.67 ps | +21.61 ps (func, SS, lane accumulate) | closed |
| Hold, both modes, SS, TT and FF, extracted | slack at least 0 | +1.52 ps (func and shift, FF) | +7.42 ps (func and shift, FF) | closed |
| scan_en budget, shift mode | 5.0 ns at SS and FF | not timed (held at 1) | setup +3,122.8 ps (SS) and +3,496.4 ps (FF), hold +48.5 and +23.1 ps (`make port_timing`) | closed |
| Max slew, capacitance | 320 ps, 23.04 fF | 281.5 ps, 18.8 fF | 282.1 ps, 16.5 fF (FF) | closed |
| Skew per domain at SS | 80 ps | clk_ref 34.6, clk_half 23.0, clk_quarter 24.0, clk_ring 4.1 ps | clk_ref 43.0, clk_half 40.5, clk_quarter 22.4, clk_ring 3.8 ps | closed |
| Skew per domain at FF | 80 ps | 35.2, 25.4, 23.9, 3.2 ps | 35.0, 26.0, 23.0, 3.5 ps | closed |
| Insertion delay at SS | 350 ps clk_ref, 420 ps divided | 264.7, 296.6, 301.3 ps | 253.8, 282.2, 267.7 ps | closed |
| Insertion spread between core domains | within 60 ps at SS and FF | 36.6 ps (SS), 19.2 ps (FF) | largest insertions within 28.4 ps (SS) and 16.3 ps (FF), mean insertions within 39.0 and 20.0 ps | closed |
| Sign-off clock skew (register pins, any clock) | 80 ps | 66.8 ps | 69.1 ps | closed |
| Port budgets per group | each group within its budget | pass | pass in both modes at SS and FF, `scan_en` included (`make port_timing`) | closed |
| Hand-off views against flat timing | no view more than 1 ps more optimistic | 36 of 36, largest pessimism 10.6 ps | 36 of 36, largest pessimism 12.6 ps (tap inputs, SS) | closed |
| SLVT share | at most 32% | 5.9% | 5.8% | closed |
| Power at the workload | -- | 51.09 mW (32.52 mW in the macros) | 51.01 mW (32.52 mW in the macros) | -- |
| Static IR drop | 3% per rail | VDD 1.04%, VSS 0.77% | VDD 0.86% (6.0 mV), VSS 0.64% (4.5 mV) | closed |
| DRC, LVS, antennas | no marker | 0 judged (30,769 stock markers), LVS passes | 0 judged (30,609 stock markers), LVS passes, no antenna violation | closed |
| Detailed routing | no violation | 0 | 0 after route-10; the ECO rounds and its pin stage route clean | closed |
| CI time | about 20 minutes | 9.0 min from a fresh clone with an empty HOME at `b91cfa6` | 10.5 min from a fresh clone with an empty HOME at `6263879`; 9.5 min at `1651e43` (release 1.3's records) | closed |

Open items of the sign-off command stand in `tb/pending`, which is
empty. Every own check was seen to fail on a bad input
(`runs/own-checks-bad-inputs.rst`, `runs/xprop-bad-input.rst`,
`runs/scan-shift.rst`); the model tests of the two number formats failed on
a wrong exponent and a wrong sum width before they were committed.

## Clock skew: what each figure measures

The sign-off command's clock skew (`clock_skew_ns`, 69.1 ps in signoff-8)
is not the skew of one domain. It is the largest, over clocks, modes and
corners, of the spread of register clock-pin latencies of one clock, with
macro pins and clock gates left out, and in the shift mode clk_scan reaches
the sinks of all three core trees. The skew of each domain, against the
80 ps target, comes from the project's clock report (`make clock_report`,
macro clock pins included, tied spare clocks left out), given in the table
above. The result file's write clock counts in clk_half and its read clock
in clk_quarter. The specification allows the three core trees to lie 60 ps
apart, so clk_scan's skew is bounded by 80 + 60 ps and carries no target of
its own. Between the core domains the command gives no figure per pair of
clocks; the mean insertions lie within 39.0 ps at SS and 20.0 ps at FF
(eco-7 with its pin stage).

## Known weaknesses

- The cell count (62,550 synthesized) stays 25% above the plan's estimate
  of about 50,000 (limit 100,000). What remains is the function's own
  logic; the cuts that were weighed and not made are listed with their
  savings in `runs/area-power.rst`.
- Power fell only from 53.31 mW (release 1.0) to about 51 mW. 32.52 mW of
  it is the macros' Liberty power, and the three-product multiply draws slightly more than
  the four products did (1.16 against 1.09 mW at ideal clocks on the placed
  databases). The per-unit power of release 1.0 could only be taken on a
  placed database with ideal clocks (19.93 mW against the 53.31 mW routed
  figure), so the tree's share of the saving is not known by unit.
- Setup margin is +21.61 ps at SS (signoff-8), again on the lanes' 32-bit
  accumulate adders (lane 2, product to the top bits of the sum register).
  A prefix or carry-select adder would raise it within the one-cycle loop.
  Clocking the sum registers later (useful skew) was not tried in the new
  tree, so the margin it could add is not known.
- The ECO's hold rounds left one SRAM data pin at -0.43 ps in the extracted
  database although the resizer's own view read +10.0 ps. A scripted stage
  after the rounds (`flow/scripts/eco_hold_pins.tcl`) now puts a delay cell
  at each load pin still under 5 ps; it added one cell here, and hold is
  +7.42 ps at FF in both modes (signoff-8).
- `scan_en` reaches the ring flip-flops' SE pins on clk_ring, asynchronous to
  clk_scan. There it is bounded at one clk_scan period, and the tester must
  hold clk_ring while `scan_en` changes (Interface, section 2); no
  simulation checks that order.
- The timing bounds that the documents give for the status copy's age,
  a configuration write's latency, the first strobe after a reset, strobe
  arming after a block and the beat error after a strobe were derived from
  the RTL. No bench run drives the ports at those edges.
- The bench run `test=status_reset` takes about 9 s of the bench's 17 s, and
  every gate-level, mutant and reset-mutant run repeats it.
- The spare cells are not routed to anything, so no metal-only change
  through them has been tried. Their tie nets carry at most 24 inputs.
  Ten of the 24 groups sit in pairs, where a grid point moved
  off a macro (`build/flow/reports/spare_cells.rpt`).
- The tap and slot-strobe reset bounds cannot be seen at the ports, because
  everything that they accept is cleared. `make reset_states` checks them
  on the flip-flops' reset edges; no bench run offers a strobe or a beat
  across a bound (`runs/reset-entry.rst`).
- The Liberty views are exact for the drivers and loads of the integration
  notes (a BUFx4_ASAP7_75t_R on every input, 10 fF on every output); other
  drivers and loads were not measured. The tap inputs' views are 12.6 ps
  pessimistic at SS.
- The finishing stage still writes its own Liberty views
  (`build/flow/views/`), which the hand-off does not use.
- The ECO's restart on DRT-1231 stays in its make recipe as a logged guard
  (`runs/eco.rst`).
- Global routing's database is not byte-reproducible (`runs/route.rst`,
  route-8), so a changed `groute.odb` reruns detailed routing.
- The sign-off DRC runs the deck on a sample of the die's windows of 10 um
  (its own sampling).
- The register-file and SRAM views are the kit's fake macros, with the
  project's own simulation models and typical-only timing views, so every
  figure that depends on them is an estimate.
- The unit power script (`scripts/unit_power.sh`) leaves the macros' output
  buses unannotated (512 pins), so their switching reads 0, and it needs
  Verilator's `-fno-gate` to trace the netlist.

## Releases

### Release 1.3

Release 1.3 is commit `009bc91`, at which the release run (`signoff run
signoff/rcal.toml --release -j 12`) on the build of signoff-9 ended in
SIGNOFF PASS, with 30 checks passed (`runs/signoff.rst`). Its RTL,
constraints, flow scripts, layout and hand-off views are those of release
1.2.

Release 1.3 changes, against release 1.2:

| Part | Change |
|---|---|
| Documents | four wrong statements corrected, the outline of the delivered LEF and the current netlist figures given, and eleven behaviours stated (`05495c3`); the specification states that every stray beat during the wait for group 0 is a beat error |
| Reference model | counts every stray beat while assembly waits for group 0 |
| Testbench | run `test=beat_errors` and its generated case files (twelve runs) |

Open, with its figure and reason:

| Item | Figure | Reason |
|---|---|---|
| Cell count | 62,550 | 25% above the plan's estimate of about 50,000 (limit 100,000); further cuts would change the weight timing or add a tenth macro |
| SRAM and register-file views | typical only | the kit's fake macros; every figure that depends on them is an estimate |

### Release 1.2

Release 1.2 is commit `0e60086`, at which the release run (`signoff run
signoff/rcal.toml --release -j 12`) on the build of signoff-8 ended in
SIGNOFF PASS, with 30 checks passed (`runs/signoff.rst`).

Release 1.2 changes, against release 1.1:

| Part | Change |
|---|---|
| RTL | `core_config` holds the status snapshot's load off while the clk_ref reset is asserted |
| Testbench | run `test=status_reset` and its generated case files |
| Constraints | `scan_en` free in the shift mode, with a 10 ns bound to the ring flip-flops; the reset crossing entry covers both modes |
| Flow | the ECO's pin stage (`flow/scripts/eco_hold_pins.tcl`); the Liberty copies with unconditional clock-gate arcs (`icg_libs.tcl`) and the hand-off writer that held SE at 0 (`handoff_sdc_write.tcl`) are gone, and stand at `4d3c8e5` with release 1.1's flow |
| Own checks | `make port_timing` times the shift mode too, `scan_en` as a group of its own |
| Hand-off views | rebuilt from the new layout; the shift SDC no longer holds the clock gates' SE |

Open, with its figure and reason:

| Item | Figure | Reason |
|---|---|---|
| Cell count | 62,550 | 25% above the plan's estimate of about 50,000 (limit 100,000); further cuts would change the weight timing or add a tenth macro |
| SRAM and register-file views | typical only | the kit's fake macros; every figure that depends on them is an estimate |
| Beat errors while waiting for group 0 | model 1, RTL 2 for two stray beats in a row | the reference model and the RTL differ, and no bench run covers the case |

The documents of release 1.2 carry four wrong statements that commit
`05495c3` corrects: the macro power of the drop analysis (25.0 mW, not
22.5), the count of M9 supply straps in the LEF (17 VDD and 18 VSS, not 19
each), which registers have no reset, and where the absorb time starts. The
same commit gives the outline of the delivered LEF and the current netlist
figures, and states eleven behaviours that the documents left open (status
refresh and age, configuration latency, block period at `LANES` = 3, STATUS
bits, the divider's restart edge, strobe and beat-error bounds at a block's
edges, and others). The design, the views and every figure are unchanged.
Release 1.3 carries the corrected documents.

### Release 1.1

Release 1.1 is commit `4d3c8e5`, at which the release run (`signoff run
signoff/rcal.toml --release -j 12`) on the build of signoff-6 ended in
SIGNOFF PASS, with 30 checks passed. Release 1.1 contains:

| Part | Where |
|---|---|
| RTL, testbench, reference model, constraints by mode | `rtl/`, `tb/`, `model/`, `constraints/` |
| Synthesis, scan, floorplan with spare cells, power grid, placement, clock tree, routing, ECO and finishing scripts | `flow/` |
| Hand-off views (LEF, setup and hold Liberty views at SS and FF, SDC for func and shift), each with a header naming its generator | `handoff/`; `make handoff` rebuilds them with the GDS, both netlists, the SPEF and a manifest in `build/flow/handoff/` |
| Own checks: reset entry, the slow-synchronizer mutant, scan shift, four-state reset; area and power by unit | `tests/`, `scripts/` |
| Specification, interface, integration notes, design review | `doc/` |
| Run table and records, the layout pictures, signoff-6's figures | `runs/` |
| Sign-off configuration, locked limits, pending list (empty) | `signoff/` |

Its cell count (62,292) and typical-only macro views stood open. Its
status copy could mix cleared and uncleared counters during a core reset,
and its shift constraints left the `scan_en` budget untimed; release 1.2
mends both. To rebuild release 1.1, check out `4d3c8e5` into a folder of
its own, link its `build/` to an empty folder and run the two commands
below there.

### Release 1.0

Release 1.0 is commit `d72b1d4`, at which the release run on the build of
signoff-5 ended in SIGNOFF PASS, with 30 checks passed
(`runs/signoff.rst`). Release candidate 1.0-rc1, commit `e0b648b`, failed
its release run and is kept as it was. To rebuild release 1.0, check out
`d72b1d4` into a folder of its own, link its `build/` to an empty folder
and run the two commands below there.

### Rebuilding a release

From a clean checkout of the release's commit, link `build/` to an empty
folder and run

    make FLOW_THREADS=4 THREADS=8 JOBS=12 signoff
    signoff run signoff/rcal.toml --release -j 12

The thread counts are part of each stage's content stamp, and the stages
repeat exactly at those counts. The first command builds every stage,
runs every own check and the hand-off, and ends with the sign-off run; the
second repeats the run with the release bars. The build times measured so
far are given in the following table. A rebuild may take twice as long,
since the detailed router and the ECO rounds depend on the machine's load.

| Run | Release | Machine | Synthesis to detailed route | ECO and finishing | Own checks, hand-off and sign-off run | Whole `make signoff` |
|---|---|---|---|---|---|---|
| route-7, eco-5, signoff-5 | 1.0 | 15 cores | 1 h 36 min | 1 h 13 min | 28 min | about 3 h 20 min |
| rebuild of release 1.0 from a clean checkout | 1.0 | 15 cores | 2 h 40 min | 2 h 52 min (about 50 min a round) | 59 min | 6 h 31 min |
| place-6 to eco-6, signoff-6 | 1.1 | 15 cores, shared with other runs | about 1 h (stage time, in three make calls) | 1 h 2 min | 28 min (hand-off 7 min, own checks and sign-off 21 min) | about 2 h 30 min |
| place-8 to eco-7, signoff-7 | 1.2 | 15 cores, shared with other runs | 1 h 22 min | 1 h 11 min | 41 min | 3 h 14 min |
| eco-7's pin stage, finishing and signoff-8's own checks | 1.2 | 15 cores, shared with other runs | -- | 26 min | 41 min (own checks 25 min, hand-off 6 min, sign-off run 15 min) | -- |

## Tools

The project needs the installed tools of this machine: `signoff` (the
sign-off command; only its SIGNOFF PASS is sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, OpenSTA (`sta`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, package `rcal_pkg` |
| `sim/` | simulation models of the two macro types |
| `model/` | bit-exact reference model and its tests |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated stimulus and expected results (`tests/cases`, from `tests/gen_cases.py`), the four-state reset check, the scan shift check, the reset-entry checks (`tests/reset_states`) and the reset mutant (`tests/mutants`) |
| `constraints/` | SDC by mode (`rcal_func.sdc`, `rcal_shift.sdc`) and their shared parts |
| `flow/` | synthesis settings, the project's OpenROAD stages and the hand-off rules |
| `scripts/` | the project's own measurements: skew and insertion, SLVT share, port timing, hand-off check, integration tables, area and power by unit |
| `handoff/` | the committed text views for the chip top: LEF, setup and hold Liberty at SS and FF, SDC per mode |
| `signoff/` | sign-off configuration and the locked limits (the pending list is `tb/pending`) |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records, layout pictures and the sign-off figures |

## Building and testing

The test command, which CI runs, is

    make test

It runs the model tests, the bench with coverage and mutants through the
sign-off command, the four-state reset check, the reset-entry checks (`make
reset_states`, `make reset_mutant`), and the flow through placement with the
floorplan and scan check, the scan shift simulation and `signoff run --early`
on the placed database. The function checks and the flow run side by side
(three make jobs). A run from a fresh clone with an empty HOME took 9.5
minutes at `1651e43` (10.5 minutes at `6263879` for release 1.2, 9.0 minutes
at `b91cfa6` for release 1.1, 14.1 minutes at `259d333` for release 1.0).
`build/` holds every output and can be a link to a cache folder.

Other targets: `make bench`, `make synth`, `make place`, `make cts`,
`make groute`, `make route`, `make eco`, `make finish`, `make views`
(the finishing stage's own Liberty per corner, not handed off), `make handoff` (every hand-off view with its
manifest, followed by the hand-off check), `make handoff_check`,
`make integration_figures` and `make integration_tables RUN=NAME` (the
figure tables of the integration notes), `make unit_picture`,
`make grid_drc` (the power grid alone through the sign-off DRC, right
after the grid stage), `make backend_checks`, and `make signoff`, which
rebuilds everything to GDS, runs every own check (skew and insertion, SLVT
share, port timing, floorplan, scan shift, four-state reset, reset
entry), builds the
hand-off views with their check, and then runs the whole sign-off, and
fails if any of them failed. Each stage reruns only when the content of
its inputs changes. The build times of each run are given under
Rebuilding a release.

The area and power of the units come from `scripts/area_breakdown.py`
(cells and area of a netlist by unit and by register) and
`scripts/unit_power.sh DATABASE FOLDER` (instance power of a database at
the workload's activity, from a gate-level simulation of the bench with a
SAIF trace, about 25 minutes); `runs/area-power.rst` gives the commands.

## RTL freeze

The RTL of release 1.2 differs from that of release 1.1 only by the status
snapshot's load condition (commit `d0c23c2`), which a failing bench run
asked for. The RTL of release 1.1 is frozen at commit `0904113` (`LANES` = 3). The
frozen netlist gives these figures at 54% starting utilization, with the
spare cells:

| Item | Release 1.0 (`be363ae`) | Release 1.1 (`0904113`) |
|---|---|---|
| Cells after synthesis | 82,401 | 62,292 |
| Standard-cell area after the scan swap | 11,042 um2 | 8,330 um2 (121 um2 of spare cells) |
| Macro area | 4,213 um2 (5 SRAMs, 3 register files) | 4,448 um2 (5 SRAMs, 4 register files) |
| Core | 205.96 x 137.16 um (28,249 um2) | 188.46 x 125.55 um (23,661 um2) |
| Die | 208.12 x 139.32 um (28,995 um2) | 190.62 x 127.71 um (24,344 um2) |

A later RTL change needs a reason from a report, a review or a failing test,
and is named in the run log. The three changes of release 1.1 came from
the area breakdown of release 1.0 (`runs/area-power.rst`), one commit
each, with the bench on RTL passing after each.
