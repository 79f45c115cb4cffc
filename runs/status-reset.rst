=====================================================
Status Copy Through a Core Reset, and scan_en Timing
=====================================================

Release 1.1 had two faults. A status read during a core reset could return
a mix of cleared and uncleared counters. The shift mode's ``scan_en`` budget
was never timed. This record gives the test that shows the first fault, the
repair, the change to the shift constraints, and the runs that followed.

1 Status copy during a core reset
=================================

The bench run ``test=status_reset`` (commit ``3d40751``) captures block 0,
sends two stray tap beats (``BEAT_ERRORS`` 2), reads the settled status
registers 0x08 to 0x10 and then holds ``rst_n`` low for 320 clk_ref cycles. A
read on every clk_ring edge while ``rst_n`` is low must return the value read
before the fall. The fall comes 0 to 119 clk_ref edges after the status reads,
one edge later in each of 120 rounds, which covers more than one status
refresh (every 6 to 8 clk_ring cycles). After the release every register must
read its old value or 0, never an old value after a cleared one, and all must
read 0 within 2 us.

On the RTL before the repair (the parent of ``d0c23c2``) the run failed on
5 of 120 falls and the other ten runs passed:

.. code-block:: text

   MISMATCH at 115193.333 ns: core reset 3 clk_ref edges after the status reads: 16 wrong reads,
     first BEAT_ERRORS read 0000 at edge 46 of the reset, 0002 before the fall
   MISMATCH at 229813.333 ns: core reset 7 clk_ref edges after the status reads: 3 wrong reads,
     first ABSORB_CYCLES read 0000 at edge 101 of the reset, 3808 before the fall
   MISMATCH at 2443903.333 ns: core reset 84 clk_ref edges after the status reads: 3 wrong reads,
     first ABSORB_CYCLES read 0000 at edge 102 of the reset, 3808 before the fall
   MISMATCH at 2616663.333 ns: core reset 90 clk_ref edges after the status reads: 3 wrong reads,
     first ABSORB_CYCLES read 0000 at edge 96 of the reset, 3808 before the fall
   MISMATCH at 2962493.333 ns: core reset 102 clk_ref edges after the status reads: 16 wrong reads,
     first BEAT_ERRORS read 0000 at edge 45 of the reset, 0002 before the fall
   status through core resets: 120 falls, 3783 reads in reset checked, 5 falls failed
   BENCH FAIL (5 mismatches)

The snapshot register has no reset and was loaded on a status request edge
while the clk_quarter reset (edge q + 8, 11 to 14) was still low. The
clk_ref counters clear at edge 3 and the clk_half counters at edge h + 4
(7 or 8), so a request edge in between loaded a mix, and the ring copied
it. The core's half of the handshake then stayed in reset, so nothing
replaced the copy until the reset ended.

The repair (``d0c23c2``) also holds the load off while the clk_ref reset
is asserted. That reset is a clk_ref register, timed into clk_quarter like
any other clk_ref to clk_quarter path. The other registers without a reset
that one core domain loads from another were listed from the RTL (capture
buffer write register, lane read and select stages, engine and estimator
datapath stages, divider and CORDIC operands); each is a datapath stage
behind a valid flag that has a reset, so none keeps a value that a port
shows through a reset. With the repair all eleven bench runs pass; the new
run reports 120 falls, 3,784 reads in reset checked, 0 falls failed, and
takes 8.7 s of CPU (all eleven runs about 17 s).

The reference model and the RTL count beat errors differently in one case
that no run before this one reached: while assembly waits for group 0 after
an error, the model counts a further non-zero beat as no error, and the RTL
counts each one. The run therefore puts a whole snapshot between its two
stray beats, so that both give 2. The specification's wording (section 3.2)
reads as the RTL does. Neither was changed; the case stays open.

2 scan_en in the shift mode
===========================

The shift constraints held ``scan_en`` at 1 by case analysis ahead of its
input delays, so no analysis timed the 5.0 ns budget: not to the scan
flip-flops' SE pins, the 15 clock gates' test enables or the divider. The
constraints now leave it free (``7bc0128``). The kit's clock gates then pass
clk_scan with their enables unknown, so the Liberty copies with
unconditional gate arcs (``icg_libs.tcl``) and the hand-off writer that held
SE at 0 (``handoff_sdc_write.tcl``) were removed. Both stand in release
1.1's tree at ``4d3c8e5``.

The first run with the free ``scan_en`` (place-7 and cts-9, stopped in
detailed routing) read this after the tree, at FF in the shift mode:

.. code-block:: text

   fast_shift before: setup WNS -3836.36 ps  hold WNS -37.24 ps
   Startpoint: scan_en (input port clocked by clk_scan)
   Endpoint: u_ring.out_data[18]$_SDFF_PN0_ (... clocked by clk_ring)
        2000.00 2000.00   max_delay
               -3815.79   slack (VIOLATED)

``scan_en`` also drives the SE pins of the ring flip-flops, which clk_ring
clocks, and the ring crossings' 2 ns bound from clk_scan to clk_ring was
applied on top of the 5.0 ns input delay. The tester changes ``scan_en``
only while clk_ring is held (Interface, section 2), so that path now has a
bound of one clk_scan period of its own (``1cb257f``), and its hold check
goes with the other ring crossings. With ``scan_en`` free, the crossing
search also reached the reset synchronizers in the shift mode, so the reset
entry of the crossings now names both modes. On cts-9's database shift
setup then read +3,503 ps at SS and +3,893 ps at FF to the core SE pins and
+3,823 and +4,184 ps to the ring SE pins, and ``scan_en`` hold +15.5 ps at
FF. The stopped run was not continued, because the constraints are an
input of every stage; the build then ran again from an empty folder.

3 Layout
========

Both changes are inputs of every stage, so the block was built again from
an empty folder (place-8 to eco-7, commit ``27b20f7``). Placement and the
tree gave the same figures as the stopped run apart from shift setup, so
the tree stage repeats exactly with the new bound. The figures are given in
the following table, beside those of release 1.1's build.

==========================  ====================  ====================
Figure                      route-9, eco-6        route-10, eco-7
==========================  ====================  ====================
Cells after synthesis       62,292                62,550
Setup after placement       -0.20 ps              +2.11 ps
Setup at global route       -0.48 ps              -4.13 ps
Setup after detailed route  +26.67 ps             +21.72 ps
Hold before the ECO (FF)    -39.17 ps             -27.73 ps
Final setup (SS)            +26.67 ps             +21.61 ps
Final hold (FF)             +1.52 ps              -0.43 ps
==========================  ====================  ====================

signoff-7 (``make signoff`` with ``--record`` on eco-7) passed every own
check and 27 of its checks, and failed hold and the comparison of the
hand-off views, which were not yet renewed:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 130 s
     fail hold/func/FF: -0.000432 ns (at least 0), u_buffer.write_data[147]$_DFFE_PP_/QN
       to u_buffer.g_slice[2].u_sram.u_macro/wd_in[19]; 1 of 7732 endpoints miss
     fail hold/shift/FF: -0.000432 ns (at least 0), ... 1 of 21475 endpoints miss

The ECO's shift round had reported that pin first (-0.430 ps) and ended at
+10.0 ps in its own view, yet it added no cell on that path, and the
extracted result kept -0.43 ps. The SRAM asks for 50 ps of hold at its data
pins, and the path is one flip-flop and one inverter. A new scripted stage
after the rounds (``flow/scripts/eco_hold_pins.tcl``, ``94b6137``) times the
extracted ECO database at FF in each mode and puts a delay cell ahead of
every load pin still under the 5 ps allowance. On a copy of eco-7's
database, a BUFx2 at the pin's driver added only 0.7 ps (+0.27 ps), since
it took the long wire's load off the inverter. The cell now goes at the
load pin (``b6c3d4a``).

The stage added one BUFx2 (``eco_pins_hold_19417``) ahead of that pin and
routed it with 0 violations. The final database then read +7.42 ps of hold
at FF in both modes and +21.61 ps of setup at SS. ``make signoff`` on that
build passed every own check, among them ``make port_timing`` with the
shift mode (``scan_en`` setup +3,122.8 ps at SS and +3,496.4 ps at FF, hold
+48.5 and +23.1 ps) and the hand-off check (36 of 36). Its sign-off run
was stopped once the hand-off views had been built, since they still had
to be committed. With the views committed (``ebeac1e``), signoff-8
(``signoff run --record``) ended in SIGNOFF PASS with 29 checks passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 107 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  gatesim      22 of 22 items passed, 906 s
   SIGNOFF PASS rcal: 29 passed; not applicable: frozen, antenna, levels, faults, record

4 Not run
=========

A CI rehearsal from a fresh clone with an empty HOME (``bash .ci/run`` at
``6263879``) passed in 10.5 minutes. No simulation checks that the tester holds clk_ring while
``scan_en`` changes. The case in which the reference model and the RTL count
beat errors differently was not covered by any run here. It is now, by
``test=beat_errors`` (``beat-errors.rst``).
