===========================================================
Maizuru-RCAL Receive Reciprocity Tracker: Integration Notes
===========================================================

1 Block
=======

The receive reciprocity tracker (``rcal``) is delivered as one hard block in
ASAP7. The chip carries four identical instances, one for each group of 16
receive chains. Each instance takes samples from its group's uplink DFE,
writes weights to the beamformer, takes the slot strobe and joins the
register ring. The outline is a rectangle of about 3:2 with its long side
west to east, and its exact size is given by the LEF view. The ports and
registers are specified in Maizuru-RCAL Receive Reciprocity Tracker:
Interface (the Interface below), and the function, clocks and resets in
Maizuru-RCAL Receive Reciprocity Tracker: Specification (the Specification
below).

The interfaces are placed on the edges given in the following table.

==================  ======  ==============================================
Interface           Edge    Ports
==================  ======  ==============================================
DFE tap             west    tap_iq, tap_valid, tap_grp, tap_phase
weight port         east    wt_valid, wt_chain, wt_gain, wt_angle,
                            wt_delay, wt_phase
slot strobe         south   slot_strobe
core clock, reset   south   clk_ref, rst_n
core scan           south   scan_en, scan_in, scan_out
register ring       north   ring_in_valid, ring_in_data, ring_out_valid,
                            ring_out_data
ring clock, reset   north   clk_ring, ring_rst_n
ring scan           north   scan_ring_in, scan_ring_out
==================  ======  ==============================================

2 Clocks
========

2.1 Clocks at the boundary
--------------------------

Two clock ports enter the block, as listed in the following table.

========  ===========  ===========  ==========  ===================================
Port      Clock        Mode         Frequency   Source
========  ===========  ===========  ==========  ===================================
clk_ref   clk_ref      func         983.04 MHz  chip clock generator
clk_ref   clk_scan     shift        100 MHz     test clock
clk_ring  clk_ring     func, shift  100 MHz     ring clock, asynchronous to clk_ref
========  ===========  ===========  ==========  ===================================

The divided clocks clk_half (491.52 MHz) and clk_quarter (245.76 MHz) are
made inside the block and are not brought out. A two-bit phase counter on
clk_ref drives two integrated clock gates, which are placed at the root of
the clock tree beside the clk_ref entry. Both divided clocks rise with
clk_ref. The functional SDC defines them as generated clocks at the gate
outputs (edges 1 2 5 and 1 2 9 of clk_ref), and a flat timing run at the top
needs the same definitions.

2.2 Insertion delay and skew
----------------------------

The block's clock targets and measured figures are given in the following
table. The insertion delays of all three domains lie within 60 ps of each
other at both corners. The top balances its clk_ref tree against the
insertion delay that the Liberty views give.

===========  ==============  ========  =====================  =====================
Domain       Insertion       Skew      Measured at SS         Measured at FF
===========  ==============  ========  =====================  =====================
clk_ref      350 ps or less  80 ps     not yet measured       not yet measured
clk_half     420 ps or less  80 ps     not yet measured       not yet measured
clk_quarter  420 ps or less  80 ps     not yet measured       not yet measured
===========  ==============  ========  =====================  =====================

2.3 Phase outputs
-----------------

The DFE and the beamformer run on clk_ref and find the divided clocks' edges
from two registered clk_ref outputs. ``tap_phase`` is high in each clk_ref
cycle that ends on a clk_half rising edge, and ``wt_phase`` in each cycle that
ends on a clk_quarter rising edge.

The DFE loads its tap output registers on the clk_ref edge that ends a
``tap_phase`` cycle, so each beat is launched on a clk_half edge and held for
one clk_half period. The beamformer takes ``wt_valid`` and the weight fields
on the clk_ref edge that ends a ``wt_phase`` cycle, which is a clk_quarter
edge.

The divider restarts in phase 0 after every core reset, and while ``rst_n``
is low both flags are high in every cycle. The neighbours must therefore
follow the flags and never a phase count of their own.

The Liberty views refer every arc to the clk_ref and clk_ring pins, because
the divided clocks are internal. A top that is timed with these views gives
the tap paths two clk_ref cycles and the weight paths four by multicycle
paths, each with the phase flag as its written reason, or times these paths
flat from the block's netlist, SPEF and functional SDC.

3 Resets
========

The block has two resets, listed in the following table. Both are active low.

==========  ==============================  ============================  =============
Reset       Clears                          Minimum low time              Clock running
==========  ==============================  ============================  =============
rst_n       clk_ref, clk_half, clk_quarter  32 clk_ref cycles (32.6 ns)   clk_ref
ring_rst_n  clk_ring                        4 clk_ring cycles (40 ns)     clk_ring
==========  ==============================  ============================  =============

Each reset enters every domain that it clears through a two-stage synchronizer
without an asynchronous clear, so assertion and release both take effect on a
clock edge of the domain. The reset pins need no timing relation to any
clock, but the named clock must run for the whole reset. While ``rst_n`` is
low the divided clocks run at the clk_ref rate, so every core domain takes
its reset.

Either reset may be asserted alone, at any time and in either order, and a
chip reset may drive both together. The Specification, section 2.4, gives
what each does to the block. While the logic behind a port is in reset, the
port accepts nothing: tap beats and slot strobes are ignored, ``wt_valid`` and
``ring_out_valid`` are low, and ring flits are dropped.

After ``rst_n`` rises, the ring side sends the configuration to the core
again, and a slot strobe is first accepted about 100 ns after the rising
edge. After ``ring_rst_n`` rises, the ring node takes flits from the fourth
clk_ring rising edge. The Interface, section 4, gives both limits.

A block whose ring side is in reset drops every flit, including flits for
the other blocks on the ring. The ring master should send no flit until the
ring resets of all four blocks have ended, which is simplest when one source
drives every ``ring_rst_n``.

4 Register ring
===============

The four blocks are connected in a ring on clk_ring. The master drives
``ring_in_valid`` and ``ring_in_data`` of the first block, each block's
``ring_out_valid`` and ``ring_out_data`` drive the next block's inputs, and the
last block's outputs return to the master.

A block is addressed by its position on the ring, so the four instances need
no strap pins and all return the same ID (0x5243). The ``hops`` field of a
flit counts the nodes still to be passed before the target. The block next
to the master is therefore reached with hops = 0, the second with hops = 1,
and so on. The target executes the access and sets ``ack``, and the other
nodes pass the flit on. Each node holds a flit for exactly one clk_ring
cycle, so a flit comes back to the master four cycles after it enters the
first block, plus any stages that the top adds between the blocks. A flit
that returns with ``ack`` clear has reached no block. The flit format and the
register map are given in the Interface, section 3.

5 Port budgets
==============

The port budgets that the top budgets against are given in the Interface,
section 2 (Port timing). They count
from the mean clock arrival at the block's port registers. The block's
constraints drive every input through a BUFx4_ASAP7_75t_R and load every
output with 10 fF (Interface, section 1), so the top's drivers must be at
least this strong and its loads no larger.

``slot_strobe`` is sampled on clk_ref without a synchronizer, so the top
drives it from a clk_ref register. The tap inputs are driven from the DFE's
clk_ref registers as described in section 2.3, and the ring ports from the
neighbouring ring nodes or the master on clk_ring.

6 Hand-off views
================

The block is handed over in the views listed in the following table.

=======  ========================================================
View     Content
=======  ========================================================
GDS      final layout
LEF      outline, pins, obstructions, supply pins on M9
Liberty  one view for each corner (SS, TT and FF)
netlist  final Verilog netlist, with the scan chains stitched
SPEF     parasitics extracted from the final layout
SDC      one file for each mode (func and shift)
=======  ========================================================

Each Liberty view is written in a session of its own, with only its corner
loaded. With several corners loaded, the fast view takes the slow corner's
clock-to-output delay, which would hide hold misses at the top. The views are
written from an SDC without a driving cell on the clock port, because the
timing-model writer adds that cell's delay to every arc.

The kit has no layout for fakeram_256x64 or fakeregfile_64x64, so the GDS
holds no layout for the nine macros. Both macros have only a typical timing
view and carry a 10% delay derate, so every figure that depends on them,
those of the Liberty views included, is an estimate.

For a flat timing run, the top reads the block's netlist and reads its SPEF
once for each of the four instances, with that instance's path.

7 Power
=======

The block's supply pins (VDD and VSS) are on M9. Signals inside the block use
M1 to M7, and its power grid uses the M1 and M2 rails and straps on M8 and
M9. The top connects its own grid to the block's M9 pins.

The static IR-drop limit is 3% of the supply on each rail for the chip as a
whole. The drops of the two levels add, so the block's own drop, from its M9
pins to its cells, counts against that 3%, and the top's grid has what
remains. The block's drop is computed at the workload's Liberty power with
3 mW added for each fakeram_256x64 and 2.5 mW for each fakeregfile_64x64.
The block's share is given in the following table.

=====  ====================  ========================
Rail   Block's own drop      Left to the top's grid
=====  ====================  ========================
VDD    not yet measured      not yet known
VSS    not yet measured      not yet known
=====  ====================  ========================

8 Scan
======

The block has two modes, selected by ``scan_en``. In the func mode
``scan_en`` is held at 0. In the shift mode ``scan_en`` is 1, the ``clk_ref``
port carries the 100 MHz scan clock, the divider counter holds, and both
divider gates and every macro clock gate are forced open through their test
enable, so every core flip-flop shifts on clk_scan. The ring flip-flops shift
on clk_ring, which must therefore run during shift as well.

There are 16 core chains, from ``scan_in[k]`` to ``scan_out[k]``, and one ring
chain from ``scan_ring_in`` to ``scan_ring_out``. The first stage of every
synchronizer and the divider counter are left off the chains. The chains
shift through the inverting output of the SDFH scan flop, so whether a chain
delivers its data inverted depends on its length, which the stitched netlist
gives.

The scan ports exist in the RTL with the outputs tied low, and the chains are
stitched in layout. An RTL simulation at the top therefore sees ``scan_out``
and ``scan_ring_out`` low, and only the netlist carries the chains. The scan
port budgets are in the Interface, section 2.
