=====================================
Area and Power of Release 1.0 by Unit
=====================================

Release 1.0 (commit ``d72b1d4``) synthesizes to 82,401 standard cells and
eight macros, against the specification's estimate of about 50,000 cells.
This record breaks that netlist down by unit and, within the
power-iteration engine and the estimator, by kind of logic, gives the
power of each unit at the workload's activity, and plans the changes that
recover area and power without changing the function.

1 Method
========

``scripts/area_breakdown.py`` reads the synthesized netlist, which is
flat. Flip-flops keep the names of their registers. Every other cell is
attributed to the registers whose inputs it reaches before the next
flip-flop or macro. A cell that reaches the registers of one unit belongs
to that unit; one that reaches several units is counted as shared between
units. Within the engine and the estimator each register is given a kind
by what its input logic does (a table in the script): storage registers,
whose input logic is their load multiplexers, result selection, arithmetic
and control. The scan multiplexers are inside the scan flip-flops, so they
add area (SDFHxN over DFFHQNxN) but no cells. Areas are the Liberty areas.

Power comes from ``scripts/unit_power.sh``, which writes the netlist of a
database, runs the bench's workload on it with Verilator and a SAIF trace,
and reports the power of each instance in OpenROAD at the typical corner.
Release 1.0 has no routed database on this machine, so its power was taken
on the placed database of the same netlist (run place-r10, the stages to
placement with the scripts of ``d72b1d4``) with wire parasitics estimated
from placement. A placed database has no clock tree, so the clocks are
ideal, and the tree's power, the routed wires and the switching of the
macro outputs (whose bus pins the SAIF did not annotate) are left out.
98.6% of the pins were annotated. The total is 19.93 mW against 53.31 mW
in the sign-off power check of signoff-5, so the table gives each unit's
share of the logic's power, not its whole power. Propagated clocks on the
untreed nets would read 53.4 mW, because every flip-flop then sees an
11 ns clock slew, far outside the Liberty tables, so that reading was not
used. The figures were made with these commands (``LIB`` being the kit's
NLDM folder)::

    scripts/unit_power.sh build/r10/place.odb build/r10_power
    python3 scripts/area_breakdown.py build/r10/1_synth.v \
      --libs "$LIB/asap7sc7p5t_*_[LS]*VT_SS_nldm_*.lib*" "$LIB/fake*.lib" \
      --power build/r10_power/instances.txt

2 Units
=======

The following table gives each unit of release 1.0. A lane includes its
register file and the capture buffer its five SRAMs.

==========================  ======  ======  ======  =========  ========
Unit                        Cells   Flops   Logic   Area um2   Power mW
==========================  ======  ======  ======  =========  ========
power-iteration engine      29,500   5,582  23,918    4,081.2     2.120
estimator                   16,584   1,635  14,949    1,903.2     0.517
tap capture                  7,067     791   6,276      906.0     0.201
correlation lane 0           6,238     345   5,892      954.7     3.913
correlation lane 1           6,219     303   5,915      946.0     3.858
correlation lane 2           6,105     303   5,801      936.7     3.870
correlation array control    3,412   1,026   2,386      511.7     1.217
capture buffer               1,119     338     776    3,614.3     1.390
ring and configuration       1,981     485   1,496      279.7     0.105
clocks, resets, top level       80      34      46       14.1     0.233
shared between units         3,640       0   3,640      212.4     0.405
driving no register            464       0     464       22.4     0.023
placement buffers and ties      --      --      --         --     2.083
total                       82,409  10,842  71,559   14,382.3    19.934
==========================  ======  ======  ======  =========  ========

The cell counts include the eight macros. The engine and the estimator
hold 56% of the cells and 67% of the flip-flops but only 13% of the
logic's power, since the engine works about 4,400 of the 18,673 clk_ref cycles
of a block and the estimator less. Their flip-flops draw most of it
(1.16 mW), because a flip-flop's clock pin switches on every edge whether
or not it loads. The lanes draw 58%.

3 Power-iteration engine
========================

The engine holds 5,582 of the block's 10,842 flip-flops. The next table
gives its logic by kind.

==================  ======  =========  ========
Kind                Cells   Area um2   Power mW
==================  ======  =========  ========
flip-flops           5,582    1,627.7     0.718
scan multiplexers        0      406.9     --
load multiplexers   12,544    1,174.0     0.049
result selection       363       33.0     0.035
arithmetic          10,244    1,181.8     1.277
control                767       64.7     0.041
==================  ======  =========  ========

Control includes 288 cells shared between registers of different kinds.
The flip-flops hold the following registers, with the logic that feeds
each.

==============================  ======  ======  =========  ========  =============================================
Register                        Flops   Logic   Area um2   Power mW  Holds
==============================  ======  ======  =========  ========  =============================================
``result_lag_zero``              1,024   2,297      512.2     0.083  lag-zero correlation of each chain
``result_lag_minus``             1,024   2,299      512.1     0.083  lag-minus correlation of each chain
``result_lag_plus``              1,024   2,298      512.2     0.083  lag-plus correlation of each chain
``product_sum``                  1,344   3,117      696.5     0.127  the 16 products of one iteration, 42-bit I, Q
``vector``                         576   2,218      374.8     0.137  the 16 vector components, with the renormalize
four products                      144   7,341      933.3     1.087  the four 18 x 18 products of the complex MAC
``accumulate_real``, ``_imag``      84     919      112.7     0.097  the row accumulators
``captured_data``                   64     363       51.6     0.084  the lane read data, selected among the lanes
==============================  ======  ======  =========  ========  =============================================

The three result registers are copies of the lane files' lag correlations
(48 entries of 64 bits), loaded in the engine's result pass and held until
the estimator acknowledges the block. With their load multiplexers they
are 9,966 cells. ``product_sum`` keeps every product at its full 42 bits,
although the renormalize keeps only the 17 bits below the block's largest
magnitude.

4 Estimator
===========

The estimator's logic is given by kind in the following table.

==================  ======  =========  ========
Kind                Cells   Area um2   Power mW
==================  ======  =========  ========
flip-flops           1,635      476.8     0.443
scan multiplexers        0      119.2     --
load multiplexers    3,342      296.2     0.012
result selection     6,305      595.9     0.019
arithmetic           4,836      496.8     0.042
control                466       37.6     0.001
==================  ======  =========  ========

Result selection is the operand multiplexer that picks one of 64 result
words (the vector and three lag correlations of 16 chains), in halves, for
the CORDIC. The load multiplexers are those of the smoothing state, 15
entries of 57 bits (855 flip-flops). The CORDIC, the divider and the delay
terms make up the arithmetic.

5 Planned changes
=================

Each change keeps every cycle of the block sequence, so the weight writes
stay bit-exact with the reference model and absorb_lane_cycles stays at
43,032 (14,344 cycles x 3 lanes) against the goal of 44,000. The expected
savings follow from the tables above.

A. Result file
--------------

The engine writes the 48 lag correlations into a ninth macro, a
fakeregfile_64x64 written on clk_half in the result pass and read on
clk_quarter by the estimator, one word per CORDIC run. The file's read is
issued as the CORDIC run before it ends, so the word is on the file's
output in the fetch that follows, and the estimator keeps its cycle
timing. The vector stays in the engine's ring, which the iteration needs.

This removes the 3,072 result flip-flops with their 6,894 cells of load
logic and the lag part of the estimator's selection (about 5,000 of its
6,305 cells, the vector's 16-way selection staying). About 15,000 cells and
2,300 um2 are expected to go, and 229 um2 of macro with two clock gates
come in. The new macro's clock pins are gated by its write and read
enables, so it draws clock power only in 48 write and 45 read edges a
block. The IR-drop budget carries it at 2.5 mW like the three lane files.
At ideal clocks the removed registers draw 0.27 mW. The larger part of
the saving is expected in the clk_half tree, which loses 3,072 of its
sinks; the placed database has no tree, so only the routed sign-off
figure can show it.

B. Narrow product store
-----------------------

Each product is kept as c >>> e with e = max(0, bitlen \|c\| - 17), in
18-bit I and Q with a 5-bit exponent, 41 bits instead of 84. The
renormalize shifts by the block shift less e. Since the block shift is at
least bitlen \|c\|, the result is the same in every bit (specification,
section 3.4). The model test ``test_stored_products_renormalize_exactly``
checks the identity on limit values and on 1,640 random vectors of every
width. This removes 688
flip-flops and about half of the store's 3,117 load cells, and shortens
the renormalize shifter from 59 to 35 bits, against one priority encoder
and two 42-bit shifters at the row's end. About 1,800 cells are expected
to go, with about half of the store's 0.13 mW at ideal clocks and 688
sinks of the clk_half tree.

C. Three-product multiply
-------------------------

The complex MAC forms c(a + b) - b(c + d) and c(a + b) + a(d - c) with
three 19 x 19 multipliers instead of four 18 x 18, and the conjugate below
the diagonal negates b ahead of the multipliers instead of choosing signs
after them (``test_three_product_multiply_exact``). One multiplier of
about 1,850 cells goes and three 19-bit pre-adders with wider multipliers
come in, so about 1,000 cells are expected to go. The four products draw
1.09 mW, the engine's largest share, so about a quarter of that is
expected to go.

Considered and not planned
--------------------------

* Reading the lag correlations from the lane files on demand. Each lane
  file holds 56 of its 64 words, so it has no second half in which the
  next block could fill, and holding the matrix until the estimator ends
  would delay the next block's absorb.
* The vector in the result file. The result pass writes the lag-zero
  words in the same steps as the vector components, so 16 more steps (or
  a second write port) would be needed and the weight writes would move.
  Only the vector's 16-way selection in the estimator (about 1,200 cells)
  would go.
* The smoothing state in a macro. It would be a tenth macro, beyond the
  nine of the plan, and the state must be cleared by reset.
* Three-product multipliers in the lanes. The lanes' multiply stage is one
  clk_ref cycle, and the pre-adders would sit on that path.

6 Results
=========

The three changes were made one at a time, each with the bench on RTL
passing all ten runs with the same figures (absorb 14,344 cycles, block
period 18,673 cycles). The synthesized cell counts are given in the
following table.

================================  ===========  ========  =================
Step                              Cells        Saved     Expected
================================  ===========  ========  =================
release 1.0                       82,401       --        --
A, result file                    65,122       17,279    about 15,000
B, narrow product store           63,270        1,852    about 1,800
C, three-product multiply         62,292          978    about 1,000
================================  ===========  ========  =================

The following table gives the units of the new netlist (``0904113``) by
the same method, with power on its placed database (run place-6), ideal
clocks and placement parasitics as in section 2. Spare cells are not in
the synthesized netlist.

==========================  ======  ======  =========  ========  ==================
Unit                        Cells   Flops   Area um2   Power mW  Release 1.0 cells
==========================  ======  ======  =========  ========  ==================
power-iteration engine      17,134   1,788    2,152.9     2.027  29,500
estimator                   10,517   1,635    1,359.6     0.497  16,584
tap capture                  6,977     791      898.3     0.286   7,067
correlation lanes 0 to 2    18,518     951    2,827.9    11.613  18,562
correlation array control    3,412   1,026      512.1     1.212   3,412
capture buffer               1,119     338    3,614.3     1.389   1,119
result file                      4       2      229.9     0.142  --
others and shared            4,620     519      460.0     0.756   6,165
total                       62,301   7,050   12,054.9    17.924  82,409
==========================  ======  ======  =========  ========  ==================

At ideal clocks the logic's power fell from 19.93 to 19.6 mW (with the
placement buffers). The removed registers account for most of it. The
three-product multiply did not save power: its three products draw
1.16 mW against 1.09 mW for the four, since the pre-adders add switching
ahead of the multipliers. The routed figure of the sign-off power check,
which carries the clock trees, fell from 53.31 mW (signoff-5) to
51.09 mW (signoff-6). Of the 51.09 mW, 32.52 mW is the macros' own
Liberty power, which the three changes do not reduce (the result file
adds 0.14 mW at the workload). The logic, the flip-flops and the clock
trees draw 18.57 mW. Release 1.0's split between macros and logic was not
recorded, so the logic's share of the 2.22 mW saved is not known.

The best figure is 62,292 cells, 25% above the estimate of about 50,000.
What remains is the function's own logic. The lanes (18,518 cells) are
fixed by the architecture's one-cycle accumulate loop and by throughput.
In the engine the three multipliers (7,757 cells), the vector ring the
iteration needs (576 flip-flops) and the narrowed product store (656)
remain. In the estimator the CORDIC, the divider and the smoothing state
(855 flip-flops, which reset must clear) remain. The cuts of section 5
that were not planned would save about 1,200 cells (vector selection,
moving the weight writes) and about 3,500 (smoothing state, a tenth
macro), and each would change the weight timing or the memory plan.
