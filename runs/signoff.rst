===========================
Whole Sign-off Run signoff-1
===========================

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
