============================================
Beat Errors While Assembly Waits for Group 0
============================================

The reference model and the RTL counted beat errors differently after a
beat error whose group was not 0. While assembly waits for the next group-0
beat, the RTL counts every beat of another group as one more beat error.
The model discarded such beats without counting them, so two stray beats in
a row counted one error in the model and two in the RTL. No bench run sent
two in a row, so the difference never showed.

1 Fix
=====

The specification (section 3.2) now states that every beat of another group
that arrives during the wait is a beat error too, which is what the RTL
does. The model's ``assemble`` follows it. The wait for group 0 is then the
same state as expecting group 0, so the model's separate wait flag is gone
(``eeb3040``). No RTL, constraint or layout file changed.

Two checks cover the rule:

* the model test ``test_assembly_stray_runs``, seven stray runs followed by
  a whole snapshot, with the error counts worked out by hand from the
  specification. ``test_assembly_beat_error`` now expects two errors, since
  the group-3 beat after its stray group-1 beat is a second one;
* the bench run ``test=beat_errors``, six sequences of stray tap beats
  outside a capture (``BEAT_ERRORS`` read after each, 3, 7, 11, 17, 20 and
  36), then one block whose weights must come out. It takes 0.07 s of CPU.

The case files of the other eleven runs came out of the generator
unchanged.

2 Seen to fail
==============

On the old model, 5 of the 8 assembly tests of the model fail. Case files
generated with the old rule (in a scratch folder) differ only in
``beat_errors.script.hex``, and the bench fails on them:

.. code-block:: text

   MISMATCH at 623.333 ns: register 0b read 0003, expected 0001 under mask ffff
   MISMATCH at 1083.333 ns: register 0b read 0007, expected 0002 under mask ffff
   ...
   MISMATCH at 30773.333 ns: register 0b read 0024, expected 0008 under mask ffff
   BENCH FAIL (7 mismatches)

With the committed cases, all 45 model tests and all twelve bench runs pass.

3 Sign-off
==========

signoff-9 is ``signoff run signoff/rcal.toml --record -j 10`` at
``eeb3040`` on the build of signoff-8, after ``make xprop``,
``make reset_mutant`` and ``make reset_states`` had passed with the twelve
runs. It took 16 minutes and ended in SIGNOFF PASS with 29 checks passed.
Every figure equals signoff-8's, and ``runs/signoff.csv`` came out
unchanged.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 136 s
   PASS  mutants      2 of 2 items passed, 893 s
   PASS  gatesim      24 of 24 items passed, 945 s
   SIGNOFF PASS rcal: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks that read the layout (clock report, SLVT share, port timing,
floorplan, scan shift on the final database, hand-off check) were not run
again, since no input of the layout changed. Their results of signoff-8
stand.
