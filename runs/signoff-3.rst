Whole sign-off runs with the reworked bench
===========================================

Two further ``make signoff`` runs, each in a fresh clone with an empty HOME.
Both rebuilt or reused layouts identical to R1 (no input of a layout stage
changed); only the bench and the sign-off configuration moved.

============== ========= ============ ============================================
Run            Commit    Level        Verdict
============== ========= ============ ============================================
S5             a533f62   partition    SIGNOFF PASS
S6             a533f62   top          SIGNOFF OPEN: 26 passed; open: mutants
                                      (19 of 30), gatesim (16 of 18, ``tool:``)
S7             b526d7a   partition    SIGNOFF PASS
S8             b526d7a   top          SIGNOFF OPEN: 27 passed; open: gatesim
                                      (16 of 18, ``tool:``)
============== ========= ============ ============================================

Between S4 and S6 the bench changed how it drives the AXI inputs and the
resets (a module-level process in place of writes from class tasks, and
resets that start released and fall at 1 ps). With that, the command's
Verilator build of the flat netlists runs: gatesim went from 0 to 16 of 18
items, power and IR pass on the simulated workload, and the mutant build of
the RTL runs and counts for the first time.

========================== =============== ================================
Figure (S6, top)           Limit           Measured
========================== =============== ================================
Power, workload, typical   --              63.3 mW (59.8 in the partitions
                                           and SRAMs)
Static IR drop, VDD / VSS  1.5%            0.32% / 0.41%
Mutants, all / control     85% / 70%       63.3% / 85%
Setup / hold slack         0               +29.7 ps (SS) / +16.7 ps (FF)
========================== =============== ================================

The remaining gatesim items are ``rck_late`` from the random start seed2, on
both netlists::

    fail synth/test=rck_late: fails from seed2: ... [66341] device 0: retry
      request with sequence 238 and no outstanding miss

In that start ``u_channelN.u_rck_reset.release_sync`` begins at its
asserted value and the crossing-initialization echo flop behind it begins
set. With ``rck`` stopped, the two-state build never gives the echo flop a
reset edge, so the core side takes the stale echo and skips the
initialization. Silicon clears on the level, and the test passes
four-state from unknown, all-ones and random starts in the simulator
(``make gate-sim``).

Between S6 and S8 the bench extended to every device what it had checked
on one (codes after resets, statistics after more than 16,384 words, the
held alternate offset, retry order through the skid path, the record
overload readback) and reads the histogram back after a core reset. The
top's mutant figure rose from 19 to 26 of 30.

========================== =============== ================================
Figure (S8, top)           Limit           Measured
========================== =============== ================================
Mutants, all / control     85% / 70%       86.7% / 85%
Power, workload, typical   --              57.6 mW
Static IR drop             1.5%            0.41%
Lines / branches covered   90%             100% / 97.8%
Bench runs in Verilator    --              7.7 s in all
========================== =============== ================================

Excerpt of S8::

    OPEN  gatesim      16 of 18 items passed, 132 s
    PASS  power        7 of 7 items passed, 244 s
    PASS  ir           2 of 2 items passed, 469 s
    PASS  mutants      2 of 2 items passed, 754 s
    PASS  drc          3 of 3 items passed, 1183 s
    PASS  clocks       16 of 16 items passed, 1565 s
    SIGNOFF OPEN edc_monitor (not signed off): 27 passed; open: gatesim;
      not applicable: lock, frozen, antenna, rebuilt, faults, record

S7 ended SIGNOFF PASS with the figures of S3 (power 12.3 mW, drop 0.40%,
mutants 26 of 30 and 20 of 20). The workload is longer since S6, so the
top's power figure moved from 63.3 to 57.6 mW (it averages over the run).
The own checks that followed in ``make signoff`` all passed, with the
figures of runs/checks-1.rst, and the gate-level runs of the top passed all
nine tests on both netlists.
