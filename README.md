# Maizuru-RCAL

Maizuru-RCAL is the receive reciprocity tracker of a 64T64R radio front-end
chip. It learns the gain, phase and fractional delay of each of 16 receive
chains against the group's reference chain from live uplink samples and writes
them to the beamformer's weight port. It is one flat block (`rcal`) in ASAP7
with eight SRAM macros (five 256x64 capture SRAMs and, at the chosen
`LANES` = 3, three 64x64 register files; the plan's nine assumed four
lanes), a 983.04 MHz core clock with half- and quarter-rate clocks divided
on the block, an asynchronous 100 MHz register ring, and a scan shift mode.

![Routed layout](runs/final.png)

The picture is the routed and filled database of run route-7 after its ECO
(eco-5), built at commits `5db5ba9` (to detailed routing) and `528faca`
(ECO and finishing). `runs/units.png` shows the same placement
with the cells coloured by unit.

## Status

The design is **signed off**: the whole sign-off run signoff-5 (`make
signoff` at commit `ef2c057`) ended in SIGNOFF PASS, with 29 checks
passed, and every own check passed. The release run at `d72b1d4`, release
1.0, passed as well (30 checks). `signoff/pending` is empty. The
gate-level miss of signoff-4 (`wt_valid` high 12 clk_ref edges into a
reset from one random start) was an error of the bench: the specification
now bounds each port's reset entry (section 2.4), the bench checks the
bounds exactly, and a directed run resets the block at 24 points of its
sequence (`runs/reset-entry.rst`). That work changed two assertions of the
RTL, and synthesis gave the same netlist, so the layout is still that of
route-7 and eco-5 (route-8 reran detailed routing after a stopped run and
gave the same routed database). The hand-off now has setup and hold
Liberty views that are never more optimistic than the flat block, and a
shift SDC that loads with the kit's Liberty as installed. Release
candidate 1.0-rc1 (`e0b648b`) keeps its failing release run. The records
are `runs/route.rst` (route-7, route-8), `runs/eco.rst` (eco-5),
`runs/reset-entry.rst` and `runs/signoff.rst` (signoff-4, the release run
of 1.0-rc1, signoff-5), and `runs/signoff.csv` holds signoff-5's figures.
Every figure below names the run that produced it, and the run table in
`runs/README.rst` gives each run's commit. The RTL's logic has not changed
since `be363ae`.

## Targets and results

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Bench on RTL | all runs pass | 10 of 10 runs pass | signoff-5 | closed |
| Gate-level bench, synthesized and final netlists | all runs pass | 20 of 20 (ten runs, three random starts and all ones each); signoff-4 had failed random start 3 on the bench's wrong bound | signoff-5 | closed |
| Reset entry of the ports | the bounds of the specification, section 2.4 | exact on every reset of the four reset runs: `wt_valid` at q + 8 and `ring_out_valid` at clk_ring edge 3 in the bench, slot strobe at edge 3 and tap port at h + 4 on the flip-flops; 39 power-up states and 2,000 random starts pass (`make reset_states`); a third clk_quarter synchronizer stage is caught (`make reset_mutant`) | signoff-5 | closed |
| Coverage | 90% lines and branches | 99.4% lines, 98.2% branches | signoff-5 | closed |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | signoff-5 | closed |
| Throughput | absorb_lane_cycles at most 44,000 | 43,032 (14,344 cycles x 3 lanes) | signoff-5 | closed |
| Four-state reset check | no unknown control output | passes | eco-5 (`make xprop`) | closed |
| Scan shift through every chain | every chain shifts | 16 x 657 and 292 flops pass on the final database | eco-5 (`make final_scan_check`) | closed |
| Crossings | every crossing listed with its scheme | all items pass on the final netlist | signoff-5 | closed |
| Cells | about 50,000 (limit 100,000) | 82,401 after synthesis, 85,022 placed | signoff-5 | open: above the estimate |
| Setup, both modes, SS, TT and FF, extracted | slack at least 0 | +23.19 ps (func, SS) | signoff-5 | closed |
| Hold, both modes, SS, TT and FF, extracted | slack at least 0 | +8.93 ps (func, FF), +8.09 ps (shift, FF) | signoff-5 | closed |
| Max slew, capacitance | 320 ps, 23.04 fF | 272.7 ps at FF, 16.3 fF | signoff-5 | closed |
| Skew per domain | 80 ps | clk_ref 37.4, clk_half 44.5, clk_quarter 49.0, clk_ring 6.6 ps at SS (own clock report, macro pins included); clk_scan, which spans the three core trees, 82.4 ps with macro pins and 78.1 ps on register pins (the command's clock skew) | eco-5, signoff-5 | closed |
| Insertion delay | 350 ps on clk_ref, 420 ps on the divided clocks | largest insertion 261.4, 306.5 and 290.0 ps at SS | eco-5 | closed |
| Insertion spread between core domains | within 60 ps at SS and FF | largest insertions within 45.0 ps (SS) and 32.1 ps (FF); mean insertions within 36.1 and 21.8 ps | eco-5 | closed |
| Port budgets per group | each group within its budget at SS and FF | every group passes in both modes (`make port_timing`); lowest hold slack 10.8 ps (ring_in, FF) | eco-5 | closed |
| Hand-off views against flat timing | no view more than 1 ps more optimistic than the flat block | 36 of 36 slacks pass; setup on the setup views, hold on the hold views; largest pessimism 10.8 ps (tap inputs, SS) | eco-5 (`make handoff`) | closed |
| Hand-off SDC | every endpoint clocked with the kit's Liberty as installed | `check_setup` clean in both modes; shift figures equal to the flat ones at SS, within 1.2 ps at FF on port paths | eco-5 (`make handoff`) | closed |
| SLVT share | at most 32% | 5.5% of 85,022 cells | eco-5 | closed |
| Outline | 3:2, 54% starting utilization, die at most 29,000 um2 | 208.12 x 139.32 um die (28,995 um2), core 1.50:1 at 54.0% | signoff-5 | closed |
| Static IR drop | 3% per rail | VSS 1.28% (8.9 mV), VDD 0.69% (4.8 mV) at 53.3 mW | signoff-5 | closed |
| DRC, LVS, antennas | no marker | DRC: 0 judged markers on 59 of 294 windows; LVS passes; the router found no antenna violation (the kit has no antenna rules for sign-off) | signoff-5 | closed |
| Detailed routing | no violation | 0 after eight passes; ECO routes clean at the first attempt in all three rounds | route-7, eco-5 | closed |
| CI time | about 20 minutes | 14.1 minutes from a fresh clone with an empty HOME, with the reset-entry checks | CI rehearsal at `259d333` | closed |

Open items of the sign-off command stand in `signoff/pending`, which is
empty.

Every own check was seen to fail on a bad input (`runs/own-checks-bad-inputs.rst`,
`runs/xprop-bad-input.rst`, `runs/scan-shift.rst`).

## Clock skew: what each figure measures

The sign-off command's clock skew (`clock_skew_ns`, 78.1 ps in signoff-5, as in signoff-4)
is not the skew of one domain. It is the largest, over clocks, modes and
corners, of the spread of register clock-pin latencies of one clock, with
macro pins and clock gates left out. In signoff-5 it is clk_scan in the
shift mode at SS, which reaches the sinks of all three core trees, so it
measures the spread across the trees. The skew of each domain, against the
80 ps target, comes from the project's clock report (`make clock_report`,
macro clock pins included): at SS clk_ref 37.4 ps, clk_half 44.5 ps,
clk_quarter 49.0 ps and clk_ring 6.6 ps, and at FF 35.0, 36.9, 35.7 and 4.8
ps (eco-5). The specification allows the three core trees to lie 60 ps
apart, so clk_scan's skew is bounded by 80 + 60 ps and carries no target of
its own; it reads 82.4 ps with macro pins. Between the core domains the
command gives no figure per pair of clocks. On its register pins at SS the
largest latency gaps were clk_half over clk_ref 78.0 ps, clk_half over
clk_quarter 65.7 ps and clk_quarter over clk_ref 61.3 ps (signoff-3, same
trees). These bound the skew of a path between two domains, and were not
measured on the paths themselves (`runs/signoff.rst`, signoff-4).

## Known weaknesses

- Setup margin is +23.19 ps at SS (signoff-5). The limiting paths are the
  lanes' 32-bit accumulate adders, one core cycle from the registered
  product through 18 majority carry stages (about 561 ps of the 935 ps data
  path) and the sign-extended top bits to the sum register. Every logic
  cell on the worst path is already SLVT; the lanes use 1,244 of the
  block's 4,653 SLVT cells (lane 0 326, lane 1 613, lane 2 305). A prefix
  or carry-select adder, or forming the 11 top bits as sum, sum + 1 and
  sum - 1 selected by the carry, would raise the margin within the one-cycle
  loop; a pipeline cut is not allowed, since the same-entry forward must
  close in one cycle. Clocking the sum registers later (useful skew) would
  recover the 33 ps by which their capture clock is early.
- The tap and slot-strobe reset bounds cannot be seen at the ports, because
  everything that they accept is cleared. `make reset_states` checks them
  on the flip-flops' reset edges; no bench run offers a strobe or a beat
  across a bound (`runs/reset-entry.rst`).
- The shift hand-off SDC holds SE at 0 on the 13 clock gates, where the
  hardware has SE at 1, because OpenSTA passes no rising edge through the
  kit's clock gate while SE is 1. OpenSTA prints warning 1521 once for each
  of those pins. Generated clocks on the gate outputs were tried and get no
  insertion delay in OpenSTA (`doc/integration.rst`, section 6).
- The Liberty views are exact for the drivers and loads of the integration
  notes (a BUFx4_ASAP7_75t_R on every input, 10 fF on every output); other
  drivers and loads were not measured. The tap inputs' views are 10.8 ps
  (SS) and 6.3 ps (FF) pessimistic, since the flat block's clock
  reconvergence credit cannot be carried into a view.
- The finishing stage still writes its own Liberty views
  (`build/flow/views/`), which the hand-off no longer uses; the hand-off
  views come from `flow/scripts/handoff_view.tcl`, which repeats that
  step's view constraints. The step was left, since a change of
  `finish.tcl` would rerun the finishing stage.
- The ECO's restart on DRT-1231 stays in its make recipe as a logged guard.
  Its cause was found in the router (`runs/eco.rst`, eco-5): a net that
  keeps its wires takes a pin into a routing worker wherever a wire end on
  the worker's boundary lies on the pin, while the pin's access is built
  only from access points inside that worker. The ECO now reroutes every
  kept wire that meets a pin on a gcell line away from the pin's access
  point (31, 15 and 14 nets in eco-5's three rounds), and no restart fired.
- Global routing's database is not byte-reproducible: route-6, route-7 and
  route-8 wrote `groute.odb` with different bytes from identical inputs,
  while their routed databases are identical. A changed `groute.odb`
  therefore reruns detailed routing (`runs/route.rst`, route-8).
- The sign-off DRC runs the deck on 59 of the die's 294 windows of 10 um
  (its own sampling). The final GDS of eco-5 passed on three draws
  (signoff-4 and seeds 2 and 3), as did eco-4's.
- The register-file and SRAM views are the kit's fake macros, with the
  project's own simulation models and typical-only timing views, so every
  figure that depends on them is an estimate.
- The cell count (82,401 synthesized) stays above the plan's estimate of
  about 50,000; the limit is 100,000.
- The clock-tree script's comment places the divider gates beside the
  clk_ref entry; they are placed at the centre of the core
  (specification, section 8). The comment was left, since a change of the
  script would rerun every stage from the clock tree.
- clk_scan's skew is 82.4 ps with macro pins (78.1 ps on register pins). It
  spans the three core trees, which may lie 60 ps apart, and carries no
  target of its own.

## Release 1.0

Release 1.0 is commit `d72b1d4`, at which the release run (`signoff run
signoff/rcal.toml --release`) on the build of signoff-5 ended in SIGNOFF
PASS, with 30 checks passed (`runs/signoff.rst`). The commits after it
change only documents and run records. Release candidate 1.0-rc1, commit
`e0b648b`, failed its release run on the gate-level miss of signoff-4 and
is kept as it was.

The release contains:

| Part | Where |
|---|---|
| RTL, testbench, reference model, constraints by mode | `rtl/`, `tb/`, `model/`, `constraints/` |
| Synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO and finishing scripts | `flow/` |
| Hand-off views (LEF, setup and hold Liberty views at SS and FF, SDC for func and shift), each with a header naming its generator | `handoff/`; `make handoff` rebuilds them with the GDS, both netlists, the SPEF and a manifest in `build/flow/handoff/` |
| Own checks: reset entry from power-up states and random starts, the slow-synchronizer mutant, scan shift, four-state reset | `tests/` |
| Specification, interface, integration notes, design review | `doc/` |
| Run table and records, the layout pictures, signoff-5's figures | `runs/` |
| Sign-off configuration, locked limits, pending list (empty) | `signoff/` |

Closed: every target of the table above but the cell count, the hand-off
views and their check, and every own check, all on the build of route-7
and eco-5.

Open, with its figure and reason:

| Item | Figure | Reason |
|---|---|---|
| clk_scan skew with macro pins | 82.4 ps at SS (78.1 ps on register pins) | spans the three core trees, which may lie 60 ps apart; no target of its own |
| SRAM and register-file views | typical only | the kit's fake macros; every figure that depends on them is an estimate |
| Cell count | 82,401 | above the plan's estimate of about 50,000 (limit 100,000) |

The other weaknesses are listed above. To rebuild the release from a clean
checkout, link `build/` to an empty folder and run

    make FLOW_THREADS=4 THREADS=8 JOBS=12 signoff
    signoff run signoff/rcal.toml --release -j 12

The thread counts are part of each stage's content stamp, and the stages
repeat exactly at those counts. The first command takes about three hours
on this machine and ends with the sign-off run; the second repeats the run
with the release bars.

## Tools

The project needs the installed tools of this machine: `signoff` (the
sign-off command; only its SIGNOFF PASS is sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, OpenSTA (`sta`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, package `rcal_pkg` |
| `sim/` | simulation models of the two SRAM macros |
| `model/` | bit-exact reference model and its tests |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated stimulus and expected results (`tests/cases`, from `tests/gen_cases.py`), the four-state reset check, the scan shift check, the reset-entry checks (`tests/reset_states`) and the reset mutant (`tests/mutants`) |
| `constraints/` | SDC by mode (`rcal_func.sdc`, `rcal_shift.sdc`) and their shared parts |
| `flow/` | synthesis settings, the project's OpenROAD stages and the hand-off rules |
| `scripts/` | the project's own measurements: skew and insertion, SLVT share, port timing, hand-off check, integration tables |
| `handoff/` | the committed text views for the chip top: LEF, setup and hold Liberty at SS and FF, SDC per mode |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records, layout pictures and the sign-off figures |

## Building and testing

The test command, which CI runs, is

    make test

It runs the model tests, the bench with coverage and mutants through the
sign-off command, the four-state reset check, the reset-entry checks
(`make reset_states`, `make reset_mutant`), and the flow through
placement with the floorplan and scan check, the scan shift simulation and
`signoff run --early` on the placed database. The function checks and the
flow run side by side (three make jobs). A run from a fresh clone with an
empty HOME took 14.1 minutes at `259d333`. `build/` holds every output and can be a link to a
cache folder.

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
its inputs changes. In route-7 and eco-5, at four threads to placement and
eight after, synthesis to detailed route took 1 h 36 min, the ECO with the
finishing stage and the hand-off views 1 h 13 min, and the own checks with
the sign-off run 23 minutes; in signoff-5 the own checks, the hand-off
and the sign-off run took 28 minutes.

## RTL freeze

The RTL is frozen at commit `be363ae` (`LANES` = 3). The frozen netlist gives
these figures at 54% starting utilization:

| Item | Value |
|---|---|
| Standard-cell area after the scan swap | 11,042 um2 |
| Macro area | 4,213 um2 (5 SRAMs, 3 register files) |
| Core | 205.96 x 137.16 um (28,249 um2) |
| Die | 208.12 x 139.32 um (28,995 um2) |

A later RTL change needs a reason from a report, a review or a failing test,
and is named in the run log. The only change since the freeze is the move of
two cross-unit assertions into `rtl/rcal.sv`, disabled in reset entry,
after the directed reset run showed them firing on correct weights
(`runs/reset-entry.rst`); the synthesized netlist is byte-identical.
