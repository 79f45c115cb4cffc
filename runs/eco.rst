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
(``wd_in``, ``wdata_in``, ``raddr_in``), and inserted 76 hold buffers
(``RSZ-0032``); with the cells it resized and those that legalization
moved, 133 instances differed from the routed database. An earlier version
of this record called all 133 buffers; the log says 76.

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

ECO restart on DRT-1231, on the route-4 database
================================================

The ECO stage no longer names a pin by hand (commit a3d90fe). It runs
``detailed_route`` under ``catch``, with the router's output captured by
``utl::teeStringBegin``. If the route stops on DRT-1231, the nets of the
named pins lose their wires in a new incremental global route, and the
detailed route starts again, up to four times. Any other error stops the
stage.

This was run once on the route-4 database (``eco_swap.odb`` and its SPEF,
four threads, mode func), with the hand-named pin taken out. Repair added
the same 76 hold buffers (133 instances new, resized or moved, 266 nets
rerouted). The first detailed route stopped 17 minutes in, on the same pin
as before, and the stage went on:

.. code-block:: text

   [ERROR DRT-1231] Pin u_engine.result_lag_minus\[370\]$_DFFE_PP_/SE does not have access point
   DRT-1231 on u_engine.result_lag_minus\[370\]$_DFFE_PP_/SE: net net11632 is routed again
   [INFO GRT-0009] rerouting 40 nets.
   ...
   [INFO DRT-0194] Start detail routing.

The second detailed route passed pin access and had started its first
pass when the run was stopped, to free memory for route-5. The rerouted
database of this test was not written, and was not needed: eco-1 had
already routed the same repair clean with the pin named by hand.

In route-5's func round the route stopped on another scan-enable pin,
``u_array.g_lane[0].u_lane.real_real[18]$_DFF_P_/SE``, and the restart in
the same session then routed the whole design again: its first pass left
20,563 violations, as many as route-5's own first pass (20,393). It was
stopped after that pass. The stage now restarts in a new session instead
(commit 6ef5ca7): the hold session lists the pin and exits with 3, and the
make recipe runs it again from its input, with the listed pins' nets
rerouted together with the changed ones, up to four times. For route-5 the
func round was started again by hand with that pin already listed, which
is what the recipe's second attempt runs.

Hold in mode shift
==================

signoff-1 found hold misses in mode shift only (318 endpoints at SS,
-57.5 ps), which the ECO had not seen: it repaired hold in mode func alone.
The flow's own shift timing could not have seen them either. The kit's
clock gates carry their clock arcs under
``when : "(ENA) + (!ENA * SE)"``; with ``scan_en`` held at 1 by case
analysis, OpenSTA passed no clock edge through them, and every clk_half and
clk_quarter flop was untimed in mode shift. The sign-off run reads the
sequential libraries without that condition. The flow now does the same in
its shift sessions (``icg_libs.tcl``, copies in the build folder). On the
signoff-1 database at SS, the flow's shift hold then reads -57.53 ps at
``u_capture.snapshot_data[0]/SI``, as the sign-off run does; without the
change, that endpoint had no path.

The ECO stage now repairs hold twice, each at the fast corner alone, with
an incremental route after each: in mode func on the routed database, and
then in mode shift on a fresh extraction of the result.

route-5 ECO (eco-2)
===================

The ECO stage on route-5's routed database (eight threads), with the
extraction of ``route.odb``:

==================================  ===============  ===============
Figure                              route-4 (eco-1)  route-5 (eco-2)
==================================  ===============  ===============
SS setup WNS (both corners loaded)  +16.73 ps        +23.02 ps
SS hold WNS (both corners loaded)   +6.96 ps         +14.74 ps
FF hold WNS, func, FF alone         +3.90 ps         +2.68 ps
threshold swaps                     0                0
==================================  ===============  ===============

Func round. Repair inserted 55 hold buffers (134 instances new, resized or
moved, 269 nets rerouted with the listed pin's). The first attempt stopped
on DRT-1231 (see above); the second, with that pin's net rerouted as well,
ended clean in five passes (211, 106, 103, 2 and 0 violations, 39 min).

Shift round, on the extraction of the func round's database, mode shift at
FF alone: hold WNS -46.96 ps, TNS -552.56 ps before repair. Repair found 768
endpoints under the 10 ps target and inserted 148 hold buffers; with the
cells that legalization moved, 837 instances changed and 1,619 nets were
rerouted. The first attempt's route stopped after two passes (731 and 126
violations) on DRT-1231 at ``u_ring.u_registers.status_copy[19]/SE``. The
second attempt was still routing when this session ended, so eco-2 has not
written ``eco.odb``, and route-5 has no GDS and no sign-off run yet.

DRT-1231 stopped three of the three ECO routes of route-4 and route-5, each
time on a scan-enable pin (SE) of a flop that no change touched. Its cause
was not found; each restart costs one more detailed route (25 to 40 min).

route-6 ECO (eco-3)
===================

The ECO stage on route-6's routed database (commit 11b531a, eight
threads). The clock-tree stage of route-6 had already repaired shift hold
on placement parasitics, so the shift round had far less to do than in
eco-2:

==================================  ===============  ===============
Figure                              route-5 (eco-2)  route-6 (eco-3)
==================================  ===============  ===============
SS setup WNS (both corners loaded)  +23.02 ps        +23.16 ps
FF hold WNS, func, FF alone         +2.68 ps         +2.68 ps
func hold buffers                   55               42
FF hold WNS, shift, FF alone        -46.96 ps        -12.06 ps
shift hold TNS                      -552.56 ps       -15.44 ps
shift hold buffers                  148              86
shift instances changed, nets       837, 1,619       203, 406
==================================  ===============  ===============

Func round. The first attempt stopped in its second pass on DRT-1231 at
``u_array.g_lane[0].u_lane.real_real[18]/SE``, the same pin as in eco-2's
func round, on a database whose tree stage had added 767 buffers since.
Nothing within 3 um of that flop changed. The second attempt, with that
pin's net rerouted too, ended clean in five passes (198, 100, 103, 2 and 0
violations, 20 min 30 s).

Shift round. Routed clean at the first attempt in four passes (281, 64, 63
and 0 violations, 18 min 51 s). The flow's final timing, each mode and
corner in a session of its own with the final SPEF:

.. code-block:: text

   func  fast  setup WNS    259.15 ps  TNS        0.00 ps  hold WNS      8.93 ps  TNS        0.00 ps
   func  slow  setup WNS     23.19 ps  TNS        0.00 ps  hold WNS     31.12 ps  TNS        0.00 ps
   shift fast  setup WNS    241.64 ps  TNS        0.00 ps  hold WNS      8.93 ps  TNS        0.00 ps
   shift slow  setup WNS     49.05 ps  TNS        0.00 ps  hold WNS     29.56 ps  TNS        0.00 ps

The sign-off run on this database (signoff-2, ``runs/signoff.rst``) passed
slack and drc, and failed electrical on six loads of one net over the
slew limit at FF (321.3 ps against 320).

Slew split (eco-4)
==================

signoff-2 failed max slew at FF on six loads of ``net10341`` (see
``runs/signoff.rst``). Each hold round of the ECO now first reads the
timer's max-slew violators against a target of 290 ps on the extracted
wires (``report_check_types -max_slew -violators``, whose line count must
equal the timer's own violation count), leaves nets driven by tie cells
alone, and gives every other such net one BUFx6f at the centre of the
loads over the target, driving them (commit 096b53a). eco-4 is the ECO
stage again on route-6's routed database with that change:

===================================  ===============  ===============
Figure                               eco-3            eco-4
===================================  ===============  ===============
nets split for slew (func round)     --               3 (37, 14, 8 loads)
func hold buffers                    42               121
func round, second attempt           5 passes, 20:30  5 passes, 16:07
nets over 290 ps in the shift round  --               0
FF shift hold WNS before repair      -12.06 ps        -12.19 ps
shift hold buffers                   86               102
shift round                          4 passes, 18:51  4 passes, 16:17
design area after the ECO            --               15,915 um2
===================================  ===============  ===============

The split nets were ``net10341``, ``net11712`` and ``net11639``, three
select lines of the capture buffer's read-data multiplexers; a tie net of
192 loads (128 over the target) was left alone. The func round's hold
repair added 79 more buffers than in eco-3: the split nets' new wires have
no extracted parasitics in that session, so the paths through their loads
read faster there than they will be once routed. The func round again
stopped once on DRT-1231 at ``u_array.g_lane[0].u_lane.real_real[18]/SE``
and was clean at the second attempt (317, 122, 113, 2 and 0 violations).
The shift round, on the extraction of the func round's result, found no
load over 290 ps and routed clean at the first attempt (254, 70, 64 and 0
violations). The flow's final timing:

.. code-block:: text

   func  fast  setup WNS    259.08 ps  TNS        0.00 ps  hold WNS      9.05 ps  TNS        0.00 ps
   func  slow  setup WNS     23.18 ps  TNS        0.00 ps  hold WNS     31.12 ps  TNS        0.00 ps
   shift fast  setup WNS    241.84 ps  TNS        0.00 ps  hold WNS      9.01 ps  TNS        0.00 ps
   shift slow  setup WNS     49.84 ps  TNS        0.00 ps  hold WNS     29.32 ps  TNS        0.00 ps

eco-5: the cause of DRT-1231, and the slew splits ahead of hold
===============================================================

Cause of DRT-1231. In eco-4 the func round's first attempt stopped with

.. code-block:: text

   [ERROR DRT-1231] Pin u_array.g_lane\[0\].u_lane.real_real\[18\]$_DFF_P_/SE does not have access point

on the same pin as in eco-2 and eco-3. The pin and its surroundings were
read from route-6's databases (``eco_swap.odb``, the round's input, and
``eco_func.odb``, its output):

- The flip-flop is an SDFHx1 at (58.482, 93.690) um, mirrored (MX). No
  instance within 4 um of it in its own row or the rows above and below
  was new, moved or resized in either database.
- Its SE pin is on ``net11602``, a scan-enable branch of 70 loads driven by
  a BUFx24 at (77.7, 82.6) um. The net was not among the 248 nets that the
  first attempt rerouted, so it kept its wire. It was rerouted only in the
  second attempt, from the restart list.
- The SE pin of SDFHx1 is two M1 stubs joined by an M2 bar across the
  cell. Its preferred access point, as stored in the database, lies on
  the east stub at (59.697, 93.879) um.
- The kept wire of ``net11602`` meets the pin on its M2 bar at
  (58.710, 93.915) um, 0.99 um west of the access point. x = 58.710 um is a
  gcell line (103 gcells of 0.570 um), and the original route had ended a
  path there and continued with a separate 15 nm piece, as the router does
  at a worker boundary.

In OpenROAD's detailed router (``FlexDRWorker::initNets_searchRepair`` and
``initNet_term_helper``, read in its source), a worker takes a pin into a
net that keeps its wires wherever a wire end inside the worker's box lies
on the pin, but builds the pin's access only from those of its access
points that lie inside the box, and stops with DRT-1231 when none does. In
the worker west of the line x = 58.710 um, the wire end lies on the pin and
the access point does not. A net that is routed anew takes its pins from
their access points instead, which is why every restart passed. The power
straps and via stacks above the flip-flop play no part in this.

Fix (commit 4a293db). Before each routing session of the ECO,
``flow/scripts/eco_pin_wires.py`` lists every kept wire that meets a pin
of its own net on a gcell line at a point other than that pin's preferred
access point, and the session destroys those nets' wires together with the
nets of the new and moved cells. On route-6's routed database it read
84,246 routed nets and listed 31 (``net11602`` among them): wires on 10 SE,
12 SI and 3 D pins of flip-flops and on 8 macro pins. The restart on
DRT-1231 stays in the make recipe as a guard and is logged when it fires.

Order of the rounds. The slew splits now have a round of their own, routed
and extracted before the func hold round, so that hold is repaired on the
split nets' extracted wires. The ECO is: extraction of ``route.odb``,
threshold swaps (both corners), the slew round (FF, func constraints), its
extraction, the func hold round (FF), its extraction, and the shift hold
round (FF).

eco-5 is this ECO on route-7's routed database, which is identical to
route-6's, at commit 528faca with eight threads. Every routing session
routed at the first attempt.

===================================  ====================  =====================
Figure                               eco-4                 eco-5
===================================  ====================  =====================
threshold swaps                      0                     0
nets split for slew                  3, in the func round  3, in the slew round
                                                           (37, 14, 8 loads)
slew round                           --                    first attempt,
                                                           5 passes, 16:42
FF func hold WNS before repair       +2.68 ps              +2.76 ps
func hold endpoints under 10 ps      --                    131
func hold buffers                    121                   42
func round                           second attempt,       first attempt,
                                     5 passes, 16:07       7 passes, 18:12
FF shift hold WNS before repair      -12.19 ps             -12.43 ps
shift hold buffers                   102                   93
shift round                          first attempt,        first attempt,
                                     4 passes, 16:17       6 passes, 16:25
nets rerouted for a wire on a pin    --                    31, 15, 14
at a gcell line (slew, func, shift)
design area after the ECO            15,915 um2            15,915 um2
===================================  ====================  =====================

The func round's 42 hold buffers equal eco-3's, which had no split, so the
79 extra buffers of eco-4 came from the unextracted split wires. The
passes of the three routing sessions were 493, 129, 105, 2, 0 (slew), 327,
70, 65, 2, 2, 3, 0 (func) and 365, 65, 55, 1, 1, 0 (shift) violations.

The flow's final timing of eco-5, one session a mode and corner with the
final SPEF:

.. code-block:: text

   func  fast  setup WNS    259.39 ps  TNS        0.00 ps  hold WNS      8.93 ps  TNS        0.00 ps
   func  slow  setup WNS     23.19 ps  TNS        0.00 ps  hold WNS     31.10 ps  TNS        0.00 ps
   shift fast  setup WNS    242.13 ps  TNS        0.00 ps  hold WNS      8.09 ps  TNS        0.00 ps
   shift slow  setup WNS     49.49 ps  TNS        0.00 ps  hold WNS     28.44 ps  TNS        0.00 ps

Against eco-4, FF hold is 0.12 ps lower in func and 0.92 ps lower in
shift, and setup is unchanged, with 88 fewer hold buffers in all.
