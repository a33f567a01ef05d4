Release 3.0: clean sign-off of the new base
===========================================

One clean clone of commit ``81c1eae`` (in a folder beside the shared lock,
so that the lock is compared), with an empty home folder and 8 threads,
ran ``make signoff`` (the partition, runs S32, the top, S33, and the own
checks, C11) and then the ``--release`` runs of both configurations (Q13
and Q14), one sign-off at a time, from one driver script with no manual
step between them.

A first clean run of ``7f6a057`` was stopped after its partition run, which
found no bench: ``make signoff`` made the bench copy with ECO 2's patches
only before the top's run, and the working folder had hidden that. Commit
``81c1eae`` makes the copy before the partition's run too.

.. table:: Verdicts

   ====== ============================= =================================================
   Run    Configuration                 Verdict
   ====== ============================= =================================================
   S32    ``edc_channel``               SIGNOFF PASS (28 passed; faults 11 of 11)
   S33    ``edc_monitor``               SIGNOFF OPEN (29 passed; open: gatesim; faults 5 of 5)
   C11    own checks                    every step passed but ``gate-sim-test``
   Q13    ``edc_channel --release``     SIGNOFF PASS (29 passed)
   Q14    ``edc_monitor --release``     SIGNOFF FAIL (30 passed; failed: gatesim, the tool: row, since a release admits nothing open)
   ====== ============================= =================================================

``make signoff`` took 135.7 minutes (08:43 to 10:59 UTC) and listed one
failed step, ``gate-sim-test``. Its broken netlist (the AXI read-valid flop
held low) must fail the AXI run by the bench's watchdog, at 200 us of
simulated time; on the 3.0 top that run did not reach the watchdog within
the test's own limit of 600 s of wall time, so the run ended as a time-out
and the test failed for the wrong reason. Run C12 repeated the test in the
working folder with a limit of 1,800 s (a trial, not committed): the run
again ended as a time-out, with neither the watchdog's message nor any other
error in its log, so the limit is not the cause. The cause is the
simulation's speed: with a 20 us watchdog the broken run ends by the
watchdog after 302 s of wall time, about 15 s a simulated microsecond, so
the bench's 200 us needs about 3,000 s. The test now passes ``--watchdog
20`` to the run (a new option of ``scripts/gate_sim``), and run C13 of
``make gate-sim-test`` in the working folder passes in 341 s, failing the
broken netlist by the watchdog as it must. No clean run has repeated it. Every other own check and bad-input test
passed, with the figures of the working layouts (runs B3, W2).

Figures
-------

.. table:: Main figures (slow corner setup, fast corner hold, typical power)

   ================================== ============= ============= ==================
   Figure                             Partition     Top           2.1 (S29, S31)
   ================================== ============= ============= ==================
   Setup slack                        +40.0 ps      +30.4 ps      +41.0 / +43.4 ps
   Hold slack                         +14.5 ps      +13.0 ps      +17.1 / +15.8 ps
   Power on the workload              9.40 mW       45.88 mW      12.83 / 60.93 mW
   Static IR drop, worst rail         0.435%        0.424%        0.33% / 0.40%
   Die area                           7,410.8 um2   72,804.3 um2  7,937 / 76,791 um2
   Cells after synthesis              22,017        10,857        25,827 / 11,260
   Mutants, all / control             93.3% / 100%  96.7% / 100%  93.3% / 100%
   ================================== ============= ============= ==================

Both levels' figures equal those of the working layouts B3 to the last
digit (runs B3 and W2), so the layouts rebuild the same. The block's power
goal of at most 54.8 mW holds with 45.878 mW (S33's goals, 5 of 5); the
partitions count with S32's 9.401 mW each.

S33's one open item is its gate-level row, retried in this run:
``rck_late`` from the random start seed2 fails on both netlists at the
line of every top since 2.0 (device 0, retry request with sequence 238 and
no outstanding miss, 66,341 ps). Every other gate-level run passes from
seeds 1 to 3 and from ones. Its stand-in, ``make gate-sim``, passed 12 of 12 runs on both netlists in C11.

The mutants that survive the design bench alone, which binds at a release,
are listed in ``signoff/pending`` with their causes (rows
``mutants-3.0-partition`` and ``mutants-3.0-top``).
