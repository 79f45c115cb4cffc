=====================================
Mutant Survivors and the Added Tests
=====================================

The first mutant runs (``signoff run signoff/rcal.toml --only
coverage,mutants``, at four and at three lanes) caught 26 of 30 drawn mutants
and 17 of 20 in control logic, which met the bars, and left seven survivors.
Three gained a test. The other four cannot be seen at the ports in a run of
bench length, for the reasons given below.

================  ==========================================================  =====================================================
Survivor          Mutation                                                    Verdict
================  ==========================================================  =====================================================
11                ``seq_divider`` busy flag reset value inverted              caught by run ``test=spacing``, which steps the start
                                                                              of a block through a whole clk_quarter cycle of
                                                                              divider positions
19                ``status_snapshot[2]`` (capture busy) stuck at 0            caught by run ``test=strobes``, which reads STATUS
                                                                              in mid-capture and expects bits 2:0 = 0x5
93                estimator lag-plus magnitude load condition inverted        caught by run ``test=estimator``, block 9, where every
                                                                              chain has num = den = 0 and must report a delay error
20                lane 1 ``write_word`` reset value bit 4 inverted            not visible: the write enable is cleared by the same
                                                                              reset and rises only after the word has been loaded
26                lane 2 idle product bit 8 set                               not visible: an idle product only reaches the running
                                                                              sum between entries, and every entry's first product
                                                                              starts from the read data or from zero
100               capture buffer write register loaded at the other           not visible: the snapshot is held for the whole
                  clk_ref edge of the clk_half period                         clk_half period, so both edges load the same word, and
                                                                              reads start several clk_half cycles after the last
                                                                              write
105               bit 15 of the ESTIMATES counter stuck at 0                  not visible in a bench run: it needs 32,768 blocks,
                                                                              about 6 x 10^8 clk_ref cycles
================  ==========================================================  =====================================================

After the added tests the run gave 28 of 30 and 18 of 20, with line coverage
99.4% and branch coverage 98.2%.

Survivor 100 shows a weakness of the zero-delay bench rather than of the
design: the edge on which the write register loads decides the timing of the
clk_half to clk_ref path, which only static timing checks.
