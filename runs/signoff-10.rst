Release 2.2: clean sign-off of both designs
===========================================

One clean clone of commit ``4cded0a``, with an empty home folder and 8
threads, ran everything that release 2.2 rests on, one sign-off at a time:
``make signoff-l8`` (the derivative, runs S27, S28 and C9), the
``--release`` runs of both derivative configurations (Q11 and Q12), and
then ``make signoff`` (the 16-lane partition, the 2.0 top and the 2.1 ECO
top, runs S29, S30 and S31, with the own checks C10). The driver script
ran the steps in that order with no manual step between them.

Derivative
----------

``make signoff-l8`` took 109.5 minutes (22:41 to 00:31 UTC) and ended with
"Every step passed or is open on signoff/pending". The routed DEFs of both
levels equal those of S23 and S24 (``217fdc1``) byte for byte, so every
figure of the derivative is S23's and S24's again, and ``runs/signoff.csv``
came out unchanged from the ``--record`` runs. The hand-off views carry a
manifest of release 2.2 naming ``4cded0a``; as before, each corner's
Liberty view is written in a session of its own, from an SDC without the
driving-cell lines.

.. table:: Verdicts of the derivative

   ====== ============================= =================================================
   Run    Configuration                 Verdict
   ====== ============================= =================================================
   S27    ``edc_channel_l8``            SIGNOFF PASS (27 passed; faults 11 of 11)
   S28    ``edc_monitor_l8``            SIGNOFF OPEN (28 passed; open: gatesim)
   C9     own checks at 8 lanes         every step and bad-input test passed
   ====== ============================= =================================================

S28's one open item is its gate-level row, retried in this run: ``rck_late``
from the random start seed2 fails on both netlists at the same line as
before (device 0, retry request with sequence 238 and no outstanding miss,
66,341 ps). Its stand-in, ``make gate-sim LANES=8``, passed 12 of 12 runs
on both netlists in C9.

.. table:: Main figures of the derivative (S27, S28, C9)

   ============================================= ================ ================
   Figure                                        Partition (S27)  Top (S28)
   ============================================= ================ ================
   Setup slack, slow corner                      +45.4 ps         +51.5 ps
   Hold slack, fast corner                       +16.9 ps         +18.2 ps
   Cells after synthesis                         22,204           11,284
   Die area                                      7,147.5 um2      70,448.6 um2
   Power on the workload (typical)               12.4 mW          57.5 mW
   Static IR drop                                0.33%            0.56%
   Lines / branches                              100% / 98.6%     100% / 99.3%
   Mutants, all / control                        93.3% / 95%      90% / 90%
   Histogram updates per 1,000 core cycles       3,098            3,098
   ============================================= ================ ================

C9 gave C8's figures: flat timing setup +38.4 ps and hold +17.3 ps,
``clk_core`` insertion 326.9 ps (remote spare flops 244.9 ps), skew 71.7
ps overall and 53.2 to 54.0 ps within a partition, ``clk_cfg`` 324.1 ps
and 60.1 ps, ``rck`` 161.4 ps and 34.6 ps, 77.0% of the ``clk_core`` flops
behind a regional gate, starting utilization 53.9% and 52.2%.

Release runs of the derivative
------------------------------

Q11 (``edc_channel_l8 --release``) passes: 28 passed, mutants by the
design bench alone 90% and 90%, faults 11 of 11, the record check 20 of
20. Q12 (``edc_monitor_l8 --release``) fails on the gate-level row alone,
since a release admits nothing open; every other check passes, mutants by
the design bench alone 90% and 80%. Both are in record "Release runs".

Sixteen-lane design
-------------------

``make signoff`` started at 01:49 UTC and ended at 04:19 (150 minutes,
mostly the two tops' sign-off runs) with "Every step passed or is open on
signoff/pending". It rebuilt the
partition, the 2.0 top and ECO 2 on it. Their routed databases equal those
of release 2.1 byte for byte: the partition's and the ECO top's
``final.def`` and the 2.0 top's ``6_final.odb``, ``6_final.v``,
``6_final.spef`` and ``final.def`` have the same checksums as the working
folder's build that the ECO's run E4 started from, whose ECO top the clean
run of release 2.1 (S22) had rebuilt byte for byte. ``runs/signoff.csv``
came out of the three ``--record`` runs unchanged.

.. table:: Verdicts of the 16-lane design

   ====== ============================= =================================================
   Run    Configuration                 Verdict
   ====== ============================= =================================================
   S29    ``edc_channel``               SIGNOFF PASS (27 passed)
   S30    ``edc_monitor`` (2.0 top)     SIGNOFF OPEN (28 passed; open: gatesim)
   S31    ``edc_monitor_eco2`` (2.1)    SIGNOFF OPEN (29 passed; open: gatesim)
   C10    own checks on the ECO top     every step and bad-input test passed
   ====== ============================= =================================================

C10 gave C7's figures (flat timing setup +40.3 ps and hold +18.1 ps,
``clk_core`` insertion 349.5 ps and skew 83.1 ps, 81.2% of the flops
behind a regional gate). The sign-off figures are those of release 2.1: partition setup +41.0 ps and hold
+17.1 ps, 2.0 top +43.4 ps and +15.8 ps, ECO top +43.4 ps and +15.8 ps. The bench has
grown since 2.1 (the S7, D1 and D2 tests and two faults). The partition's
mutants are still S20's (93.3% and
100%; by the design bench alone 86.7% and 90%) and so are the ECO top's
(93.3% and 100%; 93.3% and 90%, survivors 2 and 5); the 2.0 top's are 90%
and 90% (survivors 1, 2 and 5) with four faults caught. All three tops
fail ``rck_late`` from seed2 at the same line as before.

Not run
-------

``lock`` is not applicable in a clone, which has no lock folder beside it,
so no run of this record compared the lock. The release runs of the
16-lane levels (Q9 and Q10 of release 2.1) were not repeated on this
commit, whose bench has grown since (the S7, D1 and D2 tests and two
faults); S29 to S31 judge the 16-lane levels with it. The bench change of
``0c521aa`` came after this run; its mutant figures are runs M1 and M2
(record "Mutants that survived at eight lanes"), and none of the sign-off
runs above was repeated on it.
