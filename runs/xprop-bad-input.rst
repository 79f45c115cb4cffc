==========================================
Four-State Reset Check on a Broken Copy
==========================================

The four-state check (``tests/xprop/run.sh``) was run once on a copy of the
project in which the estimator's reset of ``wt_valid`` was replaced by a hold
of its own value. It failed as it should, and it passes on the project's RTL.

.. code-block:: text

   broken copy:   X on a control output at 104000: tap_phase=1 wt_phase=1 wt_valid=x ring_out_valid=0
                  XPROP FAIL: 26 of 2216 samples had an unknown control output   (exit 1)
   project RTL:   XPROP PASS: 2216 samples, no unknown control output after reset

The check simulates the RTL as Yosys writes it in plain Verilog processes,
because Icarus does not elaborate every construct of the RTL. Control outputs
are checked, data outputs are not.
