=====================
Maizuru-RCAL Run Log
=====================

1 Runs
======

Every run that decided something is listed in the following table, newest
last. Timing is at SS 0.63 V 100 C with 5% derates unless a record says
otherwise. A dash means that the stage did not produce the figure.

===================  ==========  =====  =============  =============  ========  ========  =====  ================  ================
Run                  Commit      LANES  Stage reached  WNS clk_ref    TNS       Hold WNS  DRC    Overflow          Cell area (um2)
===================  ==========  =====  =============  =============  ========  ========  =====  ================  ================
synth-lanes4         04d20f2     4      synthesis      --             --        --        --     --                15,067 (85,758 cells)
synth-lanes3         see record  3      synthesis      --             --        --        --     --                14,251 (81,099 cells)
===================  ==========  =====  =============  =============  ========  ========  =====  ================  ================

2 Records
=========

.. toctree::

   synth-lanes
   xprop-bad-input
