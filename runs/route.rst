=======================
Routing of the Design
=======================

route-1 runs ``make route`` (eight threads) on the clock-tree database of
cts-2. Signals route on M2 to M7 and clocks on M4 to M7, with a 25% layer
adjustment.

Global routing converged without overflow after six extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          3364351        691763           20.56%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 552655 um

On global-route parasitics the design first read setup -51.08 ps (TNS
-1,390 ps) and hold -2.82 ps at the worst corner. Repair resized 339 cells
(295 of them by a swap to SLVT) and added 53 hold buffers, which left the
figures given in the following table.

==================  ===============  ==============
Figure              Before repair    After repair
==================  ===============  ==============
setup WNS           -51.08 ps        -7.29 ps
setup TNS           -1,389.95 ps     -14.57 ps
hold WNS            -2.82 ps         +10.02 ps
==================  ===============  ==============

The remaining setup miss is again in the lane adders' carry chains.

Detailed routing (eight threads) took 41 minutes for its first pass, which
ended with ``Completing 100% with 38475 violations``, and then stopped in its
connectivity check:

.. code-block:: text

   Error: net12503 1 pin not visited #guides = 12
   INSTTERM: (INST/CELL/TERM/NET) hold12522 BUFx2_ASAP7_75t_L Y net12503
   [ERROR DRT-0206] checkConnectivity error.

The open pin was ``wd_in[13]`` of capture SRAM 0, a 24 x 24 nm M4 square on
the macro's west edge. The router had warned at its start that no pin of any
macro lay on the routing grid (``DRT-0418 ... has no pins on routing grid``,
over 1,000 times). The macros were placed flush with the core edge at
y = 1.080 um, which put every pin centre half an M4 pitch (24 nm) off the M4
tracks and 12 nm off the M5 tracks, so each pin could be reached only
off-track. The floorplan now moves each macro inward by less than one pitch
so that its signal pins lie on the tracks, and fails if any pin is still off
them (commit 492675a). Global routing and its repair now end in a database of
their own, so that detailed routing can be run again without them.

route-2 is the same stage on the clock-tree database of cts-3. Global
routing again converged without overflow after six extra iterations, and the
router gave no DRT-0418 warning.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          3355712        694778           20.70%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 554281 um

Repair on global-route parasitics gave the figures in the following table.
Setup repair resized 591 cells (516 of them by a swap to SLVT) and added 119
buffers, and hold repair added 46 buffers.

==================  ===============  ==============
Figure              Before repair    After repair
==================  ===============  ==============
setup WNS           -36.73 ps        -19.65 ps
setup TNS           -1,569.72 ps     -62.80 ps
hold WNS            +4.89 ps         +10.08 ps
==================  ===============  ==============

The eight endpoints left are in the lane accumulators
(``u_array.g_lane[1].u_lane.sum_real[29]`` is the worst), at the end of the
32-bit carry chains.

Detailed routing of route-2 (eight threads) no longer met the DRT-0418 or
DRT-0206 faults, but converged slowly, as the following table shows. The run
was stopped during its fifth pass, after three hours, because at that rate it
could not finish in the time left.

=========  ================  ============
Pass       Violations after  Elapsed
=========  ================  ============
0          60,778            41:47
1          21,018            47:08
2          20,677            37:07
3          7,854             37:38
4          7,252 at 40%      10:43 so far
=========  ================  ============

After the first pass most violations were on M2 and M3 (18,767 shorts on
M3, 14,614 rechecks and 7,473 end-of-line keep-outs on M2). The densest
area is the north centre, around the configuration and status registers,
where hold repair had placed most of its 2,682 buffers (84% local cell
density, see the clock-tree record). Those buffers came from hold repair
with both corners loaded, which reads hold at the divided clocks about
40 ps too low. The flow now repairs hold at the fast corner alone, and the
clock-tree stage was started again from place-4 (run cts-4).

route-3 is the routing stage on the clock-tree database of cts-4 (commit
de08634 for the tree, eight threads). Global routing converged without
overflow after seven extra iterations (20.62% usage, 551,613 um of wire).
Setup repair resized 539 cells (460 by a swap to SLVT) and added 120
buffers. Hold is no longer repaired at this stage.

==================  ===============  ==============
Figure              Before repair    After repair
==================  ===============  ==============
setup WNS           -36.73 ps        -19.63 ps
setup TNS           -1,587.74 ps     -71.05 ps
==================  ===============  ==============

In the stage's own session, with both corners loaded, hold reads -54.44 ps.
The same database timed with the fast corner alone, on placement
parasitics, reads a worst hold slack of +10.14 ps, which is the figure that
sign-off's one-corner timing follows. The ECO stage after detailed routing
judges hold at the fast corner alone on extracted parasitics.

Detailed routing of route-3 gave nearly the same counts as route-2, so the
hold buffers had not been the cause. It was stopped at the start of its
fifth pass.

=========  ================  ============
Pass       Violations after  Elapsed
=========  ================  ============
0          60,297            31:46
1          20,862            36:51
2          20,219            37:10
3          7,710             41:32
=========  ================  ============

Through passes 1 and 2 about 16,000 of the violations were shorts on M3
(15,839 after pass 2). The cause is the power grid. Each M2 rail reached
the M9 straps through a via stack as wide as the strap (1.6 um), with an M3
bar of 1.566 x 0.028 um, and likewise on M5 and M7, at every rail crossing.
Under each strap the vertical layers M3, M5 and M7 were thus cut every
0.27 um, which blocked them over 3.2 um of every 10.8 um of the core width
(30%). The cells beneath could reach their pins only on M2. The stacks are
now held to four cuts a layer (``add_pdn_connect -max_columns 4``), which
leaves an M3 bar of 0.126 um. Global routing also gets layer adjustments
of 0.6 on M2, 0.5 on M3, 0.3 on M4 and 0.15 above in place of a flat 0.25,
since the remaining violations were on M2 and M3 (commit 35a92b7).

route-4 is the flow from the power grid on with these two changes. Placement
and the clock tree were the same as place-4 and cts-4, with the same
figures (setup +5.11 ps at SS, hold +10.14 ps at FF, 15,821 um2). The
global router saw more resource on the vertical layers, as the following
table shows for the same layer adjustments on the old and the new grid.

=======  ==================  ==================
Layer    Resource, old grid  Resource, new grid
=======  ==================  ==================
M3       423,923             567,085
M5       574,346             743,396
M7       462,368             577,948
=======  ==================  ==================

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              305682        159627           52.22%             0 /  0 /  0
   M3              567085        215664           38.03%             0 /  0 /  0
   M4              593535        171059           28.82%             0 /  0 /  0
   M5              743396         80329           10.81%             0 /  0 /  0
   Total          3374932        658259           19.50%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 523018 um

Setup repair resized 453 cells (386 by a threshold swap) and added 95
buffers.

==================  ===============  ==============
Figure              Before repair    After repair
==================  ===============  ==============
setup WNS           -29.39 ps        -11.46 ps
setup TNS           -854.17 ps       -25.68 ps
==================  ===============  ==============

Detailed routing (eight threads) converged in seven passes and 1 h 20 min,
with no violation left and no antenna violation
(``[INFO ANT-0002] Found 0 net violations``). Shorts on M3 after the first
pass fell from 18,651 in route-3 to 528.

=========  ======================  ======================  ============
Pass       route-3 violations      route-4 violations      route-4 time
=========  ======================  ======================  ============
0          60,297                  19,064                  25:31
1          20,862                  1,520                   30:07
2          20,219                  847                     14:51
3          7,710                   16                      6:32
4          stopped                 3                       0:18
5          --                      3                       0:04
6          --                      0                       2:03
=========  ======================  ======================  ============


route-5: power grid for the deck, clock-ordered scan chains
===========================================================

signoff-1 left two layout misses: 7,927 V6.S.1-2-3 and 49 M6.W.2 markers in
the power grid, and 318 hold misses in mode shift. Both fixes change the
layout before the clock tree, so route-5 is the flow from the power grid
on (commit a3d90fe, ``FLOW_DIR=build/flow5``, four threads to placement and
eight after).

Power grid. The technology LEF lets V6 cuts stand 34 nm apart, and pdngen
placed them so; the deck wants 45 nm on V6 and V7 and 57 nm on V8. The
M5 to M8 stacks over the macros left M6 pads as tall as the 1.2 um M8
straps (1.154 and 1.176 um), against at most 640 nm (M6.W.2). The via
definitions of a trial grid were read from the database before the run
(the deck itself was not run on it):

=========================  ============================  =================================
Via definition             signoff-1 grid                route-5 grid
=========================  ============================  =================================
core V6 and V7 (4 cuts)    34 and 46 nm apart            68 nm apart
core V8 (4 cuts)           57 nm apart                   60 nm apart
macro V6 (18 x 2 cuts)     34 nm apart, M6 pad 1.154 um  7 cuts 53 nm apart, M6 pad 0.542 um
macro V5 to M6 pad         M6 pad 1.176 um               M6 pad 0.564 um
=========================  ============================  =================================

The first trial, with cuts 80 nm apart over the macros, gave an M6 pad of
512 nm, a whole multiple of 64 nm, which M6.W.3 forbids; 85 nm gives
542 nm. The macro M8 straps are now 0.6 um wide. The core stacks, still
four cuts a layer, are 0.33 um wide in place of 0.23 um, and the global
router's M3 resource fell from 567,085 to 551,774.

Scan chains. Each chain now takes its clk_half flops, then its clk_quarter
flops, then its clk_ref flops, each group in the old serpentine order, so
the chain crosses from a later tree to an earlier one. The shift
simulation through all sixteen core chains and the ring chain passed on
the placed database (657 flops a core chain, 292 on the ring). Legalized
wire length rose from 293,306 to 295,948 um (0.9%), and setup at placement
from -0.35 to -11.88 ps (one endpoint, a clk_ref adder path).

==================  ===============  ===============
Figure              route-4          route-5
==================  ===============  ===============
cts setup WNS (SS)  +5.11 ps         -1.25 ps
cts hold WNS (FF)   +10.14 ps        +10.07 ps
cts cell area       15,821 um2       15,822 um2
global route WNS    -11.46 ps        -3.39 ps
global route TNS    -25.68 ps        -4.69 ps
overflow            0                0
usage               19.50%           19.74%
==================  ===============  ===============

At global route (fast corner alone, shift mode, global-route parasitics)
hold had 70 endpoints below zero and 283 below the 5 ps margin, against 318
below zero at SS in signoff-1 after extraction. The worst sixteen, down to
-41.3 ps, are the scan inputs: each chain now starts on a clk_half flop,
clocked up to 50 ps after the flop that the port budget counts from. The
rest are single steps inside a tree, the worst -7.8 ps. The ECO's shift
round repairs them.

Detailed routing of route-5 (eight threads) converged in seven passes and
1 h 28 min, with no violation left and no antenna violation.

=========  ======================  ============
Pass       route-5 violations      route-5 time
=========  ======================  ============
0          20,393                  23:47
1          2,443                   29:06
2          1,703                   19:23
3          55                      9:18
4          9                       0:33
5          9                       0:07
6          0                       5:16
=========  ======================  ============


route-6: shift hold repaired at the clock tree
==============================================

route-6 is the whole flow again from synthesis in a new build folder
(commit 11b531a, four threads to placement and eight after). Synthesis,
scan, floorplan, grid and placement are those of route-5: the legalized
wire length came out at 295,948 um again.

Power grid alone through the deck. ``make grid_drc`` streams the grid
stage's database without its standard cells (rails, straps, via stacks,
macro grids and the macros' outlines) and runs the sign-off command's
``drc`` check on it. Its three items passed; the deck ran on 59 of the
die's 294 windows, and three more draws of 59 windows (``--seed`` 2, 3
and 4) passed as well. All 30,399 markers lay in the six rules that stock
blocks break too (M8.W.2 and the V2 to V7 ``AUX.2`` rules). The target
ended in a failure while the pending list held the row for ``drc``, since
the command then asks for the row's removal; with the list empty after
signoff-3, ``make grid_drc`` passed (3 of 3 items).

Shift hold at the clock tree. The clock-tree stage now repairs hold in
mode shift too, at the fast corner alone and with the clock gates' arcs
unconditional (``icg_libs.tcl``), between the func hold repair and the
setup recovery:

================================  ===============  ===============
Figure                            route-5 (cts-6)  route-6 (cts-7)
================================  ===============  ===============
func hold WNS (FF alone)          +10.07 ps        +10.07 ps
shift hold WNS before repair      not repaired     -37.63 ps
shift hold buffers                0                767
shift hold WNS after repair       --               +9.93 ps
SS setup WNS after recovery       -1.25 ps         -1.25 ps
design area                       15,822 um2       15,878 um2
global route WNS                  -3.39 ps         -3.34 ps
global route TNS                  -4.69 ps         -5.07 ps
overflow                          0                0
usage                             19.74%           19.76%
================================  ===============  ===============

On the global-route database, with placement parasitics, shift hold at the
fast corner alone reads +9.93 ps (no endpoint under zero), against 70
endpoints under zero on route-5's. The 767 buffers cost 56 um2 and did not
move func setup.

Detailed routing of route-6 (eight threads) converged in eight passes and
39 min 28 s of wall time (4 h 49 min of processor time; route-5 took
1 h 28 min of wall time on an earlier machine), with no violation left and
no antenna violation.

=========  ======================  ============
Pass       route-6 violations      route-6 time
=========  ======================  ============
0          20,435                  10:46
1          2,260                   11:59
2          1,721                   8:32
3          51                      5:06
4          10                      0:19
5          9                       0:07
6          9                       0:07
7          0                       2:28
=========  ======================  ============

route-7: the whole flow again from an empty build folder
========================================================

route-7 is the flow from synthesis to detailed routing in a new, empty
build folder at commit 5db5ba9, with four threads to placement and eight
after, while other OpenROAD sessions of four threads shared the machine.
No input of these stages changed since route-6, and every stage gave the
same result. The placed DEF and the synthesized netlist have the same
checksums as route-6's, and the routed database ``route.odb`` is identical
to route-6's byte for byte (``cmp``). The figures are those of route-6:
global route -3.34 ps of setup after repair with no overflow at 19.76%
usage, and detailed routing clean in eight passes (20,435, 2,260, 1,721,
51, 10, 9, 9 and 0 violations).

The stage times are given in the following table, from the file times of
each stage's database.

=====================  =========
Stage                  Time
=====================  =========
synthesis              2:38
scan, floorplan, grid  1:03
global placement       2:36
detailed placement     1:30
clock tree             20:43
global route           11:48
detailed route         55:39
=====================  =========

Detailed routing took 50 min 05 s of wall time inside the router, against
39 min 28 s in route-6, with the other sessions running beside it.

route-8: the stages again after a stopped run
==============================================

A make run with an intermediate form of the RTL's checks (two procedural
blocks, which give a netlist of equal function with other internal names)
rebuilt synthesis, scan, floorplan, grid, placement and the clock tree in
the build folder and was stopped in global routing, before it wrote
``groute.odb`` (``runs/reset-entry.rst``). route-8 is the same stages run
again from the RTL of commit 5bb15d4, with
four threads to placement and eight after. The netlist is byte-identical
to route-7's, and ``place.odb`` and ``cts.odb`` are byte-identical to
route-6's (SHA-256). ``groute.odb`` came out with other bytes than the one
it replaced, although route-6's and route-7's had differed as well, so
detailed routing ran again. It converged to 0 violations in 36 min 39 s
inside the router, and ``route.odb`` is byte-identical to route-7's, so the
ECO and the finishing stage kept eco-5's databases. The stage times are
given in the following table, from the file times of each stage's database
(detailed routing from the start of its make run).

=====================  =========
Stage                  Time
=====================  =========
synthesis              1:56
scan to placement      4:03
clock tree             13:35
global route           6:10
detailed route         49:30
=====================  =========
