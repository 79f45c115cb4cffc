=======================================================
Maizuru-RCAL Receive Reciprocity Tracker: Design Review
=======================================================

1 Reviews
=========

The plan of the block was reviewed twice before design work began. Each
review had only the requirements and the plan to work from. It worked
concrete cases through the plan step by step, recomputed its budgets, and
reported only the faults that it could show with a failing case. The plan
was fixed after each review, and the fixes stand in the specification.

In the tables, "Spec" is Maizuru-RCAL Receive Reciprocity Tracker:
Specification and "Interface" is Maizuru-RCAL Receive Reciprocity Tracker:
Interface, each followed by its section numbers. A bench run is a run of the
self-checking testbench with the named plusargs. m-, m0 and m+ are the lag
magnitudes of the specification's section 3.5.

2 First review
==============

The findings of the first review are listed in the following table.

====  ========================================  ========  ==========================================  ================================
No.   Failing case                              Severity  Fix                                         Covered by
====  ========================================  ========  ==========================================  ================================
R1    A slot strobe one clk_ref cycle wide,     serious   The rising edge sets a clk_ref arm flag     bench run test=strobes,      
      high from clk_ref edge 2k to 2k+1, is               that stays set until the capture takes it   with an assertion at every
      sampled by no clk_half edge. A slot                 on a clk_half edge. Every hand-off between  hand-off
      lasts a multiple of four clk_ref cycles,            the core clocks is a level, or a pulse
      so after some resets every strobe is                held for one full slower period and
      missed.                                             qualified by half_edge or quarter_edge
                                                          (Spec 2.2, 3.2).

R2    The two threshold halves are written 10   serious   The transfer register is loaded only while  bench run test=config     
      ns apart. The request reaches                       the handshake is idle and held until the
      clk_quarter up to 12.2 ns later and the             acknowledge is low again. A write in
      acknowledge 10 to 30 ns after that, so              flight sets a pending bit. THRESHOLD_HI
      the second write can change the held                commits both halves. Status is held in
      data while the core samples it, and the             clk_quarter while its request is high
      core takes a mix of old and new bits.               (Spec 2.3, Interface 3.3, 4).

R3    SMOOTH_SHIFT is written as 6 and rst_n    serious   The ring side sends the whole               bench run test=config     
      is then pulsed alone. The core copy                 configuration when its reset ends and
      returns to 4 while the ring copy keeps              whenever it sees config_valid low while
      6, and no later write brings them                   idle. A ring reset sends the defaults
      together. ring_rst_n alone gives the                (Spec 2.4, Interface 3.3).
      reverse.

R4    m- = 100, m0 = 300 and m+ = 490 give      serious   The delay is clamped to codes -256 to       bench run test=estimator  
      +19.5 samples. The clamp to +1.0 gives              +255. A denominator 2 (2 m0 - m- - m+) of
      code 256, which reads as -1.0 in signed             zero or below means no peak and gives a
      Q1.8. m+ = 500 makes the denominator                full-scale delay, signed as in S1 (Spec
      zero.                                               3.5).

R5    With THRESHOLD = 0 and the DFE muted, a   serious   A zero largest diagonal or a zero mag(v_0)  bench run test=estimator 
      block with R = 0 is kept. Every                     is a block error. The block changes no
      iteration gives v = 0, the gain division            state, writes no weights and counts one in
      is 0/0 and the CORDIC returns about 99.9            ESTIMATE_ERRORS (Spec 3.4, 3.5).
      degrees for (0, 0). A silent chain 0
      does the same.

R6    At SMOOTH_SHIFT = 4 with a constant gain  serious   Each state carries seven fraction bits      bench run test=smoothing
      input of 1024 and a state at port width,            beyond the port width and is rounded and
      the step (1024 - 1009) >> 4 is zero once            saturated on output, so a constant input
      the state reaches 1009. It stays 1.5%               is reached within one LSB at every shift
      low, and 6% low at a shift of 6.                    (Spec 3.6).

R7    The register file's Liberty view charges  serious   Every macro clock pin has its own clock     signoff power and ir on the
      1.345 pJ on each edge of rclk and wclk              gate, enabled by that port's access (Spec   routed design, and the
      whatever the enables. With both pins on             5). Static IR drop is taken at the          clock-tree report showing every
      clk_ref one macro draws 2 x 2 x 1.345 pJ            workload's Liberty power plus 3 mW for      macro clock pin behind its gate
      x 983.04 MHz = 5.29 mW, where the                   each fakeram_256x64 and 2.5 mW for each
      requirements allow 2.5 mW.                          fakeregfile_64x64.

R8    In the first pair of a block the oldest   minor     The oldest slot is zero in the first pair,  bench run test=reset_start    
      window slot still holds snapshot 255 of             so each lag sum holds exactly 255 products  (first block after a reset), and
      the previous block, or reset data. Each             (Spec 3.3).                                 signoff gatesim
      of the 32 lag sums takes one product
      from outside the block, and gate
      simulation from a random start differs
      from the model.

R9    With one capture buffer and one set of    minor     The throughput figure is the absorb time    bench run test=workload (absorb
      register files, back-to-back blocks                 from its start to buffer release, held      figure)
      leave about every 15,300 core cycles at             in ABSORB_CYCLES. The block period is
      LANES = 4, not every 10,752.                        stated apart from it (Spec 3.3, 4).

R10   The clk_ref and clk_half synchronizers    minor     The clk_half and clk_quarter synchronizers  bench run test=reset_phases, at
      release independently, so clk_half can              take the clk_ref synchronizer's output.     minimum length in every divider
      run one 1017 ps period out of reset when            The divider holds both gates open only      phase
      the divider restarts.                               from 12 clk_ref cycles into a reset, after
                                                          the divided domains have taken theirs, and
                                                          they leave reset only after the counter
                                                          has restarted in phase 0 (Spec 2.1, 2.4).

R11   The two 25 fF clock pins of a register    minor     Each macro clock pin is driven by its own   signoff clocks (clock-pin slew)
      file on one BUFx4 leaf give about 140 ps            clock gate (R7), hung from a mid-tree node
      of slew at the typical corner, against              of the clk_ref tree.
      the 60 ps limit.

R12   The floorplan had room for exactly four   minor     ceil(LANES/2) register files are placed     the floorplan script at the
      register files, so five lanes could not             flush with the north edge and the rest      chosen LANES, held by the CI
      be placed.                                          flush with the south edge, with the engine  floorplan check
                                                          between the two rows.

R13   The ring chain's scan ports were          minor     scan_ring_in and scan_ring_out are          signoff timing in mode shift
      budgeted against clk_scan, although the             separate ports, timed against clk_ring in
      ring flip-flops shift on clk_ring.                  the shift mode (Interface 1, 2).
====  ========================================  ========  ==========================================  ================================

3 Second review
===============

The second review read the plan with the fixes of the first review in
place. Its findings are listed in the following table.

====  ========================================  ========  ==========================================  ================================
No.   Failing case                              Severity  Fix                                         Covered by
====  ========================================  ========  ==========================================  ================================
S1    A chain 0.8 sample late gives m- = 217,   serious   Without a peak the delay is +255 when m+ >  bench run test=estimator  
      m0 = 450 and m+ = 958. The bracket m- -             m- and -256 when m+ < m-. A delay error is
      2 m0 + m+ is +275, so the no-peak rule              raised only when there is no peak and m+ =
      took the sign of the numerator m- - m+ =            m-, and it holds that chain's delay state
      -741 and gave -256 where +255 is right.             (Spec 3.5).
      With m0 = 600 the formula gives +14.8,
      clamped to +255, so the sign flipped
      exactly where the rule took over. A zero
      denominator was both a clamp and a block
      error.

S2    A reset asserted asynchronously reaches   serious   The reset synchronizers have no             bench run test=reset_phases
      flip-flops with synchronous resets in               asynchronous clear, so assertion as well
      different cycles. A weight write in                 as release is taken on a clock edge in
      progress could leave with a corrupt                 each domain and is timed. The clocks run
      value, and a ring flit being forwarded              during reset, and the minimum reset
      could leave partly cleared.                         lengths include the synchronizer latency
                                                          (Spec 2.1, 2.4).

S3    A strobe that arrived while the capture   serious   Only a rising edge of slot_strobe sets the  bench run test=strobes      
      was busy was held and started a capture             arm flag, and only while the capture is
      late, in the middle of a slot. A strobe             idle, the buffer is free, CONTROL.enable
      held high over a dropped block armed the            is set and config_valid is high. Every
      capture again.                                      other strobe is discarded (Spec 3.2,
                                                          Interface 4).

S4    After rst_n alone the first capture       minor     After a core reset, strobes are discarded   bench run test=strobes    
      could start with the default                        until the first configuration transfer has
      CAPTURE_OFFSET and THRESHOLD before the             been loaded into the core (config_valid)
      ring's values were sent again.                      (Spec 2.4, 3.2).

S5    The smoothing had no start rule. From a   serious   Reset sets the states to gain 1.0, phase 0  bench run test=smoothing
      state of 0 at SMOOTH_SHIFT = 4, the                 and delay 0. The first valid estimate of
      first block after a reset gives a gain              each quantity after reset loads its state
      of 0.0625 for a true gain of 1.0.                   directly. Chain 0 is always written as
                                                          gain 1024, angle 0 and delay 0 (Spec 3.6).
====  ========================================  ========  ==========================================  ================================

4 Status of the covering runs
=============================

Every bench run named in the tables passes on the RTL of the commit that the
README names, through the sign-off command (``--only design,bench``, ten
runs). The floorplan check for R12 passed on the placed databases of runs
place-3, place-4, route-6, route-7 and route-8. The whole sign-off run
signoff-5 on the database of route-7 and eco-5 covered the rest and ended in
SIGNOFF PASS. For R7, power was 53.31 mW and the static IR drop 1.28% on VSS
and 0.69% on VDD (limit 3%). For R11, the clocks check passed, with a
clock-pin slew of 22.6 ps. For R13, mode shift meets setup and hold at SS,
TT and FF (hold +8.09 ps at FF); signoff-1 had missed shift hold by 57.5 ps,
which the clock-tree stage and the ECO now repair. Gate simulation from
random starts and all ones (R8) passed on the synthesized and the final
netlist in signoff-5. In signoff-4 it had failed on the final netlist from
one random start, which section 5 lists as F1.

5 Findings of the sign-off runs
===============================

The sign-off runs found faults that the reviews had not. They are listed in
the following table, with the run that showed each one.

====  ========================================  ========  ==========================================  ================================
No.   Failing case                              Severity  Fix                                         Covered by
====  ========================================  ========  ==========================================  ================================
F1    signoff-4, gate-level bench on eco-5's    serious   The specification now bounds each port's    bench run test=reset_entry and
      final netlist, random start 3: every      error     reset entry (Spec 2.4). ``wt_valid`` is     every reset of the other runs,
      run failed with ``wt_valid`` high at                low from clk_ref edge q + 8, where q is     ``make reset_states`` (directed
      12.207 ns, 12 clk_ref edges into the                the first clk_quarter edge from edge 3,     power-up states and 2,000
      power-up reset. The bench required                  so from edge 14 at the latest. The bench    random starts),
      ``wt_valid`` low from edge 12. The                  finds q from ``wt_phase`` and checks the    ``make reset_mutant`` (a third
      design clears it at edge q + 8, up to               bound exactly, and it checks every weight   clk_quarter synchronizer stage
      edge 14, so the bench's bound of 12 was             written in reset entry against the block    is caught)
      wrong, an error of the bench. The                   in flight.
      specification gave no bound.

F2    Directed reset entry in the estimator's   minor     The two checks moved to the top level,      bench run test=reset_entry, with
      CORDIC or delay division (phases 2 and              where they stand only while the clk_ref     assertions on
      3), or while the engine iterates (every             synchronizer's output is low. The RTL's
      phase): the estimator's check that                  logic is unchanged, and synthesis gives
      ``result_valid`` stays high while it                the same netlist.
      works, and the engine's check that
      ``matrix_ready`` stays high while it is
      busy, fired. The array and the engine
      take the reset before the units that
      read them, so both inputs may fall in
      reset entry. The checks were wrong, not
      the design: every weight written in
      those cases was the model's.
====  ========================================  ========  ==========================================  ================================

6 Review of the area and power recovery
=======================================

The changes of the area and power recovery (the result file, the narrow
product store, the three-product multiply, the spare cells and the smaller
outline) change the architecture, so the changed plan was reviewed in the
same way, from the requirements and the plan alone. The review found no
fault in the two number formats, the result file's write-to-read
separation, its read timing, a reset in mid-write or mid-read, the
four-state reset check, LVS and equivalence with the spare cells, or the
12 um channels. Its findings are listed in the following table.

====  ========================================  ========  ==========================================  ================================
No.   Failing case                              Severity  Fix                                         Covered by
====  ========================================  ========  ==========================================  ================================
A1    The plan hung every macro clock gate on   medium    The result file's write gate is a sink of   the clock report (``make
      the clk_ref tree. For the result file               the clk_half tree and its read gate a sink  clock_report``) lists the file's
      that would write each word on two                   of the clk_quarter tree; only the SRAM and  wclk under clk_half and its rclk
      clk_ref edges and time the engine's                 lane-file gates move to the clk_ref tree    under clk_quarter
      write path against 1017 ps instead of               (Spec 8).
      2034.5 ps.

A2    The outline table still gave the frozen   medium    The outline is derived again from the new   floorplan check (utilization
      netlist's figures. The new die of about             netlist after the scan swap, with the       54.0%) on the placed database
      190.6 x 127.7 um holds 54% only if the              spare cells (Spec 7.1).
      standard cells shrink by about 25%.

A3    The spare flip-flops were in no rule of   medium    The spare cells have their own section,     scan shift check on the placed
      the scan section, so a chain check built            which gives their count, names, ties,       and final databases (every chain,
      from it would flag 144 flops off the                placement and exclusion from the chains     spare flops left out)
      chains.                                             (Spec 6, 7.4).

A4    The widths of the three-product multiply  minor     The widths are stated: 19-bit pre-sums and  model tests
      and the narrow store were not stated. A             negated b, 38-bit products, 37-bit sums,    ``test_three_product_multiply_exact``
      5-bit renormalize shift gives 0 instead             a 5-bit e and a 6-bit shift (Spec 3.4).     and
      of -1 for w_1 = -2^16 when bitlen(M)                                                            ``test_stored_products_renormalize_exactly``
      = 33.                                                                                           (with that case), the bench on RTL
                                                                                                      and netlists

A5    One tie cell per group would drive 88     minor     One tie cell per kind, so no tie output     sign-off electrical check
      inputs.                                             drives more than 24 inputs (Spec 7.4).

A6    The spare flip-flops' tied clocks show    minor     The flow's constraint check counts a clock  CI flow through placement and
      as unclocked registers in check_setup.              pin driven by a tie cell apart and fails    ``signoff run --early``
                                                          on every other unclocked pin.

A7    A uniform 6 x 4 grid puts 12 of the 24    minor     A point on a macro or its halo moves to     spare placement report of the
      groups on macros or in their pin                    the macro's inner end (Spec 7.4).           floorplan stage
      channels.

A8    In the shift mode both of the result      minor     None needed, since the words written in     the sentence is qualified
      file's ports clock on every clk_scan                shift are written again before they are     (Spec 5)
      edge, so the plan's statement that the              read. The plan now says so.
      ports never run at once held only in the
      func mode.
====  ========================================  ========  ==========================================  ================================
