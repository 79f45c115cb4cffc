=====================
Whole Sign-off Runs
=====================

signoff-1
=========

signoff-1 is ``signoff run signoff/rcal.toml -j 8 --record`` on the routed,
ECO-repaired and filled database of route-4 (ECO at commit f7049be). It
took 33 minutes and ended in SIGNOFF FAIL. Apart from the items below, each
failing check failed only because its pending row from before routing was
still listed, and those rows are now removed.

.. code-block:: text

   OPEN  slack        33 of 36 items passed
         fail hold/shift/SS: -0.057529 ns (at least 0), u_buffer.write_data[2]$_DFFE_PP_/QN to u_capture.snapshot_data[0]$_DFFE_PP_/SI; 318 of 22250 endpoints miss
         fail hold/shift/FF: -0.051978 ns (at least 0), ...; 449 of 22250 endpoints miss
   OPEN  drc          3 of 5 items passed
         fail rule/M6.W.2: 49 of 'Max. vertical width of M6 : 640nm' at (119.48, 114.12) in rcal, ...
         fail rule/V6.S.1-2-3: 7927 of 'Min. spacing between V6 : 45nm' at (52.31, 54.81) in rcal, ...

The main figures are given in the following table.

======================  ===============
Figure                  signoff-1
======================  ===============
Setup slack             +16.75 ps
Hold slack              -57.53 ps (shift)
Clock skew              75.9 ps
Clock latency           276.5 ps
Port skew               37.3 ps
Clock-pin slew          23.0 ps
Power                   53.27 mW
Static IR drop          1.27% (8.9 mV)
Cell area               11,493 um2
Wire length             380,674 um
======================  ===============

The shift-mode hold misses are scan paths. The ECO repairs hold with the
functional constraints only, so the scan paths are left as the clock-tree
stage repaired them. The DRC markers are in the power grid. The V6 cuts of
the rail stacks and of the macro grid stand 34 nm apart, where the deck
wants 45 nm, and the M6 shapes of the macro grid's stacks at x = 119.48 um
are wider than 640 nm. Neither was fixed in this run. The own checks of
``make signoff`` (skew per domain, SLVT share, port timing, floorplan,
scan shift on the final netlist and the four-state reset check) were not
run on this database.


signoff-2
=========

signoff-2 is ``signoff run signoff/rcal.toml -j 12 --record`` on the
routed, ECO-repaired (eco-3) and filled database of route-6, all at commit
11b531a. The pending list was empty. It took 10 minutes and ended in SIGNOFF FAIL on
one check; every other check passed, drc and slack among them.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 122 s
         fail slew/func/FF: 6 pins over; worst _118033_/A2 0.3213 ns (at most 0.32), _118032_/B 0.3213 ns (at most 0.32)
         fail slew/shift/FF: 6 pins over; worst _118033_/A2 0.3213 ns (at most 0.32), _118032_/B 0.3213 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 123 s
   PASS  drc          3 of 3 items passed, 556 s
         note: the deck ran on 59 of the die's 294 windows; --seed draws others
         note: 38298 markers lie in 16 rules that stock blocks break too, and are not judged

==========================  ===============  ===============
Figure                      signoff-1        signoff-2
==========================  ===============  ===============
Setup slack (func, SS)      +16.75 ps        +23.19 ps
Hold slack, func            met              +8.93 ps (FF)
Hold slack, shift           -57.53 ps (SS)   +8.93 ps (FF)
Clock skew                  75.9 ps          78.0 ps
Clock latency               276.5 ps         277.1 ps
Port skew                   37.3 ps          36.5 ps
Clock-pin slew              23.0 ps          22.6 ps
Power                       53.27 mW         53.31 mW
Static IR drop              1.27% (8.9 mV)   1.28% (8.9 mV)
Cell area                   11,493 um2       11,566 um2
Wire length                 380,674 um       383,504 um
DRC markers judged          7,976            0
==========================  ===============  ===============

The six pins over the slew limit are loads of one net, ``net10341``, a
select line of the capture buffer's read-data multiplexers with 74 loads
on one BUFx10 repair buffer (``place10341``). The flow's own timer, with
the final SPEF at FF, gives the same 321.29 ps at ``_118033_/A2``; the
driver's output slew is 16 ps, and the rest is the resistance of the
extracted wire (6.9 kOhm summed over the net's tree). At SS the same pin
reads 305.8 ps. repair_design, run on that database with the SPEF, found
the net but inserted nothing, since it judges wires by its own estimate.
Swapping the driver for its SLVT twin would leave 319.0 ps, 1 ps under the
limit. The ECO's hold rounds now split such nets instead (``runs/eco.rst``,
eco-3).

signoff-3
=========

signoff-3 is ``signoff run signoff/rcal.toml -j 12 --record`` on route-6
after the ECO with the slew split (eco-4, commit 096b53a), with an empty
pending list. It took 11 minutes and ended in **SIGNOFF PASS**: 28 checks
passed, and frozen, antenna, rebuilt, levels, faults and record had
nothing to judge.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 146 s
   PASS  slack        36 of 36 items passed, 149 s
   PASS  clocks       22 of 22 items passed, 328 s
   PASS  drc          3 of 3 items passed, 615 s
   PASS  mutants      2 of 2 items passed, 665 s
   SIGNOFF PASS rcal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ===============  ===============
Figure                      signoff-2        signoff-3
==========================  ===============  ===============
Setup slack (func, SS)      +23.19 ps        +23.18 ps
Hold slack (both modes)     +8.93 ps (FF)    +9.01 ps (FF)
Worst max slew (FF)         321.3 ps         272.7 ps
Clock skew                  78.0 ps          78.0 ps
Clock latency               277.1 ps         277.1 ps
Port skew                   36.5 ps          36.4 ps
Clock-pin slew              22.6 ps          22.6 ps
Power                       53.31 mW         53.31 mW
Static IR drop              1.28% (8.9 mV)   1.28% (8.9 mV)
Cell area                   11,566 um2       11,566 um2
Wire length                 383,504 um       383,524 um
DRC markers judged          0                0
==========================  ===============  ===============

Notes the command printed and that stand as written: paths through the
SRAM and register-file macros are estimates, since their views are typical
only; one set of RC rules serves SS and FF; the DRC deck ran on 59 of the
die's 294 windows; the macros are black boxes taken as their LEF pins;
the exception at ``constraints/rcal_func.sdc`` line 108 needs the
project's own proof or assertion. That exception is the false path to the
scan flops' SI pins in mode func; its proof, from the scan cell's function
with ``scan_en`` held at 0, is in the specification, section 9 (Timing
budgets).

Worst path of each mode, corner and check in signoff-3, read from the
command's timing reports (``build/signoff/rcal/timing/MODE/CORNER``):

.. code-block:: text

   func  SS setup   +23.2 ps  u_array.g_lane[1].u_lane.product_real[0] -> u_array.g_lane[1].u_lane.sum_real[29]   (lane adder)
   func  SS hold    +31.1 ps  ring_in_data[25] -> u_ring.out_data[25]                                              (ring port)
   func  FF setup  +259.1 ps  rst_n -> u_rst_ref.meta_n                                                            (reset input)
   func  FF hold     +9.1 ps  u_array.buffer_read -> u_buffer.g_slice[2].u_sram.u_macro                            (SRAM input)
   shift SS setup   +49.8 ps  rst_n -> u_rst_ref.meta_n                                                            (reset input)
   shift SS hold    +29.3 ps  u_engine.entry_imag[12] -> u_engine.vector[0][268]                                   (scan step)
   shift FF setup  +241.8 ps  rst_n -> u_rst_ref.meta_n                                                            (reset input)
   shift FF hold     +9.0 ps  u_engine.entry_imag[12] -> u_engine.vector[0][268]                                   (scan step)

Two more draws of DRC windows on the same GDS
(``signoff run signoff/rcal.toml --only drc --seed N``, N = 2 and 3, each
59 of 294 windows) passed as well: 3 of 3 items each, with 38,086 and
37,396 markers in the rules that stock blocks break too.

signoff-4
=========

signoff-4 is the sign-off run of ``make signoff`` (``make FLOW_THREADS=4
THREADS=8 JOBS=12 SIGNOFF_FLAGS=--record signoff``) on the build that began
in an empty folder: route-7 (commit 5db5ba9), then eco-5, the finishing
stage and ``make handoff`` (commit 528faca), and the own checks and this
run at commit 4f377da, after the hand-off views of this build had been
committed. Every own check passed (clock report, SLVT share 5.5% of
85,022 cells, port timing, floorplan, scan shift on all 17 chains, the
four-state reset check and the hand-off check). The run took 10 minutes
and ended in **SIGNOFF FAIL**: 28 checks passed, gatesim failed, and
frozen, antenna, levels, faults and record had nothing to judge.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 124 s
   PASS  slack        36 of 36 items passed, 126 s
   PASS  clocks       22 of 22 items passed, 299 s
   FAIL  gatesim      9 of 18 items passed, 495 s
         fail final/test=workload: fails from seed3: BENCH FAIL (1 mismatches), after: run workload: clk_ref 1.01725 ns, 128 weight writes expected
   PASS  drc          3 of 3 items passed, 521 s
   PASS  ir           2 of 2 items passed, 530 s
   SIGNOFF FAIL rcal (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, levels, faults, record

Gate-level simulation. The nine tests of the bench on the final netlist
failed with seed 3 only, each with one mismatch at the same time; seeds 1
and 2 and the all-ones start passed, as did every RTL run:

.. code-block:: text

   run workload: clk_ref 1.01725 ns, 128 weight writes expected
   MISMATCH at 12.207 ns: wt_valid high while the core is in reset

The bench requires ``wt_valid`` low from the twelfth clk_ref cycle of
``rst_n`` on. In the RTL, ``rst_n`` reaches the weight register through
the clk_ref synchronizer (two clk_ref edges) and then the clk_quarter
synchronizer (two clk_quarter edges), and the register takes the reset on
the next clk_quarter edge. For the first 12 cycles of a reset the divider
keeps its normal rate, so clk_quarter rises every fourth clk_ref cycle,
and the reset takes up to about 14 clk_ref cycles to clear ``wt_valid``,
depending on the divider's phase and the synchronizers' start state. The
seed sets the start state of every flip-flop in the netlist, and eco-5's
netlist, with other hold buffers than eco-4's, drew a state that
signoff-3 did not. The specification gives no bound for this latency.

The RTL shows the same miss. The command's RTL bench binary was run with
random start states, on test reset_start, for seeds 1 to 1,500, with the
RTL's own assertions switched off (they fire before the reset has reached
the capture unit from a random start, which the bench does not judge):

.. code-block:: text

   obj/bench +test=reset_start +period_ns=1.01725 +verilator+rand+reset+2 +verilator+seed+N +verilator+noassert

13 of the 1,500 starts failed, every one with ``wt_valid high while the
core is in reset`` at 12.207 ns, and 9 of them also at 13.224 ns. The
miss is therefore latent in the frozen RTL and not caused by the layout,
and it stands in ``signoff/pending``. The test is unchanged. A fix needs
either a bound in the specification with the bench following it, or an
RTL change that clears ``wt_valid`` sooner, and both need review.

The bench's bound of 12 edges was later found to be an error of the bench
(``runs/reset-entry.rst``). The design clears ``wt_valid`` at clk_ref edge
q + 8 of the reset, where q is the first clk_quarter edge from edge 3, so
at edge 14 at the latest, and the weights written before that belong to the
block in flight. The specification now states that bound (section 2.4) and
the bench checks it exactly. signoff-4's record and its failing run are kept
as they were.

The figures of signoff-3 and signoff-4 are given in the following table.

==========================  ===============  ===============
Figure                      signoff-3        signoff-4
==========================  ===============  ===============
Setup slack (func, SS)      +23.18 ps        +23.19 ps
Hold slack (func, FF)       +9.05 ps         +8.93 ps
Hold slack (shift, FF)      +9.01 ps         +8.09 ps
Worst max slew (FF)         272.7 ps         272.7 ps
Clock skew                  78.0 ps          78.1 ps
Clock latency               277.1 ps         277.2 ps
Port skew                   36.4 ps          36.2 ps
Clock-pin slew              22.6 ps          22.6 ps
Power                       53.31 mW         53.31 mW
Static IR drop, VDD         0.69% (4.8 mV)   0.69% (4.8 mV)
Static IR drop, VSS         1.28% (8.9 mV)   1.28% (8.9 mV)
Cell area                   11,566 um2       11,566 um2
Wire length                 383,524 um       383,516 um
Die area (goal 29,000 um2)  28,995 um2       28,995 um2
DRC markers judged          0                0
==========================  ===============  ===============

Worst path of each mode, corner and check in signoff-4, read from the
command's timing reports (``build/signoff/rcal/timing/MODE/CORNER``):

.. code-block:: text

   func  SS setup   +23.2 ps  u_array.g_lane[1].u_lane.product_real[0] -> u_array.g_lane[1].u_lane.sum_real[29]   (lane adder)
   func  SS hold    +31.1 ps  ring_in_data[25] -> u_ring.out_data[25]                                              (ring port)
   func  FF setup  +259.4 ps  rst_n -> u_rst_ref.meta_n                                                            (reset input)
   func  FF hold     +8.9 ps  u_buffer.write_data[0] -> u_buffer.g_slice[0].u_sram.u_macro                         (SRAM input)
   shift SS setup   +49.5 ps  rst_n -> u_rst_ref.meta_n                                                            (reset input)
   shift SS hold    +28.4 ps  u_engine.entry_imag[12] -> u_engine.vector[0][268]                                   (scan step)
   shift FF setup  +242.1 ps  rst_n -> u_rst_ref.meta_n                                                            (reset input)
   shift FF hold     +8.1 ps  u_engine.entry_imag[12] -> u_engine.vector[0][268]                                   (scan step)

The run's figures were written to ``runs/signoff.csv`` (``--record``).

Clock skew. The command's ``clock_skew_ns`` is not a skew of one domain.
In each of its six sessions (func and shift, at SS, TT and FF) it takes
every register clock pin that a clock reaches, without the macro pins and
the clock gates, with each pin's latency midway between its early and late
arrival, and per clock the largest minus the smallest latency; the figure
is the largest over clocks, modes and corners. The 78.1 ps of signoff-4 is
clk_scan in the shift mode at SS, which reaches the sinks of all three
core trees, from a lane register on the clk_ref tree to a capture register
on the clk_half tree. It therefore measures the spread across the three
trees. The skew of each domain is taken from the project's clock report
(``make clock_report``, macro clock pins included), given in the following
table beside the 80 ps target.

===========  ===========  ===========  ======
Domain       SS           FF           Target
===========  ===========  ===========  ======
clk_ref      37.4 ps      35.0 ps      80 ps
clk_half     44.5 ps      36.9 ps      80 ps
clk_quarter  49.0 ps      35.7 ps      80 ps
clk_ring     6.6 ps       4.8 ps       80 ps
clk_scan     82.4 ps      67.1 ps      --
===========  ===========  ===========  ======

The command gives no skew per pair of clocks. Between the core domains the
largest insertions lie within 45.0 ps at SS and 32.1 ps at FF (target 60
ps), and the mean insertions within 36.1 and 21.8 ps. On the command's own
register pins at SS, the largest latency gaps between the trees were
clk_half over clk_ref 78.0 ps, clk_half over clk_quarter 65.7 ps and
clk_quarter over clk_ref 61.3 ps in signoff-3. These bound the skew of a
path between the domains, and were not measured on the paths themselves.

signoff-5
=========

signoff-5 is ``make FLOW_THREADS=4 THREADS=8 JOBS=12 SIGNOFF_FLAGS=--record
signoff`` at commit ef2c057, with the reset-entry bounds of the
specification, the bench's exact checks and its run ``test=reset_entry``,
the two cross-unit assertions disabled in reset entry, and the new hand-off
views. The RTL change gave the same netlist, route-8 gave route-7's routed
database, and the ECO and finishing stage were not run again, so the
layout is eco-5's (``runs/reset-entry.rst``, ``runs/route.rst``). Every own
check passed: clock report, SLVT share 5.5%, port timing, floorplan, scan
shift, the four-state reset check, ``make reset_mutant`` (the third
clk_quarter synchronizer stage is caught by ``test=reset_entry``), ``make
reset_states`` (78 power-up runs, 114 reset entries exact, 2,000 random
starts, no failure) and ``make handoff`` with its one-sided check (36 of 36).
The run took 27 min 36 s and ended in **SIGNOFF PASS**: 29 checks passed,
and frozen, antenna, levels, faults and record had nothing to judge. The
record check wrote its 20 figures to ``runs/signoff.csv``, which came out
unchanged.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  bench        14 of 14 items passed, 87 s
   PASS  gatesim      20 of 20 items passed, 746 s
   PASS  drc          3 of 3 items passed, 764 s
   PASS  mutants      2 of 2 items passed, 825 s
   SIGNOFF PASS rcal: 29 passed; not applicable: frozen, antenna, levels, faults, record

The gate-level bench ran the ten runs on the synthesized and the final
netlist from three random starts and all ones, and every run passed,
seed 3 included. Its time rose from 495 s to 746 s, mostly for
``test=reset_entry``. The figures equal signoff-4's: setup +23.19 ps
(func, SS), hold +8.93 ps (func, FF) and +8.09 ps (shift, FF), clock skew
78.1 ps, power 53.31 mW, IR drop 1.28%, lines 99.4% and branches 98.2%,
mutants 28 of 30 and 18 of 20, and DRC 0 judged markers with 38,293 in the
rules that stock blocks break too.

Release run of release 1.0
==========================

The release run is ``signoff run signoff/rcal.toml --release -j 12 --out
build/signoff/release`` at commit d72b1d4, on the build of signoff-5, with
``signoff/pending`` empty. It took 13 min 56 s and ended in **SIGNOFF
PASS**: 30 checks passed, among them record (22 of 22 items within their
band of signoff-5's figures), rebuilt (7 of 7 committed hand-off views
equal to the rebuilt ones) and goals (die area 28,995 um2 against at most
29,000). frozen, antenna, levels and faults had nothing to judge. Commit
d72b1d4 is therefore release 1.0.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  bench        14 of 14 items passed, 80 s
   PASS  gatesim      20 of 20 items passed, 702 s
   PASS  drc          3 of 3 items passed, 756 s
   PASS  mutants      2 of 2 items passed, 796 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS rcal: 30 passed; not applicable: frozen, antenna, levels, faults

Release run of release candidate 1.0-rc1
========================================

Commit e0b648b, first cut as release 1.0, is release candidate 1.0-rc1,
since its release run failed. The release run is ``signoff run signoff/rcal.toml --release -j 12 --out
build/signoff/release`` at commit e0b648b, on the same build as signoff-4,
with ``signoff/pending`` holding the gate-level miss. It took 10 minutes
and ended in **SIGNOFF FAIL**: 29 checks passed, among them record (22 of
22 figures within their band of signoff-4's), rebuilt (5 of 5 committed
hand-off views equal to the rebuilt ones) and goals (die area 28,995 um2
against at most 29,000), and gatesim failed as in signoff-4. A release run
admits no open item, so the pending row makes it fail, although the
command printed each failing item with its pending reason. frozen,
antenna, levels and faults had nothing to judge.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s
   FAIL  gatesim      9 of 18 items passed, 490 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL rcal (not signed off): 29 passed; failed: gatesim; not applicable: frozen, antenna, levels, faults

Two more draws of DRC windows on eco-5's GDS (``signoff run
signoff/rcal.toml --only drc --seed N``, N = 2 and 3, each 59 of 294
windows) passed as well: 3 of 3 items each, with 38,092 and 37,394 markers
in the rules that stock blocks break too.

signoff-6 and the release run of release 1.1
=============================================

signoff-6 is ``make FLOW_THREADS=4 THREADS=8 JOBS=12 SIGNOFF_FLAGS=--record
signoff`` at commit 1fb7aec, on the build of place-6 to eco-6, which began
in an empty folder. Every own check passed (clock report, SLVT share, port
timing, floorplan, final scan shift, four-state reset, reset mutant, reset
states, hand-off with its check), and the sign-off run ended in **SIGNOFF
PASS** with 29 checks passed. It wrote 20 figures to ``runs/signoff.csv``.
The own checks, the hand-off check and the sign-off run took 21 minutes.
The figures beside those of signoff-5 are given in the following table.

===========================  =============  =============
Figure                       signoff-5      signoff-6
===========================  =============  =============
Cells after synthesis        82,401         62,292
Cells placed                 85,022         64,743
Cell area                    11,566 um2     8,666 um2
Die                          28,995 um2     24,344 um2
Setup slack                  +23.19 ps      +26.67 ps
Hold slack                   +8.09 ps       +1.52 ps
Clock skew                   78.1 ps        66.8 ps
Power                        53.31 mW       51.09 mW
IR drop                      1.28%          1.04% (VDD)
Wire length                  383,516 um     290,140 um
===========================  =============  =============

The release run is ``signoff run signoff/rcal.toml --release -j 12 --out
build/signoff/release`` at commit 4d3c8e5, which holds signoff-6's record
and the rebuilt hand-off views. It took 11 minutes and ended in SIGNOFF
PASS, so 4d3c8e5 is release 1.1.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  gatesim      20 of 20 items passed, 379 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS rcal: 30 passed; not applicable: frozen, antenna, levels, faults

signoff-7 and signoff-8
=======================

signoff-7 is ``make signoff`` with ``--record`` on the build of route-10
and eco-7, from an empty folder with the status snapshot repair and the
free ``scan_en`` (``runs/status-reset.rst``). Every own check passed. The
sign-off run passed 27 checks and failed two: hold at FF in both modes at
one SRAM data pin, and the comparison of the hand-off views, which were
not yet committed.

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 130 s
     fail hold/func/FF: -0.000432 ns (at least 0), u_buffer.write_data[147]$_DFFE_PP_/QN
       to u_buffer.g_slice[2].u_sram.u_macro/wd_in[19]; 1 of 7732 endpoints miss
   FAIL  rebuilt      0 of 7 items passed, 0 s

The ECO's pin stage then added one delay cell at that pin. ``make signoff``
ran the stage, the finishing stage and every own check again, all passing,
and its sign-off run was stopped once the hand-off views had been built.
With the views committed at ``ebeac1e``, signoff-8 is ``signoff run
signoff/rcal.toml -j 12 --record``. It took 15 minutes and ended in
**SIGNOFF PASS** with 29 checks passed. The figures beside those of
signoff-6 are given in the following table.

===========================  =============  =============
Figure                       signoff-6      signoff-8
===========================  =============  =============
Cells after synthesis        62,292         62,550
Cells placed                 64,743         64,866
Cell area                    8,666 um2      8,684 um2
Die                          24,344 um2     24,402 um2
Setup slack                  +26.67 ps      +21.61 ps
Hold slack                   +1.52 ps       +7.42 ps
Clock skew                   66.8 ps        69.1 ps
Power                        51.09 mW       51.01 mW
IR drop                      1.04% (VDD)    0.86% (VDD)
Bench runs                   10             11
Gate-level runs              20             22
===========================  =============  =============

The release run is ``signoff run signoff/rcal.toml --release -j 12 --out
build/signoff/release`` at commit 0e60086, which holds signoff-8's record
and the rebuilt hand-off views. It took 17 minutes and ended in SIGNOFF
PASS, so 0e60086 is release 1.2.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  gatesim      22 of 22 items passed, 830 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS rcal: 30 passed; not applicable: frozen, antenna, levels, faults

signoff-9
=========

signoff-9 is ``signoff run signoff/rcal.toml --record -j 10`` at
``eeb3040``, on the build of signoff-8, after the reference model's
beat-error rule was corrected and the bench run ``test=beat_errors`` was
added (``runs/beat-errors.rst``). It took 16 minutes and ended in SIGNOFF
PASS with 29 checks passed, among them twelve bench runs and 24 of 24
gate-level runs. Every figure equals signoff-8's.

The release run is ``signoff run signoff/rcal.toml --release -j 12 --out
build/signoff/release`` at commit 009bc91, which holds signoff-9's records.
It took 14 minutes and ended in SIGNOFF PASS, so 009bc91 is release 1.3.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  bench        16 of 16 items passed, 105 s
   PASS  gatesim      24 of 24 items passed, 799 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS rcal: 30 passed; not applicable: frozen, antenna, levels, faults
