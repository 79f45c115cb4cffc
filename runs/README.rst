=====================
Maizuru-RCAL Run Log
=====================

1 Runs
======

Every run that decided something is listed in the following table, newest
last. Timing is at SS 0.63 V 100 C with 5% derates unless a record says
otherwise. A dash means that the stage did not produce the figure. Hold from
cts-4 on is taken at the fast corner alone.

===================  ==========  =====  ===============  =============  ========  ==========  =====  ================  ================
Run                  Commit      LANES  Stage reached    WNS clk_ref    TNS       Hold WNS    DRC    Overflow          Cell area (um2)
===================  ==========  =====  ===============  =============  ========  ==========  =====  ================  ================
synth-lanes4         04d20f2     4      synthesis        --             --        --          --     --                15,067 (85,758 cells)
synth-lanes3         52a53ee     3      synthesis        --             --        --          --     --                14,251 (81,099 cells)
place-1              be363ae     3      placement        -228.6 ps      -14,007   --          --     --                --
place-2              be363ae     3      placement        -135.25 ps     -5,966    --          --     --                15,297 (placed)
place-3              6189335     3      placement        -5.76 ps       -5.8      --          --     --                15,302 (placed)
cts-1                be363ae     3      clock tree       -32 ps         -515      -19 ps      --     --                15,935
cts-2                255bc6c     3      clock tree       +2.82 ps       0         +9.13 ps    --     --                15,904
route-1 (global)     9de56cf     3      global route     -7.29 ps       -14.6     +10.0 ps    --     0                 --
place-4              492675a     3      placement        -0.35 ps       -0.35     --          --     --                15,307 (placed)
cts-3                492675a     3      clock tree       +4.77 ps       0         +10.1 ps    --     --                15,902
route-2 (global)     744ecce     3      global route     -19.65 ps      -62.8     +10.1 ps    --     0                 15,917
cts-4                de08634     3      clock tree       +5.11 ps       0         +10.1 ps    --     --                15,821
route-3 (global)     de08634     3      global route     -19.63 ps      -71.1     +10.1 ps    --     0                 15,834
route-3 (detailed)   de08634     3      stopped          --             --        --          7,710  0                 --
cts-5                35a92b7     3      clock tree       +5.11 ps       0         +10.1 ps    --     --                15,821
route-4 (global)     35a92b7     3      global route     -11.46 ps      -25.7     --          --     0                 15,831
route-4 (detailed)   35a92b7     3      detailed route   --             --        --          0      0                 15,831
eco-1                f7049be     3      GDS              --             --        --          0      0                 --
signoff-1            f7049be     3      sign-off         +16.75 ps      --        -57.5 ps    7,976  --                11,493 (cells)
place-5              a3d90fe     3      placement        -11.88 ps      -11.9     --          --     --                15,308 (placed)
cts-6                a3d90fe     3      clock tree       -1.25 ps       -1.3      +10.1 ps    --     --                15,822
route-5 (global)     a3d90fe     3      global route     -3.39 ps       -4.7      --          --     0                 15,835
route-5 (detailed)   a3d90fe     3      detailed route   --             --        --          0      0                 15,835
eco-2 (func round)   6ef5ca7     3      ECO route        +23.02 ps      0         +2.68 ps    0      --                --
eco-2 (shift round)  6ef5ca7     3      stopped          --             --        -46.96 ps   --     --                --
cts-7                11b531a     3      clock tree       -1.25 ps       -1.3      +9.93 ps    --     --                15,878
route-6 (global)     11b531a     3      global route     -3.34 ps       -5.1      --          --     0                 15,891
route-6 (detailed)   11b531a     3      detailed route   --             --        --          0      0                 15,891
eco-3                11b531a     3      GDS              +23.19 ps      0         +8.93 ps    0      --                15,891
signoff-2            11b531a     3      sign-off         +23.19 ps      --        +8.93 ps    0      --                11,566 (cells)
eco-4                096b53a     3      GDS              +23.18 ps      0         +9.01 ps    0      --                15,915
signoff-3            096b53a     3      sign-off         +23.18 ps      --        +9.01 ps    0      --                11,566 (cells)
route-7 (global)     5db5ba9     3      global route     -3.34 ps       -5.1      --          --     0                 15,891
route-7 (detailed)   5db5ba9     3      detailed route   --             --        --          0      0                 15,891
eco-5                528faca     3      GDS              +23.19 ps      0         +8.09 ps    0      --                15,915
signoff-4            4f377da     3      sign-off         +23.19 ps      --        +8.09 ps    0      --                11,566 (cells)
release run (rc1)    e0b648b     3      sign-off         +23.19 ps      --        +8.09 ps    0      --                11,566 (cells)
route-8 (detailed)   5bb15d4     3      detailed route   --             --        --          0      0                 15,891
signoff-5            ef2c057     3      sign-off         +23.19 ps      --        +8.09 ps    0      --                11,566 (cells)
release run (1.0)    d72b1d4     3      sign-off         +23.19 ps      --        +8.09 ps    0      --                11,566 (cells)
place-r10            d72b1d4     3      placement        --             --        --          --     --                power by unit only
synth-area-a         90b38fa     3      synthesis        --             --        --          --     --                65,122 cells
synth-area-b         c272360     3      synthesis        --             --        --          --     --                63,270 cells
synth-area-c         0904113     3      synthesis        --             --        --          --     --                62,292 cells
trial-1 (global)     0904113     3      global route     -6.70 ps       -6.7      --          --     0                 13,095
place-6              06f567e     3      placement        -0.20 ps       -0.2      --          --     --                12,837 (placed)
cts-8                06f567e     3      clock tree       +5.03 ps       0         +9.87 ps    --     --                13,221
route-9 (global)     06f567e     3      global route     -0.48 ps       -0.5      --          --     0                 13,228
route-9 (detailed)   06f567e     3      detailed route   +26.67 ps      0         -39.17 ps   0      0                 13,228
eco-6                06f567e     3      GDS              +26.67 ps      0         +1.52 ps    0      --                --
signoff-6            1fb7aec     3      sign-off         +26.67 ps      --        +1.52 ps    0      --                8,666 (cells)
release run (1.1)    4d3c8e5     3      sign-off         +26.67 ps      --        +1.52 ps    0      --                8,666 (cells)
place-7              7bc0128     3      placement        +2.11 ps       0         --          --     --                12,853 (placed)
cts-9                7bc0128     3      stopped          +4.97 ps       0         +10.01 ps   --     --                13,239
place-8              27b20f7     3      placement        +2.11 ps       0         --          --     --                12,853 (placed)
cts-10               27b20f7     3      clock tree       +4.97 ps       0         +10.01 ps   --     --                13,239
route-10 (global)    27b20f7     3      global route     -4.13 ps       -4.1      --          --     0                 13,248
route-10 (detailed)  27b20f7     3      detailed route   +21.72 ps      0         -27.73 ps   0      0                 13,248
eco-7                27b20f7     3      GDS              +21.61 ps      0         -0.43 ps    0      --                13,261
signoff-7            27b20f7     3      sign-off         +21.61 ps      --        -0.43 ps    0      --                8,684 (cells)
eco-7 pins (trial)   94b6137     3      GDS (copy)       --             --        +0.27 ps    0      --                --
eco-7 pins           b6c3d4a     3      GDS              +21.61 ps      0         +7.42 ps    0      --                13,261
signoff-8            ebeac1e     3      sign-off         +21.61 ps      --        +7.42 ps    0      --                8,684 (cells)
release run (1.2)    0e60086     3      sign-off         +21.61 ps      --        +7.42 ps    0      --                8,684 (cells)
signoff-9            eeb3040     3      sign-off         +21.61 ps      --        +7.42 ps    0      --                8,684 (cells)
release run (1.3)    009bc91     3      sign-off         +21.61 ps      --        +7.42 ps    0      --                8,684 (cells)
===================  ==========  =====  ===============  =============  ========  ==========  =====  ================  ================

The hold figures of eco-2 are at FF before each round's repair; the
shift round's route was still running when the session ended. The hold
figure of cts-7 is the smaller of func and shift at FF, each after its
repair. The figures of eco-3 are the flow's final timing with the final
SPEF (setup at SS, hold at FF, both modes); its cell area is that of the
routed database before the ECO. signoff-2 failed only electrical (six loads
over the slew limit at FF). signoff-3 ended in SIGNOFF PASS. route-7 is
the flow again from an empty build folder, and its routed database is
identical to route-6's. signoff-4 failed only gatesim (one seed of the
gate-level bench, see ``signoff.rst``), and so did the release run of
release candidate 1.0-rc1 on the same build. route-8 ran the stages again
after a stopped run (``reset-entry.rst``); its routed database is identical
to route-7's, so eco-5's final database stands. signoff-5 and the release
run of release 1.0 on that build ended in SIGNOFF PASS.

place-r10 took the netlist of release 1.0 to placement again, only for its
power by unit (``area-power.rst``). synth-area-a to -c are the three steps
of the area recovery. trial-1 ran the new netlist through global route
without spare cells, in a folder of its own. place-6 to eco-6 are one
build from an empty folder with the spare cells; the figures of
route-9 (detailed) are those of the ECO's first timing, before any repair
(hold is the lower of the two modes at FF). Hold of eco-6 is the final one at FF in
both modes. signoff-6 and the release run of release 1.1 on that build
ended in SIGNOFF PASS.

place-7 and cts-9 are the first build with ``scan_en`` free in the shift
mode; cts-9's shift session read -3,816 ps at FF on the ``scan_en`` path to
the ring flip-flops, and the run was stopped in detailed routing
(``status-reset.rst``). place-8 to eco-7 are the build of the new bound from
an empty folder; place-8 and cts-10 gave the same figures as place-7 and
cts-9 apart from shift setup. The figures of route-10 (detailed) are those
of the ECO's first timing, before any repair (hold at FF, func). Hold of
eco-7 is the final one at FF in both modes, at one SRAM data pin.
signoff-7 (``make signoff`` with ``--record`` on that build) failed only
that hold figure and the comparison of the hand-off views, which were not
yet renewed. eco-7 pins (trial) ran the new pin stage on a copy of eco-7's
database with the delay cell at the pin's driver, whose hold at that pin
(+0.27 ps) is given. eco-7 pins is the stage in the build, with the cell at
the pin. signoff-8 (``signoff run --record`` on that build, after ``make
signoff`` had run the own checks) and the release run of release 1.2 on
that build ended in SIGNOFF PASS.

signoff-9 is ``signoff run --record`` on the same build after the model's
beat-error rule was corrected and the bench run ``test=beat_errors`` added
(``beat-errors.rst``). It ended in SIGNOFF PASS with every figure equal to
signoff-8's, and so did the release run of release 1.3 on that build.

2 Records
=========

The records are ``synth-lanes.rst``, ``xprop-bad-input.rst``, ``place.rst``
``mutants.rst``, ``scan-shift.rst``, ``cts.rst``, ``route.rst``,
``crossings.rst``, ``eco.rst``, ``signoff.rst``, ``reset-entry.rst``,
``area-power.rst``, ``own-checks-bad-inputs.rst``, ``status-reset.rst`` and
``beat-errors.rst`` in this folder.
