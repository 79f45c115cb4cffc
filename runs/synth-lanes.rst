=====================================
Synthesis at Four and Three Lanes
=====================================

The first synthesis of the full RTL (ORFS Yosys at the WC corner, LVT first
with SLVT, plain adders, ``-noabc``) at the planned ``LANES`` = 4 gave 85,758
cells, against the plan's estimate of about 50,000. The same flow at
``LANES`` = 3 gave 81,099 cells. Five lanes would add one more lane of about
4,700 cells, so three lanes come nearest the estimate and were chosen. No
function was added or removed to reach a size.

The synthesis report lines were as follows.

.. code-block:: text

   LANES = 4                                LANES = 3
   85758 1.51E+04 cells                     81099 1.43E+04 cells
   11120 3.24E+03   DFFHQNx1_ASAP7_75t_L    10829 3.16E+03   DFFHQNx1_ASAP7_75t_L
       5 3.44E+03   fakeram_256x64              5 3.44E+03   fakeram_256x64
       4  917.296   fakeregfile_64x64           3  687.972   fakeregfile_64x64
   Chip area: 15067.5                       Chip area: 14250.5

The estimate was exceeded mainly by the power-iteration engine's result
registers (48 entries of 64 bits for the estimator, 3,072 flip-flops), its
42-bit result vector, and the estimator's select over the engine's results.
These are in the plan's data flow and were kept.

At three lanes the absorb time is 256 x 56 + 8 = 14,344 clk_ref cycles, so
the throughput figure ``absorb_lane_cycles`` is 43,032 against the limit of
44,000 (bench run ``test=workload``, which printed ``FIGURE absorb_cycles
14344`` and ``FIGURE lanes 3``). The bench passed at both sizes.

The clk_ref accumulate loop and the lane multipliers were not yet timed after
placement when this choice was made.
