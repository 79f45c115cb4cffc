====================================
Own Layout Checks on Faulty Inputs
====================================

The project's four layout checks were each run on a good database of the
design (three lanes) and on copies with one injected fault. Every check
failed on its faulty copies with exit code 1. The timing checks also pass an
unrouted database without any wire load, and the floorplan check fails the
placement of the current flow. Both points are described in section 7.

1 Inputs and Commands
=====================

The runs used the following inputs. The faulty copies and their generators
are in ``build/badinput/``, which is not committed, so the essential lines of
each generator are given below.

==================  ===========================================================================
Input               Contents
==================  ===========================================================================
clock-tree DB       ``cts.odb`` of cts-2, placed with clock trees and hold repair, not routed
floorplan DB        ``floorplan.odb`` of the flow at commit 492675a (macros moved onto the track grid)
placed DB           ``place.odb`` of the same flow, written after that floorplan
netlist             ``1_synth.v``, the synthesized netlist before scan insertion
==================  ===========================================================================

The checks were run from the repository root at commit 5dda6e4, with four
threads for each timing session:

.. code-block:: text

   tclsh scripts/clock_report.tcl -sdc constraints/rcal_func.sdc -threads 4 DB.odb
   tclsh scripts/port_timing.tcl  -sdc constraints/rcal_func.sdc -threads 4 DB.odb
   python3 scripts/slvt_share.py DESIGN.v|DESIGN.odb
   CHECK_DIR=DIR openroad -no_init -no_splash -threads 1 -exit flow/check_floorplan.tcl

The last line is the ``floorplan_check`` target of ``flow/flow.mk`` with
``CHECK_DIR`` in place of ``FLOW_DIR``. The folder holds a ``floorplan.odb``
and a ``place.odb``. The clock-tree database was placed on an earlier
floorplan of the same outline whose macros sit on the core edges, so the
floorplan checks that take it as ``place.odb`` pair databases of two runs.

2 Results
=========

The verdicts are listed in the following table. Timing figures are at the
slow corner unless the line says ``fast``.

===============  ================================  ============================================  ====  =====================================================
Check            Input                             Fault                                         Exit  Verdict line
===============  ================================  ============================================  ====  =====================================================
clock_report     clock-tree DB                     none                                          0     all domains within their limits
clock_report     clock-tree DB copy                3 clk_ref registers behind 6 BUFx2            1     ``slow clk_ref`` skew 114.1 ps, ``FAIL (skew)``
slvt_share       netlist                           none                                          0     SLVT share 10.5%, pass
slvt_share       clock-tree DB                     none                                          0     SLVT share 5.2%, pass
slvt_share       netlist copy                      adder and carry cells swapped to SLVT         1     SLVT share 41.7%, ``FAIL``
slvt_share       clock-tree DB copy                adder and carry cells swapped to SLVT         1     SLVT share 35.1%, ``FAIL``
port_timing      clock-tree DB                     none                                          0     every port group meets its budget at both corners
port_timing      clock-tree DB copy                30 BUFx2 before the tap_iq[0] capture flop    1     ``slow tap`` setup -149.5 ps, ``FAIL (setup)``
port_timing      clock-tree DB copy                hold buffers of tap_iq[0] removed             1     ``tap`` hold -2.2 ps slow, -8.3 ps fast, ``FAIL (hold)``
check_floorplan  floorplan DB, clock-tree DB       none                                          0     floorplan check: passed
check_floorplan  floorplan DB, placed DB           none                                          1     floorplan check: 6 failures (section 7.2)
check_floorplan  floorplan DB copy, clock-tree DB  core sized without the macro area             1     utilization 73.7%, target 54.0%, ``FAIL``
check_floorplan  floorplan DB copy, clock-tree DB  width and height of the core exchanged        1     core aspect 0.67, target 1.50, ``FAIL``
check_floorplan  floorplan DB, clock-tree DB copy  south SRAM lifted 2.16 um off the core edge   1     capture SRAMs rows ``none 1``, ``FAIL``
===============  ================================  ============================================  ====  =====================================================

3 Clock Skew and Insertion
==========================

Three registers on ``clknet_leaf_0_clk_ref`` were moved behind a chain of
six buffers, which is what a hold fix placed on a clock pin instead of a data
pin does. The buffers were put at the first register's location and not
legalized (``clock_chain.tcl``):

.. code-block:: tcl

   set pins [lrange [get_pins -of_objects [get_nets clknet_leaf_0_clk_ref] -filter "direction == input && name == CLK"] 0 2]
   for {set k 0} {$k < 6} {incr k} {
     insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins \
       -location [list $x $y] -buffer_name skew_chain_$k -net_name skew_chain_net_$k
   }

The moved registers are ``u_buffer.write_data[43]``, ``[40]`` and ``[39]``.
The check reported the following lines.

.. code-block:: text

   good:  slow   clk_ref        2333     133.7     140.2     166.8      33.1    80.0   350.0  pass
          clock_report: all domains within their limits                                    (exit 0)
   fault: slow   clk_ref        2333     133.7     140.4     247.7     114.1    80.0   350.0  FAIL (skew)
          fast   clk_ref        2333      71.3      81.9     141.7      70.5    80.0   350.0  pass
          clock_report: 1 misses                                                           (exit 1)

The fast corner stays below the limit because the six buffers add only
53 ps there.

4 SLVT Share
============

Every XOR2, XNOR2, MAJ, AO21, OA21, AOI21 and OAI21 cell in LVT was swapped
to its SLVT twin, as a setup repair on the lane carry chains could do. Every
twin exists in the SLVT LEF of the kit. The netlist copy was made with
``slvt_swap.py`` and the database copy with ``slvt_swap.tcl``
(``swapMaster``, 25,361 cells):

.. code-block:: text

   adder = re.compile(r"^(\s*(?:XNOR2|XOR2|MAJ|AO21|OA21|AOI21|OAI21)x\w+_ASAP7_75t_)L(\s)", re.MULTILINE)
   text, swapped = adder.subn(r"\1SL\2", netlist)          # 25717 cells swapped to SLVT

The check reported the following lines.

.. code-block:: text

   netlist, good:   SLVT share 10.5% against a limit of 32.0%: pass     (exit 0)
   netlist, fault:  SLVT        34367    41.7%
                    SLVT share 41.7% against a limit of 32.0%: FAIL     (exit 1)
   database, good:  SLVT share 5.2% against a limit of 32.0%: pass      (exit 0)
   database, fault: SLVT share 35.1% against a limit of 32.0%: FAIL     (exit 1)

5 Port Timing
=============

Two faults were put on ``tap_iq[0]``, whose path runs through five hold
buffers and one input buffer to ``u_capture.tap_iq_q[0]``. The first copy
has 30 ``BUFx2`` in front of the capture flop, as a capture flop placed away
from the west pins would need (``tap_chain.tcl``). The second copy has the
five hold buffers removed, so that the port drives the input buffer and the
input buffer drives the flop (``tap_unhold.tcl``):

.. code-block:: tcl

   for {set k 0} {$k < 30} {incr k} {
     insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins -of_objects $flop -filter "name == D"] \
       -location [list $x $y] -buffer_name tap_chain_$k -net_name tap_chain_net_$k
   }

   [$input_buffer findITerm A] disconnect
   [$input_buffer findITerm A] connect $port_net
   $flop_pin disconnect
   $flop_pin connect $buffered
   foreach inst $holds { odb::dbInst_destroy $inst }

The check reported the following lines for the tap group, first on the
good database, then on the chain copy (exit 1) and on the copy without hold
buffers (exit 1). The other groups were unchanged.

.. code-block:: text

   corner group      dir  clock        ports   max_ps   min_ps setup_ps  hold_ps accept_max accept_min  clk_min clk_mean  clk_max  result
   slow   tap        inp  clk_half        83   1320.0      0.0    472.5     37.5    1792.5     -37.5    172.0    174.6    175.3  pass
   fast   tap        inp  clk_half        83   1320.0      0.0    559.4     12.1    1879.4     -12.1    100.8    102.2    102.6  pass

   slow   tap        inp  clk_half        83   1320.0      0.0   -149.5     37.5    1170.5     -37.5    172.0    174.6    175.3  FAIL (setup)
   port_timing: 1 misses

   slow   tap        inp  clk_half        83   1320.0      0.0    472.5     -2.2    1792.5       2.2    172.0    174.6    175.3  FAIL (hold)
   fast   tap        inp  clk_half        83   1320.0      0.0    559.4     -8.3    1879.4       8.3    100.8    102.2    102.6  FAIL (hold)
   port_timing: 2 misses

6 Floorplan Check
=================

Two floorplan copies were written with ``initialize_floorplan`` as the flow
does, but with a wrong outline (``floorplan_bad.tcl``). In the first, the
core is sized from the standard-cell area alone, as if the macros had been
left out of the sum. In the second, the width and height of the good core
are exchanged. The third fault lifts the first south capture SRAM by eight
rows in a copy of the clock-tree database (``macro_lift.tcl``):

.. code-block:: tcl

   set core_area   [expr {$cell_area / 0.54}]
   initialize_floorplan -site asap7sc7p5t -die_area ... -core_area ...

   $inst setPlacementStatus PLACED
   $inst setLocation [lindex $origin 0] [expr {[lindex $origin 1] + round(2.16 * $dbu)}]

The check reported the following lines.

.. code-block:: text

   cells only:  FAIL utilization at the floorplan 73.7%, target 54.0%
                floorplan check: 1 failures                                        (exit 1)
   turned:      FAIL core aspect 0.67 (width over height), target 1.50
                floorplan check: 1 failures                                        (exit 1)
   lifted SRAM: FAIL capture SRAMs: 5, rows south 2 north 2 none 1
                FAIL row ROW_163 lies within 2.0 um of u_buffer.g_slice\[0\].u_sram.u_macro
                floorplan check: 2 failures                                        (exit 1)

7 Weaknesses and Open Points
============================

7.1 Timing checks on an unrouted database
-----------------------------------------

``clock_report.tcl`` and ``port_timing.tcl`` read a SPEF beside the database
or else run ``extract_parasitics``. On the clock-tree database, in which no
signal or clock net has a wire, extraction finds nothing and both checks go on with pin loads only.
Neither check fails or prints a warning, so both pass. The extraction lines
below come from the same session steps run by hand, because the checks show
the session log only when a session fails.

.. code-block:: text

   [WARNING RCX-0107] Nothing is extracted out of 84569 nets!
   Net clknet_leaf_0_clk_ref   Wire capacitance: 0.00
   extracted  u_buffer.write_data[43]$_DFFE_PP_/CLK max 153.330978
   estimated  u_buffer.write_data[43]$_DFFE_PP_/CLK max 332.312286   (estimate_parasitics -placement)

The passes of section 2 on this database therefore say nothing about the
skew, insertion and port targets. The clk_ref insertion at SS is 140 ps
there, against a mean late arrival of 322.8 ps on placement parasitics in
cts-2. Both checks now fail on a database without routed wires, with
``the database has no routed wires to extract``. Run again on the clock-tree
database, ``clock_report.tcl`` ends with ``clock_report: the slow session
failed`` and exit code 1.

7.2 Floorplan check on the current placement
--------------------------------------------

On the floorplan and placement of the current flow the check fails with six
failures:

.. code-block:: text

   FAIL u_buffer.g_slice\[3\].u_sram.u_macro is MX, expected R0
   FAIL u_buffer.g_slice\[4\].u_sram.u_macro is MX, expected R0
   FAIL capture SRAMs: 5, rows south 0 north 0 none 5
   FAIL u_array.g_lane\[0\].u_lane.u_file.u_macro is MX, expected R0
   FAIL u_array.g_lane\[1\].u_lane.u_file.u_macro is MX, expected R0
   FAIL register files: rows south 0 north 0 none 3 for 3 lanes
   floorplan check: 6 failures                                                     (exit 1)

Since commit 492675a the floorplan moves every macro 24 nm inward so that
its pins sit on the M4 tracks. The south macros now start at y = 1.104 um and
the north macros end at 138.216 um, against core edges of 1.080 um and
138.240 um. The check takes a macro as flush only on exact equality, so it
finds no macro on either row and then expects R0 for the MX macros. Either
the flush test needs a tolerance below one track pitch, or the macros must
stay on the core edge. The check now takes a macro within one M4 pitch
(48 nm) of the core edge as flush, and passes on the placement of run
place-4. It also checks that every macro signal pin lies on the M4/M5
track grid. On the clock-tree database of the earlier floorplan, whose
macros sit on the core edges, it fails with ``FAIL 1308 macro signal pins
off the M4/M5 track grid``.

7.3 Other notes
---------------

The clock report and the port report name the domain or the port group and
the kind of miss, not the register or port, so the cause of a miss must be
found with ``report_checks``. The buffers of sections 3 and 5 were not
legalized, which neither timing check looks at.

ECO slew report reader
======================

The ECO reads the timer's max-slew violators line by line
(``slew_violations`` in ``flow/scripts/eco.tcl``) and stops when the count
of lines it read differs from the timer's own count. In an OpenROAD session
on route-6's ``eco_swap.odb`` with ``route.spef`` at FF, the procedure
(copied out of ``eco.tcl`` into a scratch script, not committed) returned 4
nets at a target of 290 ps. With ``report_check_types`` replaced by a
procedure that printed only the report's title, the same call stopped with
``slew report: 0 violations read, the timer counts 187``.

Clock report on a sink that can't be measured
=============================================

``scripts/clock_report.tcl`` fails on a register or macro clock pin that
has no clock, more than one clock, an arrival that is not a number, or a
clock that is not a domain of the mode, and names the first ten such pins.
It was run on route-6's final database with a copy of the func constraints
that adds a second clock on the ``clk_ring`` port and disables the timing
of one clk_ref leaf buffer:

.. code-block:: text

   create_clock -name clk_spare -period 10000 -add [get_ports clk_ring]
   set_disable_timing [get_cells clkbuf_leaf_0_clk_ref]

It stopped with exit code 1:

.. code-block:: text

   func  SS  clk_ring          0  ...  FAIL (no sinks)
   func  SS  304 sinks could not be measured  FAIL
         u_buffer.write_data[20]$_DFFE_PP_/CLK: no clock
         u_ring.out_data[0]$_SDFF_PN0_/CLK: clocks clk_ring, clk_spare
   clock_report: 4 misses

Hand-off check on a view with both corners loaded
=================================================

``scripts/handoff_check.tcl`` was given a fast view written by
``write_timing_model`` from a session with both corners loaded, whose
clock-to-output of ``tap_phase`` is 396 ps against 238 ps in the view of
the fast corner alone. It failed with exit code 1 (passing rows left out):

.. code-block:: text

   fast   tap_phase    setup      377.8     202.8   -175.0  FAIL (beyond 35.0 ps)
   fast   tap_phase    hold        87.3     247.8    160.5  FAIL (beyond 35.0 ps)
   fast   weight       setup     2027.7    1832.9   -194.8  FAIL (beyond 35.0 ps)
   fast   weight       hold        46.7     203.1    156.5  FAIL (beyond 35.0 ps)
   fast   wt_phase     setup      390.8     218.7   -172.1  FAIL (beyond 35.0 ps)
   fast   wt_phase     hold        74.4     236.9    162.5  FAIL (beyond 35.0 ps)
   fast   ring_in      setup     4382.0    4422.6     40.6  FAIL (beyond 35.0 ps)
   fast   ring_out     setup     4615.6    4489.8   -125.8  FAIL (beyond 35.0 ps)
   fast   ring_out     hold        46.5     142.2     95.7  FAIL (beyond 35.0 ps)
   handoff_check: 9 misses

On the views that the flow wrote for route-6 before the view step removed
the divided clocks, it failed 16 of 36 rows with "N of N ports without a
setup/hold arc in the view" for the tap and weight groups.

Hand-off views on faulty inputs
===============================

Each step of ``make handoff`` was run on a faulty copy of its input from
route-6's final database, and each stopped with exit code 1:

======================  ==============================  =========================================================
Step                    Faulty input                    Printed
======================  ==============================  =========================================================
LEF check               VDD moved to M8                 VDD has no shape on M9
SDC compactor           one SI pin deleted              pin list ... is not exactly the 10804 scan data inputs
SDC compactor           an extra set_input_transition   unparsed command
bare sta check          misspelled divider gate         Warning 363 ... not found, then "does not load"
bare sta check          misspelled port                 port 'slot_strob' not found ... 1 warnings while loading
bare sta check          shift with the kit's Liberty    There are 16073 unconstrained endpoints
manifest                a stray notes.txt               has no known generator
sign-off rebuilt        1320 changed to 1330            fail handoff/rcal_func.sdc: differs (SIGNOFF FAIL)
======================  ==============================  =========================================================

The one-sided hand-off check, which fails where a view gives more than 1 ps
more slack than the flat block, was run on route-7's earlier views. On the
finish stage's views for both setup and hold it stopped with exit code 1
and ``22 misses`` (every output group's hold, up to +30.0 ps); with the
first hold views and the finish stage's views for setup it stopped with
``14 misses``. ``flow/scripts/handoff_view.tcl`` stops on an unknown kind
(``view: VIEW_KIND is 'early', not setup or hold``) and on constraints
without both divided clocks (``clk_half and clk_quarter not both defined
by constraints/rcal_shift.sdc``). Its table and check mismatch stops were
not run on faulty data.

ECO list of wires on a pin at a gcell line
==========================================

``flow/scripts/eco_pin_wires.py`` stops when its database has no gcell grid
or no routed net. On the placed database of route-6 it printed
``SystemExit: no gcell grid in .../place.odb: it has not been routed`` and
ended with exit code 1; on route-6's ``eco_swap.odb`` it read 84,246 routed
nets and listed 31.

Reset-entry checks on faulty inputs
===================================

The reset-entry checks of the testbench, ``make reset_mutant`` and ``make
reset_states`` were each run on patched copies of the sources in a scratch
folder. Every faulty copy failed, as listed in the following table.

=====================  ==========================================  ====================================================================
Check                  Faulty input                                Printed
=====================  ==========================================  ====================================================================
bench, weights         expected gain of write 8 changed by 1       weight write 8: chain 8 gain 1499 ..., expected ... gain 1498
bench, weights         first reset case's resume index set to 0    unexpected weight write in reset entry, chain 7 ...
bench, ring            ring reset synchronizer of one stage        ring flit 83050005 on edge 2 of a ring reset: valid 0 ...
bench, ring            ring reset synchronizer of three stages     ring_out_valid high after edge 3 of a ring reset
bench, wt_valid        clk_quarter synchronizer of one stage       weight burst ended at edge 8 of a reset, before chain 15 and before
                                                                   edge 12
reset_mutant           mutation replaced by a two-stage copy       RESET MUTANT FAIL: 2-stage clk_quarter reset synchronizer not
                       (no change)                                 killed (make exits with an error)
reset_states, deposit  divider count write removed                 24 of 78 failed: power-up state ... not held before the first
                                                                   clk_ref edge
reset_states, strobe   strobe bound 3 taken as 2, and as 4         8 of 8 failed: slot strobe flip-flops in reset from edge 3,
                                                                   expected 2 (4)
reset_states, tap      tap bound h + 4 taken as h + 3, and h + 5   8 of 8 failed: capture flip-flops in reset from edge 7, expected
                                                                   h + 3 = 6 (h + 5 = 8)
reset_states, asserts  ``$assertoff`` removed                      149 of 200 starts fail on RTL assertions before the reset ends
reset_states, asserts  divider assertion broken at 20 us           20 of 20 fail at 20,001 ns (assertions are on after the reset)
reset_states, asserts  ``$asserton`` condition never met           10 of 10: assertions never switched on
=====================  ==========================================  ====================================================================

The shift hand-off SDC's check fails on the previous shift SDC with the
kit's Liberty (``There are 16073 unconstrained endpoints``, ``check_setup
found problems``) and, with one gate's SE line removed, on 12,553
unconstrained endpoints. The SDC writer stops on the func constraints,
which do not hold SE at 1 (``SE is not held at 1``, 13 times, exit 1).
