=======================
Routing of the Design
=======================

route-1 runs ``make route`` (eight threads) on the clock-tree database of
cts-2. Signals route on M2 to M7 and clocks on M4 to M7, with a 25% layer
adjustment.

Global routing converged without overflow after six extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          3364351        691763           20.56%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 552655 um

On global-route parasitics the design first read setup -51.08 ps (TNS
-1,390 ps) and hold -2.82 ps at the worst corner. Repair resized 339 cells
(295 of them by a swap to SLVT) and added 53 hold buffers, which left the
figures given in the following table.

==================  ===============  ==============
Figure              Before repair    After repair
==================  ===============  ==============
setup WNS           -51.08 ps        -7.29 ps
setup TNS           -1,389.95 ps     -14.57 ps
hold WNS            -2.82 ps         +10.02 ps
==================  ===============  ==============

The remaining setup miss is again in the lane adders' carry chains.

Detailed routing (eight threads) took about 50 minutes for its first pass,
which ended with ``Completing 100% with 38475 violations``. The repair
iterations that follow had not run when this record was written, so no
routed database, DRC count or extracted timing exists yet. At this rate the
detailed route needs one to two hours in all, which a run of ``make route``
must allow for.
