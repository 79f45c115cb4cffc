=======================================================
Maizuru-RCAL Receive Reciprocity Tracker: Specification
=======================================================

1 Design
========

The receive reciprocity tracker (``rcal``) learns the gain, phase and delay of
each of the 16 receive chains of one chain group relative to the group's
reference chain (chain 0), from live uplink samples. The chip carries four
identical trackers. Each is one flat block in ASAP7 with nine SRAM macros at
``LANES`` = 3.

A block is 256 snapshots of the 16 chains. It passes through five units in
order, each on its own clock, as listed in the following table.

========================  ===========  ================================================
Unit                      Clock        Function
========================  ===========  ================================================
capture                   clk_half     assembles snapshots from the tap port, sums their
                                       power and keeps or drops the block
capture buffer            clk_ref      five 256x64 single-port SRAMs, one block
correlation array         clk_ref      ``LANES`` complex MAC lanes, each accumulating its
                                       share of 168 entries in a 64x64 register file
power-iteration engine    clk_half     eight iterations of v = R v with renormalization
estimator                 clk_quarter  gain, phase and fractional delay per chain,
                                       smoothing, weight writes
register ring node        clk_ring     configuration and status
========================  ===========  ================================================

The sizing parameter ``LANES`` lies in the RTL package (3 to 5). The chosen
value and the cell count that decided it are given in the README.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The clocks are listed in the following table. The SDC uses these names.

===========  ===========  =============================================  ==========
Clock        Mode         Source                                         Period
===========  ===========  =============================================  ==========
clk_ref      func         port ``clk_ref``                               1017.25 ps
clk_half     func         half-rate clock gate output, edges 1 2 5       2034.5 ps
clk_quarter  func         quarter-rate clock gate output, edges 1 2 9    4069.0 ps
clk_ring     func, shift  port ``clk_ring``, asynchronous                10 ns
clk_scan     shift        port ``clk_ref``                               10 ns
===========  ===========  =============================================  ==========

The divider is a two-bit phase counter on clk_ref. Its registered enables drive
two integrated clock gates, so both divided clocks rise with clk_ref and are
high for one clk_ref half period. For the first 12 clk_ref cycles of a
clk_ref-domain reset the divider keeps its normal rate, so the divided domains
enter reset at their own period. It then clears the counter and holds both
gate enables on, so the divided clocks run at the clk_ref rate, at the latest
16 clk_ref cycles after ``rst_n`` falls, until the counter restarts in phase 0
on the third clk_ref edge that samples ``rst_n`` high. Both divided clocks
rise on that edge, and clk_half next rises two and clk_quarter four clk_ref
edges later.

Two registered clk_ref flags mark the phase. ``half_edge`` is high in every
clk_ref cycle that ends on a clk_half rising edge, and ``quarter_edge`` in
every cycle that ends on a clk_quarter rising edge. They leave the block as
``tap_phase`` and ``wt_phase``. Both flags are high while the gates are held
open, through the cycle that ends on the restart edge, and low in the next.

2.2 Hand-offs between clk_ref, clk_half and clk_quarter
-------------------------------------------------------

The three clocks are synchronous, and every path between them is timed in one
analysis. A signal crosses between them only as a level, or as a pulse that is
held for one full period of the slower clock and taken once on the faster side
by qualifying it with ``half_edge`` or ``quarter_edge``. A one-cycle clk_ref
pulse would be missed by clk_half on half the phases, and a one-cycle clk_half
pulse would be seen twice by clk_ref. No synchronizer is used between these
three clocks.

2.3 Crossings with clk_ring
---------------------------

clk_ring is asynchronous to the core clocks. Three things cross.

* Configuration, from clk_ring to clk_quarter, as a held transfer register
  qualified by a two-stage synchronized request, with a synchronized
  acknowledge back (four-phase handshake).
* Status, from clk_quarter to clk_ring, as a held snapshot qualified by the
  reverse four-phase handshake.
* ``config_valid``, a clk_quarter level, synchronized into clk_ring.

No other signal crosses between clk_ring and the core clocks.

2.4 Resets
----------

``rst_n`` resets clk_ref, clk_half and clk_quarter. ``ring_rst_n`` resets
clk_ring. Both are active low and enter each domain through a two-stage
synchronizer of plain flip-flops, so both assertion and release are taken on
a clock edge of the domain and are timed. Every control flip-flop has a
synchronous reset. The data-path registers (tap input, snapshot assembly,
buffer write, array window and lane stages, engine and estimator
arithmetic), the status snapshot and the configuration transfer register
have none. The last two keep their values through a reset of their own
side, so that the other side can finish copying them. The clk_half and
clk_quarter synchronizers take the clk_ref synchronizer's output, so the
divided domains leave reset only after the divider has restarted, and no
divided-clock period out of reset is short.

The minimum reset lengths are given in the following table. Each covers the
synchronizer latency of every domain that the reset clears and one edge of the
slowest of them, with margin.

===========  =====================================  ================
Reset        Clears                                 Minimum low time
===========  =====================================  ================
rst_n        clk_ref, clk_half, clk_quarter         32 clk_ref cycles (32.6 ns)
ring_rst_n   clk_ring                               4 clk_ring cycles (40 ns)
===========  =====================================  ================

A reset of one domain group alone has the following effect.

* ``rst_n`` alone: capture, buffer, array, engine and estimator return to idle,
  any block in flight is lost, and the smoothing state returns to gain 1,
  phase 0 and delay 0. The core's configuration copy returns to its defaults
  and ``config_valid`` clears. The ring side sees ``config_valid`` low and
  sends the whole configuration again. Slot strobes are discarded until that
  transfer has been loaded into the core, so the first block after a core
  reset is always taken with the ring's configuration. The status snapshot
  has no reset and is loaded only while neither the clk_ref nor the
  clk_quarter reset is asserted, so the clk_ring copy holds the last
  snapshot taken before edge 3 until the first refresh after the reset.
* ``ring_rst_n`` alone: the ring registers return to their defaults, and the
  node sends them to the core once the reset ends. A transfer in flight is
  completed by the core side without harm, because the transfer register holds
  its value until the acknowledge has been seen low.
* Both together: as each alone. The ring side starts the transfer when its
  reset ends, and the core loads it when the core's reset ends.

No port accepts a transfer while the logic behind it is in reset. Tap beats
and slot strobes are ignored, ``wt_valid`` and ``ring_out_valid`` are low, and
ring flits that arrive are dropped.

Reset entry is counted in edges of the reset's clock, from edge 1, the first
rising edge that samples the reset low. The clk_ref synchronizer's output is
high after edge 2, so the clk_ref flip-flops take their reset at edge 3. The
divider keeps its normal rate through edge 14, so each divided synchronizer
takes its first sample at its own first edge from edge 3 on. That edge is h
(3 or 4) for clk_half and q (3, 4, 5 or 6) for clk_quarter, depending on the
divider phase at which ``rst_n`` falls. Two edges of the domain later the
synchronizer's output is high, and the domain's flip-flops take their reset
on the edge after that, at h + 4 and q + 8. The ring takes its reset at
clk_ring edge 3 in the same way. The edge from which each port is in its
reset state is given in the following table.

===================  ===========  ===================  ================================================
Port                 Clock        Reset state from     Effect
===================  ===========  ===================  ================================================
``slot_strobe``      clk_ref      edge 3               a strobe first sampled high at edge 2 or later
                                                       arms no capture
``tap_*``            clk_half     edge h + 4 (7 or 8)  beats sampled from this edge on are dropped
``wt_valid``         clk_quarter  edge q + 8 (11 to    low from this edge until the first weight after
                                  14)                  the reset
``ring_out_valid``   clk_ring     clk_ring edge 3      low from this edge, and flits sampled from this
                                                       edge on are dropped
===================  ===========  ===================  ================================================

The worst divider phase gives edge 8 for the tap port and edge 14 for
``wt_valid``. A weight written before the bound of ``wt_valid`` belongs to
the block whose estimate was complete or nearly complete when ``rst_n``
fell. Each such weight is the one that block gives for its chain, written
once and in chain order, and the burst may stop at any chain. Units that
are already in reset hold their results, and a block that the estimator
starts after edge 2 cannot reach its weight burst before the estimator's
reset, so no other weight appears.

2.5 Modes
---------

The modes are given in the following table.

======  ===============  =====================================================
Mode    scan_en          Behaviour
======  ===============  =====================================================
func    0                normal operation, clocks clk_ref, clk_half, clk_quarter, clk_ring
shift   1 during shift   the divider counter holds, both divider gates and every
                         macro clock gate are forced open through their test
                         enable, so every core flip-flop shifts on clk_scan;
                         the ring flip-flops shift on clk_ring
======  ===============  =====================================================

The func constraints hold ``scan_en`` at 0 by case analysis. The shift
constraints leave it free and time it as an input with its 5.0 ns budget on
clk_scan, to the core SE pins, the clock gates' test enables and the divider.

3 Function
==========

3.1 Samples and snapshots
-------------------------

A sample is a 10-bit signed I and a 10-bit signed Q. A snapshot holds one
sample of each of the 16 chains, 320 bits, with chain c at bits
[20c+19:20c], I in the lower ten bits. The capture buffer holds snapshot n of
a block at address n of all five SRAMs, bits [64s+63:64s] in SRAM s.

The complex product used throughout is
(a + jb) conj(c + jd) = (ac + bd) + j(bc - ad).

3.2 Capture
-----------

The tap port carries one beat per clk_half cycle while ``tap_valid`` is high,
chains 4g to 4g+3 in beat g (``tap_grp`` = g), chain 4g+k at tap_iq
[20k+19:20k]. Beats arrive in the order 0, 1, 2, 3, and cycles with
``tap_valid`` low may come between them. A beat whose group is not the
expected one is a beat error: the snapshot being assembled is discarded and
``BEAT_ERRORS`` counts one. If the erring beat has group 0 it starts a new
snapshot, otherwise assembly waits for the next group-0 beat, and every beat
of another group that arrives meanwhile is a beat error too. A snapshot is
complete when its group-3 beat arrives.

The capture is armed by a slot strobe. ``slot_strobe`` is sampled on clk_ref.
Its rising edge (high after low, sampled) sets the arm flag only while all of
the following hold, and is discarded otherwise: the capture is idle, the
buffer is free, ``CONTROL.enable`` is set and the core holds a loaded
configuration (``config_valid``). A strobe that stays high sets the flag once.
The flag is a clk_ref level that is cleared when the capture takes it on a
clk_half edge.

Once armed, the capture skips ``CAPTURE_OFFSET`` complete snapshots and then
writes the next 256 complete snapshots at addresses 0 to 255, while it sums
I*I + Q*Q of all their samples into a 32-bit unsigned register. A snapshot
whose group-3 beat arrives at least three clk_half cycles after the strobe's
rising edge is counted. One whose group-3 beat arrives before the rising edge
is not. Between these bounds either can happen.

After the 256th snapshot the block is kept if the power sum is at least
``THRESHOLD`` and no beat error occurred between arming and the 256th
snapshot. A beat error at least three clk_half cycles after the strobe's
rising edge drops the block. One before the rising edge does not. Between
them either can happen. A kept block marks the buffer full and counts in
``BLOCKS_KEPT``. A dropped block counts in ``BLOCKS_DROPPED`` and the capture
waits for the next strobe. In both cases the sum is stored in
``LAST_POWER``.

After a dropped block, a strobe can arm from 16 clk_ref cycles after the
group-3 beat of its 256th snapshot. After a kept block whose absorb did not
wait, it can arm from ``ABSORB_CYCLES`` + 24 clk_ref cycles after that beat,
and it is discarded until ``ABSORB_CYCLES`` have passed. Between these bounds
either can happen.

The snapshot write crosses from clk_half to the buffer's clk_ref through a
write register loaded once per snapshot, so each SRAM word is written exactly
once.

3.3 Correlation array
---------------------

The array accumulates 168 complex entries per block, each 32-bit I and 32-bit
Q in two's complement. Entries 0 to 135 are the upper triangle of the
covariance, row by row,

  e(i, j) = 16 i - i (i - 1) / 2 + (j - i),  for 0 <= i <= j <= 15,

  R_ij = sum over n = 0..255 of x_i[n] conj(x_j[n]).

Entries 136 + i and 152 + i hold the lag correlations of chain i against
chain 0,

  C-_i = sum over n = 1..255 of x_i[n-1] conj(x_0[n]),

  C+_i = sum over n = 0..254 of x_i[n+1] conj(x_0[n]),

so each holds exactly 255 products and nothing from another block or from
reset. No sum can overflow 32 bits.

Entry e lives in lane e mod ``LANES`` at word e div ``LANES`` of that lane's
register file. The array reads the snapshots in pairs (2m, 2m+1) and keeps a
window of three snapshots: 2m-1, 2m and 2m+1. In the first pair the oldest
slot is zero. For each pair every lane walks its words in order, taking two
consecutive products per entry, as given in the following table.

================  ==============================  ==============================
Entries           First product                   Second product
================  ==============================  ==============================
e(i, j)           x_i[2m] conj(x_j[2m])           x_i[2m+1] conj(x_j[2m+1])
136 + i (C-)      x_i[2m-1] conj(x_0[2m])         x_i[2m] conj(x_0[2m+1])
152 + i (C+)      x_i[2m] conj(x_0[2m-1])         x_i[2m+1] conj(x_0[2m])
================  ==============================  ==============================

The first product is added to the register file's read data, the second to
the write register through a same-entry forward, and only the second sum is
written. In the first pair the read data is ignored, so no clearing pass is
needed. The accumulate loop (read data or forwarded write register, 32-bit
complex add, write register) closes in one clk_ref cycle.

The absorb time is counted in clk_ref cycles from the cycle in which the
absorb starts, once the buffer is full and the register files are free, to
the cycle in which the buffer is released, after the last write of the
block. It is 256 x ceil(168 / ``LANES``) plus a pipeline fill of
at most 32 cycles, and is stored in ``ABSORB_CYCLES``. The matrix is then
handed to the engine, and the register files are held until the engine
releases them. A second block can be captured meanwhile, but is absorbed only
after the release.

3.4 Power-iteration engine
--------------------------

The engine works on the clk_half clock.

1. It reads the 16 diagonal entries and takes D = max Re R_ii. If D is zero
   the block is flagged as zero and no iteration is run.
2. It sets the block exponent s = max(0, bitlen(D) - 16), where bitlen(x) is
   the number of bits needed to write x in binary, and scales every entry it
   reads to R'_ij = (Re R_ij >>> s, Im R_ij >>> s), with >>> an arithmetic
   shift. For i > j it uses R'_ij = conj(R'_ji), the negation taken after the
   shift. Every component then lies within +-2^16 and fits 18 bits.
3. It starts from v_0 = 2^16 + j0 and v_i = 0 for i > 0.
4. Each iteration computes w_i = sum over j of R'_ij v_j for i = 0..15 with
   full-precision complex products and sums (one complex MAC per clk_half
   cycle, 42-bit accumulators). It then renormalizes. With M the largest
   value of (c >= 0 ? c : -c - 1) over the 32 components c of w, and
   t = bitlen(M) - 17, the new vector is v = w >>> t for t > 0 and
   v = w << -t otherwise. Every component then fits 18 bits.
5. After eight iterations it reads entries e(0, i), 136 + i and 152 + i for
   every chain and writes them to words i, 16 + i and 32 + i of the result
   file, a 64x64 register file written on clk_half and read on clk_quarter,
   and releases the lane register files.

The results stay unchanged until the estimator acknowledges them. The engine
takes the next matrix only after that.

Two number formats keep the engine small without changing any result. The
complex product (a + jb)(c + jd) is formed from three products,
c(a + b) - b(c + d) and c(a + b) + a(d - c), with b negated for an entry
below the diagonal. The negated b, both pre-sums and d - c are 19-bit
values, the three products are 38 bits and the two sums 37 bits, so no
step wraps. Between its row and the renormalize each component c of w is
kept as c >>> e in 18 bits, with a 5-bit e = max(0, bitlen(\|c\|) - 17) for
the row, where \|c\| is the larger of (c >= 0 ? c : -c - 1) over the row's
two parts. The renormalize then shifts the kept value, widened by 17 bits,
right by the 6-bit amount bitlen(M) - e (0 to 41). Since bitlen(M) is at
least e + 17 whenever e > 0, this gives the value of step 4 in every bit.

3.5 Estimator
-------------

The estimator works on the clk_quarter clock with one vectoring CORDIC and one
sequential divider. It takes the vector from the engine's registers and the
lag correlations from the result file, one word for each CORDIC run.

The CORDIC takes signed integers x and y and returns a magnitude and a 16-bit
angle (2 pi = 65536), using a 36-bit datapath in which no step overflows.

1. If x < 0 then x, y = -x, -y and z = 32768, else z = 0.
2. For i = 0 to 15: if y >= 0 then x, y, z = x + (y >>> i), y - (x >>> i),
   z + A_i, else x, y, z = x - (y >>> i), y + (x >>> i), z - A_i, with the
   old values on the right, z modulo 65536 and
   A_i = round(atan(2^-i) 65536 / (2 pi)).
3. The magnitude is x and the angle is z.

The divider returns q = min(floor(N / D), L) for a limit L given with each use.

For each chain i the estimator forms, with mag and ang from the CORDIC:

* gain x_g = min(4095, floor(mag(v_i) 1024 / mag(v_0))), unsigned Q2.10;
* phase x_p = ((ang(v_i) - ang(v_0)) mod 65536 + 8) >> 4, modulo 4096, the
  angle of v_i conj(v_0) with 2 pi = 4096;
* delay from m- = mag(C-_i), m0 = mag(R_0i) and m+ = mag(C+_i), with
  num = m+ - m- and den = 2 (2 m0 - m- - m+). If den > 0 the delay is
  q = min(floor(abs(num) 256 / den), 256) with the sign of num, then clamped to
  -256 to +255. If den <= 0 there is no peak, and the delay is +255 when
  num > 0 and -256 when num < 0. When den <= 0 and num = 0 the chain has a
  delay error. The delay is signed Q1.8 samples.

A block is in error when its largest diagonal is zero or when mag(v_0) is
zero. Such a block changes no state, makes no weight writes and counts one in
``ESTIMATE_ERRORS``. A chain delay error leaves that chain's delay state
unchanged and counts one in ``ESTIMATE_ERRORS`` for each chain.

3.6 Smoothing and weight writes
-------------------------------

Each chain i > 0 keeps three smoothing states with seven fraction bits beyond
the port width: gain (19 bits, unsigned), phase (19 bits, modulo 2^19) and
delay (16 bits, signed). Reset sets them to gain 1.0, phase 0 and delay 0 and
marks each one as empty. The first valid estimate of a quantity after reset
loads its state directly (x << 7) and clears its empty mark. Later estimates
update it as s = s + ((x << 7) - s) >>> ``SMOOTH_SHIFT``, where for the phase
the difference is first wrapped to a signed 19-bit value and the sum is taken
modulo 2^19. The port value is (s + 64) >>> 7, saturated to 0..4095 for the
gain and to -256..255 for the delay, and taken modulo 4096 for the phase. A
constant input is therefore reached to within one LSB at every shift.

After every block without a block error the estimator writes 16 weights, chain
0 to chain 15, on consecutive clk_quarter cycles with ``wt_valid`` high. Chain
0 is always written as gain 1024, angle 0 and delay 0. Each write carries
the chain's port value after this block's update. ``ESTIMATES`` counts these
blocks.

4 Throughput
============

The throughput figure is the absorb time of section 3.3, 14,336 clk_ref cycles
plus fill at ``LANES`` = 3. The block period is longer, because the capture
needs 2,048 clk_ref cycles for its 256 snapshots after the offset, and the
engine holds the register files for about 2,200 clk_half cycles after the
absorb. Back to back, a block leaves the weight port every absorb time plus
about 4,330 clk_ref cycles, about 18,700 at ``LANES`` = 3.

5 Memories
==========

Each macro sits behind a wrapper and has its own clock gate on each clock pin,
enabled by that port's access, because the Liberty views charge 1.345 pJ on
every clock edge whatever the enables. The macros are listed in the following
table.

=================  ==================  =====  ============  ==========================================
Macro              Use                 Count  Size (um)     Clocks
=================  ==================  =====  ============  ==========================================
fakeram_256x64     capture buffer      5      16.72 x 42.0  clk_ref, gated by chip enable
fakeregfile_64x64  lane accumulators   LANES  8.36 x 28.0   rclk and wclk from clk_ref, each gated
fakeregfile_64x64  engine result file  1      8.36 x 28.0   wclk from clk_half, rclk from clk_quarter,
                                                            each gated
=================  ==================  =====  ============  ==========================================

Both have only a typical timing view, so they carry a 10% delay derate, and
figures that depend on them are estimates. The register file's write mask is
tied high. In the func mode the result file's two ports never run at once,
because the engine writes it only before it raises its result and the
estimator reads it only while the result is valid. In the shift mode both
gates are open and both ports clock on every clk_scan edge. The words that
this writes are written again in the next result pass before they are read.

6 Scan
======

Every core flip-flop is a mux-D scan flop (SDFH, whose QN output inverts the
chain). Core chains shift on clk_scan from ``scan_in[k]`` to ``scan_out[k]``,
16 of them, and the ring flip-flops form one chain on clk_ring from
``scan_ring_in`` to ``scan_ring_out``. The first stage of every synchronizer
and the divider counter are left off the chains, and so are the spare
flip-flops of section 7.4, whose clocks are tied low. The scan ports exist in the
RTL, with the outputs tied low, and are stitched in layout.

7 Floorplan
===========

7.1 Outline
-----------

The outline is derived from the netlist after the scan swap, with the
spare cells, at 54% starting utilization and an aspect of 3:2 with the
long side west to east. The figures of the synthesized netlist of
``LANES`` = 3, with the result file, the narrow product store and the
three-product multiply, are given in the following table.

==========================  ===========================================
Item                        Value
==========================  ===========================================
cells after synthesis       62,550 standard cells and 9 macros
standard-cell area          8,361 um2 (after the scan swap, with 121 um2
                            of spare cells)
macro area                  4,448 um2 (5 SRAMs, 4 register files)
core                        188.51 x 125.82 um (23,719 um2)
die                         190.67 x 127.98 um (24,402 um2)
starting utilization        54.0%
==========================  ===========================================

7.2 Placement along the data flow
---------------------------------

The units are placed from west to east in the order of the data flow, as
given in the following table. Macros are placed by script from instance
queries, on the manufacturing grid and without rotation. Each macro is then
moved inward by less than one track pitch (48 nm), so that the centre of
every signal pin lies on an M4 track and under an M5 track. A macro within
one pitch of a core edge counts as flush with it. The macros of the
north row are mirrored about the x axis, so that the pins of both rows face
the open gap between them. Both macros have their pins on the west edge, so
each macro has a channel of 12 um or more to its west for the pin nets and
their hold buffers. Rows are cut 2 um around every macro.

=========================  ==================================================
Region                     Contents
=========================  ==================================================
west band, 20 um           tap input flops, beat assembly, power sum
west half                  five capture SRAMs, three flush with the south edge,
                           two flush with the north edge, the snapshot window
                           between the rows
centre                     lane register files, ceil(LANES/2) flush with the
                           north edge and the rest flush with the south edge,
                           the result file flush with the south edge east of
                           them, the engine in the gap between the rows
east band                  estimator and the weight port registers
north centre               ring node, configuration and status registers
core centre                divider and its two clock gates, at the root of
                           the three core trees
south centre               clk_ref entry, slot strobe flop, scan pins
=========================  ==================================================

The pins are placed by interface on their edges: the tap port on the west,
the weight port on the east, the ring, ``clk_ring``, ``ring_rst_n`` and the
ring scan pins on the north, and ``clk_ref``, ``rst_n``, ``slot_strobe``,
``scan_en`` and the core scan pins on the south, in chain order.

The placement of the final database of run route-10 after eco-7 is shown in
the following figure, with every standard cell coloured by the unit that it
serves and the spare groups in red. The tap capture flops hold the west
edge and the capture buffer logic lies beside its SRAMs. The lane logic and
the array's window fill the west centre between the SRAM rows, each lane
near its register file, the engine spans the centre between the lane files
and the result file, and the estimator lies in the east band beside the
result file and the weight pins.

.. figure:: ../runs/units.png
   :width: 100%

   Standard cells by unit, final database of route-10 after eco-7

7.3 Power grid
--------------

The standard-cell rails are on M1 and M2. Straps run on M9 over the core,
and each macro has its own grid of M5 stripes and M8 straps joined up to M9.
The block's supply pins are the M9 straps. Signals route on M2 to M7. The
static IR drop on each rail must not exceed 3% with the Liberty power of the
workload and, on top of it, 3 mW for each fakeram_256x64 and 2.5 mW for each
fakeregfile_64x64, the result file included (25.0 mW of macro power in all).

7.4 Spare cells
---------------

The block carries spare cells so that a later logic fix can be made in the
metal layers alone. There are 24 groups on a grid of six columns and four
rows over the core. A grid point that falls on a macro or its halo moves to
the macro's inner end, so that no group sits in a pin channel. Each group
holds the cells of the following table, every input held low by a tie cell
of its kind and every output left open.

=============  ========================  ===========  ======
Kind           Cell                      Per group    Total
=============  ========================  ===========  ======
scan flop      SDFHx1_ASAP7_75t_L        6            144
AND-OR         AO22x1_ASAP7_75t_L        6            144
NAND           NAND2x1_ASAP7_75t_L       8            192
NOR            NOR2x1_ASAP7_75t_L        8            192
inverter       INVx2_ASAP7_75t_L         8            192
tie low        TIELOx1_ASAP7_75t_L       5            120
=============  ========================  ===========  ======

The kit has no 2:1 multiplexer among its LVT cells, so a multiplexer is
made from an AO22 cell and a spare inverter on the select. No tie output
drives more than 24 inputs. The spares are created before the outline is
computed and count in the 54% starting utilization (1.6% of the cells and
121 um2). They are placed FIRM and marked dont_touch in the database, so
that no placement, repair, tree or ECO step moves, resizes or removes them,
and they are left off the scan chains. The spare flip-flops' clocks are
tied, so timing sees them as constant. A metal-only change finds them by
name, ``spare_<group>_<kind>_<n>`` with the tie cell
``spare_<group>_<kind>_tie`` on the net ``spare_<group>_<kind>_low``, and
by the placement report ``reports/spare_cells.rpt`` of the floorplan stage,
which lists every spare cell with its location. It clears the dont_touch
mark of the cells that it uses, disconnects their inputs from the tie net
and connects them in the metal layers.

8 Clock trees
=============

The divider and its two clock gates are placed near the centre of the core,
among their loads, and
the clk_ref net runs to them from the south pin ahead of the first tree
buffer. Three trees are built, for clk_ref, clk_half and clk_quarter,
and clk_ring has its own. The clock gates of the capture SRAMs and the lane
files are disconnected before the trees are built and are hung on the
clk_ref register tree afterwards, each from a mid-tree node, balanced to the
flip-flops that talk to the macro. The result file's write gate is a sink of
the clk_half tree and its read gate a sink of the clk_quarter tree, so the
file's wclk is timed with the engine's flip-flops and its rclk with the
estimator's. The
targets are given in the following table, at SS and at FF. A sink is a
register or macro clock pin, clock gates excluded, and its latency is taken
midway between its early and late arrival. Skew is the largest minus the
smallest sink latency of a domain. The insertion delay of a domain is the
latency of its latest sink, because a limit on insertion must hold for every
sink and not for the average. The 60 ps spread binds the same figure, the
largest insertions of clk_ref, clk_half and clk_quarter, since the
requirement states the limits and the spread of one quantity. The spread of
the mean insertions is reported beside it and is not a target.

================  ===========  =================  ====================
Domain            Skew         Insertion delay    Spread of insertions
================  ===========  =================  ====================
clk_ref           80 ps max    350 ps max         all three core domains
clk_half          80 ps max    420 ps max         within 60 ps of each
clk_quarter       80 ps max    420 ps max         other
clk_ring          80 ps max    --                 --
================  ===========  =================  ====================

In the shift mode clk_scan enters at the clk_ref pin and reaches every sink
of the three core trees through the open gates. Its skew is therefore the
skew within the domains plus the spread between them, up to 80 + 60 ps by
the targets above, and it carries no target of its own. The sign-off
command holds the register clock pins of every clock, clk_scan included, to
80 ps.

9 Timing budgets
================

Timing is checked at SS 0.63 V 100 C with 5% derates on cells and nets and a
10% derate on the macros, and hold also at FF. Every path among clk_ref,
clk_half and clk_quarter is timed as synchronous, with no false path,
multicycle path or clock group among them. The paths that set the floorplan
are listed in the following table.

===================================  ======================  ================  ==========================================
Path                                 Clocks                  Time              Plan
===================================  ======================  ================  ==========================================
lane accumulate loop                 clk_ref                 1017 ps           one 32-bit add and a select after it
tap pin to tap flop                  clk_half                714 ps less       flops beside the pins, hold buffers
                                                             uncertainty       against the divided tree
lane read register to engine         clk_ref to clk_half     1017 ps           engine between the register-file rows
engine address to register file      clk_half to clk_ref     1017 ps           registered at both ends
capture write register to SRAM       clk_ref                 1017 ps           write register beside the buffer
weight register to pin               clk_quarter             2239 ps less      registers beside the pins
                                                             uncertainty
===================================  ======================  ================  ==========================================

The configuration and status crossings between clk_ring and clk_quarter
carry a maximum delay of 2 ns with the latency of both clocks ignored, which
keeps the held data settled well inside the two-stage synchronizer's
latency. The reset inputs are bounded at 500 ps to their synchronizers. In
the shift mode ``scan_en`` is bounded at 10 ns, one clk_scan period, to the
ring flip-flops' SE pins, since the tester changes it only while clk_ring is
held (Interface, section 2).

The func constraints carry one exception inside a clock, a false path to the
SI pin of every scan flip-flop. Its proof is the cell's function. A mux-D scan
flip-flop stores SE ? SI : D, and in the func mode ``scan_en`` drives every
SE pin with a constant 0 (case analysis in the constraints, and a tied-low
port in the chip's functional mode), so no value at SI can reach a flip-flop
output. The chains are timed in the shift mode against clk_scan.
