Eight-lane derivative: clean sign-off
=====================================

``make signoff-l8 THREADS=8`` ran in a clean clone of commit ``217fdc1``
with an empty home folder. It rebuilt both levels of the derivative from
release 2.1's sources at 8 lanes, wrote the hand-off views of release 2.2
into ``build/l8/views``, ran the sign-off command on the partition (run
S23) and on the top (run S24), each with ``--record``, and then the own
checks at 8 lanes with their bad-input tests (run C8). The routed DEFs of
both levels equal those of the development runs K11 and K14 byte for byte.
The whole run took 108 minutes.

What failed, and why
--------------------

S23 failed its faults check: six of the eleven faults could not build
their bench, because the disk filled while the sign-off command compiled
the faults' copies side by side (``No space left on device`` in the
compiler's temporary files, logs under ``faults/*/run/bench``). Every other
check of S23 passed. Old build folders of earlier sessions were then
removed (88 GB free), and the partition's configuration ran again whole in
the same clone with ``--record`` (run S25), while the own checks ran.

S24 failed one item: its ``levels`` check reads the partition's own
report, which S23 had left at FAIL. Every other item of S24 passed, but for
the gate-level simulation, which is open on the ``tool:`` row that the 2.0
and 2.1 tops carry (``rck_late`` from the random start seed2, the same
line at 66,341 ps). S24 was not run again after S25; only its ``levels`` check ran again (``--only levels``, run S26),
and it passes on S25's report. A whole run of the top is still owed.

.. table:: Verdicts

   ====== ============================= =================================================
   Run    Configuration                 Verdict
   ====== ============================= =================================================
   S23    ``edc_channel_l8``            SIGNOFF FAIL (faults: 6 of 11 did not build, disk full)
   S25   ``edc_channel_l8``            SIGNOFF PASS (27 passed, faults 11 of 11)
   S24    ``edc_monitor_l8``            SIGNOFF FAIL (levels, from S23); gate-level open on its ``tool:`` row
   S26   ``edc_monitor_l8`` levels     PASS (SIGNOFF PARTIAL, one check)
   C8     own checks at 8 lanes         every step and bad-input test passed
   ====== ============================= =================================================

Figures
-------

.. table:: Main figures

   ============================================= ================ ================
   Figure                                        Partition (S23)  Top (S24)
   ============================================= ================ ================
   Setup slack, slow corner                      +45.4 ps         +51.5 ps
   Hold slack, fast corner                       +16.9 ps         +18.2 ps
   Cells after synthesis                         22,204           11,284
   Die area                                      7,147.5 um2      70,448.6 um2
   Placed cells; utilization after routing       31,827; 74.5%    (top's own cells)
   Power on the workload (typical)               12.4 mW          57.5 mW
   Static IR drop                                0.33%            0.56%
   Lines / branches                              100% / 98.6%     100% / 99.3%
   Mutants, all / control                        93.3% / 95%      90% / 90%
   Mutants by the design bench alone, control    90%              80%
   DRC windows drawn                             36 of 80         150 of 748
   Histogram updates per 1,000 core cycles       3,098            3,098
   ============================================= ================ ================

Mutant survivors: partition 9 (a constant of the window marker, as at 16
lanes) and 24 (bit 23 of the miss counter, beyond any bench run); top 2, 26
and 103 (a lane's ``record_valid`` flop resetting to 1), 5 (a carry bit of
the word counter) and 98 (``records_held`` stuck at 0 in the record bin's
hold). At 8 lanes 26, 98 and 103 are new, and they were not analysed in
this work. The control figure of the top by the design bench alone (80%)
is what a release run counts.

Own checks (C8)
---------------

Every own step and every bad-input test passed at 8 lanes, and so did the
hand-off (views, PHY clock latency, SDC with figures, trunk table and a
manifest of release 2.2 naming commit ``217fdc1``).

.. table:: Own checks at 8 lanes

   ====================================== =========================================================
   Check                                  Result
   ====================================== =========================================================
   Scan shift                             8 partition chains (1,127 to 1,128 and 409 to 410 flops)
                                          and 36 top chains (714 to 715) shift every bit
   Four-state reset                       no unknown control output, RTL and both netlists
   ``clk_core`` insertion; skew           326.9 ps (remote spare flops 244.9 ps); 71.7 ps overall,
                                          53.2 to 54.0 ps within a partition
   ``clk_cfg``; ``rck``                   324.1 ps, 60.1 ps to its partners; 161.4 ps, 34.6 ps
   Flops behind a regional gate           77.0% (8,049 of 10,451)
   SLVT share; starting utilization       3.8% / 8.6%; 53.9% / 52.2%
   Channels                               8.37 um
   Flat timing, both modes and corners    setup +38.4 ps, hold +17.3 ps, no violator
   PHY latency in the SDC against flat    0.0 ps at every partition, mode and corner
   Power and IR (default activity, TT)    partition 14.7 mW, 0.29% drop; top 94.0 mW, 0.59% (VDD)
                                          and 0.47% (VSS); 0.43% where the levels add
   Gate-level runs, four-state            12 of 12 on the synthesized and on the routed top
   Hand-off SDC against the source SDC    0.0 ps at every endpoint
   Views against flat timing              partition pins -2.0 to +0.2 ps, top ports -2.2 to +1.3 ps
   Spare reach                            15.61 um (partition), 18.36 um (top), limit 22
   ====================================== =========================================================

The spare flops' clock branch now hangs on the ``clk_core`` port's net. Its
240 remote flops arrive at 244.9 ps (439.3 ps in 2.1), and the top's own
registers at 326.9 ps at most (349.5 ps in 2.1); the ``clk_core`` skew is
71.7 ps (83.1 ps in 2.1). The branch's clock power is unchanged: 1.26 mW
(0.93 mW in its 77 buffers and nets, 0.33 mW at the flops' clock pins;
``make spare-cost LANES=8``, default activity, typical corner), against
1.26 mW in 2.0.

Not run
-------

The 16-lane releases were not rebuilt from this commit, ``--release`` was
run on neither derivative configuration, and S24 was not repeated after
S25. ``make mutant-proof LANES=8`` and ``make ci-flow LANES=8`` were not
run.
