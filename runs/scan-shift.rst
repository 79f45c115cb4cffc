===================================
Scan Shift Simulation of the Chains
===================================

1 Check
=======

The placed design carries 10,804 mux-D scan flops (SDFHx1) on 16 core chains
and one ring chain. ``tests/scan/run.sh`` writes the netlist of a database
with OpenROAD, builds cell models with Yosys ``read_liberty`` from the LVT and
SLVT SS Liberty files, traces every chain from SI back to QN through buffers
and inverters, and simulates a shift in Icarus with ``scan_en`` held at 1 and
both resets held released. A PRBS31 pattern from its own seed enters every
chain for the longest chain plus 64 cycles at 10 ns. The testbench finds, for
each chain, the delay and polarity at which every later ``scan_out`` sample
equals the input, and the script compares them with the chain as stitched.

A chain passes when all of the following hold:

* the stitched length (the core flops on clk_ref split evenly over the 16
  core chains as the stitch script splits them, and every clk_ring flop on the
  ring chain) equals the traced length from ``scan_in`` to ``scan_out``,
* the measured shift delay equals that length in cycles,
* the measured polarity equals the parity of the inversions along the chain
  (one for every QN, one for every inverter on a link).

Every scan flop must also lie on exactly one chain.

2 Result on the Placed Database
===============================

The command and its output on ``build/flow/place.odb`` are given below. The
run took 2 min 14 s on one thread (OpenROAD with four).

.. code-block:: text

   $ tests/scan/run.sh
   chain   ports                          stitched   traced  shifted  polarity  result
   core 0  scan_in[0] -> scan_out[0]           657      657      657  inverted  PASS
   core 1  scan_in[1] -> scan_out[1]           657      657      657  inverted  PASS
   core 2  scan_in[2] -> scan_out[2]           657      657      657  inverted  PASS
   core 3  scan_in[3] -> scan_out[3]           657      657      657  inverted  PASS
   core 4  scan_in[4] -> scan_out[4]           657      657      657  inverted  PASS
   core 5  scan_in[5] -> scan_out[5]           657      657      657  inverted  PASS
   core 6  scan_in[6] -> scan_out[6]           657      657      657  inverted  PASS
   core 7  scan_in[7] -> scan_out[7]           657      657      657  inverted  PASS
   core 8  scan_in[8] -> scan_out[8]           657      657      657  inverted  PASS
   core 9  scan_in[9] -> scan_out[9]           657      657      657  inverted  PASS
   core 10 scan_in[10] -> scan_out[10]         657      657      657  inverted  PASS
   core 11 scan_in[11] -> scan_out[11]         657      657      657  inverted  PASS
   core 12 scan_in[12] -> scan_out[12]         657      657      657  inverted  PASS
   core 13 scan_in[13] -> scan_out[13]         657      657      657  inverted  PASS
   core 14 scan_in[14] -> scan_out[14]         657      657      657  inverted  PASS
   core 15 scan_in[15] -> scan_out[15]         657      657      657  inverted  PASS
   ring    scan_ring_in -> scan_ring_out       292      292      292  true      PASS
   SCAN PASS

The lengths agree with the stitch lines of the placement log (``chain 0 657
flops`` to ``chain 15 657 flops``, ``ring chain 292 flops``). The core chains
have an odd number of QN stages and shift inverted, and the ring chain has an
even number and shifts true. The port buffers on ``scan_in`` and ``scan_out``
add no inversion.

3 Failing Cases
===============

Two broken copies of the netlist were made in ``/tmp/scan/`` and checked with
the same script. Both fail, as the following table shows.

==============  ================================================  =========  =========
Copy            Change                                            Exit code  Result
==============  ================================================  =========  =========
``cut_si.v``    SI of flop 301 of core chain 5 left unconnected   1          SCAN FAIL
``swap_si.v``   SI nets of flop 101 of core chain 3 and flop 401  1          SCAN FAIL
                of core chain 9 exchanged
==============  ================================================  =========  =========

The cut SI gives an unknown value in the simulation from flop 301 on, so
``scan_out[5]`` never shows the pattern. The trace stops after 300 flops and
the 357 flops beyond the cut are on no chain:

.. code-block:: text

   $ tests/scan/run.sh /tmp/scan/cut_si.v
   core 4  scan_in[4] -> scan_out[4]           657      657      657  inverted  PASS
   core 5  scan_in[5] -> scan_out[5]           657      300     none  -         FAIL (u_array.g_lane[0].u_lane.sum_real[6]$_DFF_P_ does not reach scan_out[5])
   core 6  scan_in[6] -> scan_out[6]           657      657      657  inverted  PASS
   problem: 357 scan flops on no chain: u_array.g_lane[0].u_lane.read_data[8]$_DFFE_PP_ (SI unconnected), ...
   SCAN FAIL

The exchanged links join the head of chain 3 to the tail of chain 9 and the
reverse, so ``scan_in[3]`` reaches ``scan_out[9]`` after 357 flops and
``scan_in[9]`` reaches ``scan_out[3]`` after 957. Neither output shows its own
input:

.. code-block:: text

   $ tests/scan/run.sh /tmp/scan/swap_si.v
   core 3  scan_in[3] -> scan_out[3]           657      357     none  -         FAIL (u_engine.product_sum[0][666]$_DFFE_PP_ does not reach scan_out[3])
   core 9  scan_in[9] -> scan_out[9]           657      957     none  -         FAIL (u_array.g_lane[2].u_lane.read_data[2]$_DFFE_PP_ does not reach scan_out[9])
   SCAN FAIL

A missing input or tool also ends in ``SCAN FAIL`` with exit code 1
(``no input /tmp/scan/none.odb``).

4 Limits
========

The simulation has no delays, so it shows connectivity, order and polarity
only. Hold on the chain links, including the hops between clk_ref, clk_half
and clk_quarter flops, is left to the timing of the shift mode. Capture cycles
are not simulated. The expected lengths follow the even split of the stitch
script, so a different split in that script must be matched here. The clock
gate model is written by hand, since ``read_liberty`` leaves out every ICG
cell, and TAPCELL, the only cell without a function, is an empty module.
