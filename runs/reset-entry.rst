==========================================
Reset Entry of the Ports: Cases and Fixes
==========================================

signoff-4's gate-level bench failed from random start 3 with ``wt_valid``
high 12 clk_ref edges into the power-up reset (``runs/signoff.rst``). This
record gives the reset-entry cases that were added, what they showed, the
changes that followed and the stages that ran again.

1 Directed reset entry
======================

The bench run ``test=reset_entry`` asserts ``rst_n`` (with ``ring_rst_n``)
in each of the four divider phases at six points of the block sequence, 24
cases in all. The bench sees only the ports, so each reset falls a fixed
number of clk_ref edges after an event at the ports. The offsets were
found in a traced build of the bench that printed the internal state when
``rst_n`` fell; that probe is not part of the committed bench. The offsets
for phase 0 and the state seen are given in the following table. Phases 1
to 3 add 1 to 3 edges, and all four phases showed the same state.

========================  ==============  ===========  ======================================================
Case                      Event           Offset       State when rst_n fell
========================  ==============  ===========  ======================================================
weight burst              chain-0 write   24           estimator writing, chain 7 on the port
estimator CORDIC          last tap beat   21,212       estimator in its CORDIC, chain 7, step 7
estimator division        last tap beat   21,532       estimator in its delay division, chain 7
estimator waiting         last tap beat   16,228       estimator idle, engine iteration 3, step 131 of 256
engine last iteration     last tap beat   18,316       engine iteration 7, step 131
array absorbing           last tap beat   7,172        array absorbing pair 63 of 128, buffer full
========================  ==============  ===========  ======================================================

Each case checks every weight written after ``rst_n`` falls against the
next write that the model gives for the block in flight, checks that no
other weight appears, and checks ``wt_valid`` low from edge q + 8 of the
specification's bound until the first weight after the reset, with q found
from ``wt_phase``. In the burst case chains 0 to 9 (phases 0 and 1) or 0 to
10 (phases 2 and 3) were written before the estimator's reset, each equal to
the model's. No wrong, repeated or partial weight reached the port in any
case.

2 Assertions that fired
=======================

On the RTL as it stood at release candidate 1.0-rc1, ``test=reset_entry``
tripped two of the units' own assertions, 16 times. The estimator's check
that ``result_valid`` stays high while it works fired in the CORDIC and
division cases in phases 2 and 3 (182,479, 206,467, 279,392 and 303,702
ns, each about 10 ns after ``rst_n`` fell). The engine's check that
``matrix_ready`` stays high while it is busy fired in the waiting and
last-iteration cases in every phase. The array takes the reset from
clk_ref edge 3 and the engine by edge 8, so the engine's input falls while
it still runs, and the engine's ``result_valid`` falls while the estimator
still runs. The weights were right in every case, so the checks were wrong
and not the design.

Both checks were moved into ``rtl/rcal.sv`` as concurrent assertions that
are disabled while the clk_ref synchronizer's output is high. The flow's
synthesis ignores assertions, and the netlist it wrote from the changed RTL
is byte-identical to route-7's (SHA-256 ``2b6119e2...``). A first form of
the checks, as two procedural blocks in ``rtl/rcal.sv``, gave a netlist of
equal function with other internal names (SHA-256 ``7d2c8a59...``), because
Yosys numbers its internal nets across the empty processes that the ignored
assertions leave; that form was not kept.

3 The bound in the bench
========================

The bench's bound of 12 edges was an error of the bench. The specification
now states the reset entry of each port (Specification, section 2.4), and
the bench checks ``wt_valid`` at exactly q + 8 and ``ring_out_valid`` at
clk_ring edge 3. The tap and slot-strobe bounds cannot be seen at the ports,
since everything that they accept is cleared, so ``make reset_states``
checks them on the flip-flops: slot strobe from clk_ref edge 3 and the tap
port from edge h + 4, exactly, on all 114 reset entries of the four reset
runs. In those runs no strobe or beat was offered across a bound, so the
bounds are checked through the flip-flops' reset edges and not by traffic
dropped at the ports.

``make reset_mutant`` builds the bench on a copy of the RTL whose clk_quarter
synchronizer has a third stage. ``test=reset_entry`` kills it with
``wt_valid high after edge 12 of a reset in phase 0, low from edge 12``.

4 Power-up states and random starts
===================================

``make reset_states`` runs the bench inside a wrapper that sets power-up
states in the RTL's flip-flops before the first clk_ref edge and switches
the assertions on at 69.173 ns, once both resets have risen and every
domain's synchronizer output is low. The results are given in the following
table (bench file SHA-256 ``03ca244e...``).

=======================================================  =====  ======
Step                                                     Runs   Failed
=======================================================  =====  ======
39 power-up states, each from zeros and from ones        78     0
reset entry in reset_start, reset_phases, reset_traffic  8      0
and reset_entry (114 entries), zeros and ones
random starts, seeds 1 to 2,000, the ten runs in turn    2,000  0
=======================================================  =====  ======

The power-up states are the 16 combinations of divider count and gate
enables, four states of the reset-delay shift register (top bit 0 or 1, the
rest 0 or 1), the four states of each of the four synchronizers, and the
estimator writing (chain 7), in its last update and in its division, each
with ``wt_valid`` high. With the bench of release candidate 1.0-rc1 the
same wrapper failed 15 of 2,000 random starts, each with ``wt_valid high
while the core is in reset`` at 12.207 ns, and the writing and last-update
states; with the corrected bench none failed.

5 Stages that ran again
=======================

The changed RTL reran synthesis only, with an identical netlist. Before the
final form of the checks was in place, a make run synthesized the first
form and rebuilt scan to the clock tree with that netlist; it was stopped
in global routing, before ``groute.odb`` was written. The stages were then
rebuilt from the final RTL: the netlist, ``place.odb`` and ``cts.odb`` came
out byte-identical to route-6's, but ``groute.odb`` differed in its bytes
from the one it replaced, so detailed routing ran again (route-8,
``runs/route.rst``). Its ``route.odb`` is byte-identical to route-7's, so
the ECO and the finishing stage did not run again, and the final database
of eco-5 stands.
