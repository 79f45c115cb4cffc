=========================
Timing ECO after Routing
=========================

The ECO stage runs on the routed database of route-4 (``make finish``,
eight threads). It extracts the layout, swaps LVT cells on paths under the
5 ps setup margin to SLVT, and repairs hold at the fast corner alone when
the worst hold slack there is under 5 ps, with an incremental route of the
nets that the repair touched.

On the extracted parasitics the flow's own timing gave the figures in the
following table. Setup and hold at SS are from a session with both corners
loaded, and hold at FF from a session with the fast corner alone.

==================  ==============
Figure              route-4
==================  ==============
SS setup WNS        +16.73 ps
SS hold WNS         +6.96 ps
FF hold WNS         +3.90 ps
==================  ==============

No path was under the setup margin, so no cell was swapped. Hold at FF was
under the 5 ps margin. Repair found 144 endpoints under the 10 ps target,
nearly all of them data inputs of the SRAMs and register files
(``wd_in``, ``wdata_in``, ``raddr_in``), and added 133 buffers, counted as
the instances that the routed database did not hold.

The first two rounds stopped in detailed routing, about nine minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin u_engine.result_lag_minus\[370\]$_DFFE_PP_/SE does not have access point

The first round rerouted the 266 nets of the 133 new, resized or moved
cells. The second also rerouted the signal nets of every cell within 0.5 um
in the same row (902 nets), and stopped on the same pin, so the old wires
near the new cells were not the cause. The third round gave each new cell
one free site on each side in legalization, and stopped on the same pin
again. Since the second round would have rerouted its nets had it lain within
0.5 um of a new cell in its row, the flip-flop lies further away, and its
scan-enable net had kept its old wire. The fourth round destroyed that net's wire as well, as is done for the
nets of the new cells (commit f7049be). Its detailed route then ended clean
in four passes (252, 86, 83 and 0 violations), and the finishing stage
filled the rows and streamed the GDS.

The finishing stage's own summary (``final_summary.rpt``) read setup
+62.00 ps and hold -21.46 ps, figures that match an unrouted database. It
times without the extracted parasitics, so it is not a measure of the
routed design, and the sign-off run (``signoff.rst``) stands in its place.
