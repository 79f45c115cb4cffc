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
