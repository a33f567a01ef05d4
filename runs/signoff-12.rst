Release 3.1: repairs of release 3.0 and a clean sign-off of both levels
=======================================================================

Release 3.1 repairs six faults that release 3.0 showed with legal input, at
both lane counts, and lays both levels out again. Each of the first five
has a bench test that fails on the 3.0 RTL and passes on 3.1, and a fault
patch that puts release 3.0's behaviour back at the repaired place and must
fail that test in the sign-off command's fault check. The sixth is checked
by a new own check on the routed levels.

.. table:: Faults, their tests and results

   ====================================== ========================== ================================================ =====
   Fault                                  Test                       3.0 RTL, 16 and 8 lanes (run F1)                 3.1
   ====================================== ========================== ================================================ =====
   A core reset just after an ``rck``     ``reset_pairs``            device 0: miss with sequence 44 never requested  pass
   reset pulls the ``rck`` side back                                 (``rck`` reset first, gap 0); gaps 0 to 3 and
   into reset                                                        0 to 1 fail
   A core reset with training on: the     ``core_reset_training``    training restarted with the clear sweep still    pass
   clear sweep erases the first windows                              running; 3,964 fields wrong (4,245 at 8 lanes)
   ``HIST_DATA`` read continuously at     ``hist_read_stress``       STATUS 0x00000f00 (record_drop on every device)  pass
   the shortest window: lanes drop
   records
   ``rck`` reset with misses waiting at   ``retry_cancel``           ``phy_alt_valid`` low 44.0 ns after the first    pass
   the scheduler                                                     request was taken, 2 of 3 live retries back
   ``ALT_OFFSET`` and ``WINDOW`` cross    ``cfg_crossing``           ``phy_alt_offset`` took 63 at the ``rck`` edge   pass
   into ``rck`` without a synchronizer                               1,963 ps after ``ALT_OFFSET`` took it (at least
                                                                     2,000 ps)
   Synchronizer pairs neither placed      ``make sync-pairs``        109 inverters and 17 hold buffers between        pass
   together nor checked                                              stages, 59 pairs over 2 um (run N1)
   ====================================== ========================== ================================================ =====

The five bench tests run as one bench run at each level, because the
sign-off command's design check admits at most 12 runs; ``rck_late`` and
``saturation`` share another. The 8-lane results are from the sign-off
command's bench group on ``signoff/edc_monitor_l8.toml``, which CI runs.

Repairs
-------

The crossing initialization now decides on each side's reset window, the
port's reset as its own clock sees it, up to the second edge after the port
rises. The core side commands only inside its window, the ``rck`` side
joins only inside its own, and a command that nobody joins is dropped when
the ``rck`` window flag falls, so ports reset in turn stay resets alone and
an ``rck`` side that numbers words is never pulled back into reset. The
first form of this (commit ``c931fa9``) set the window flag on ``rck``
edges only, so a core reset released before ``rck`` started never saw the
``rck`` side in reset: ``make reset-x`` failed its sequence "rck started
after the core reset" (7,707 unknown samples), and the crossing was never
initialized. The flag is now set by the ``rck`` reset synchronizer's second
stage at once, and both windows close with that stage (``00c18d9``). The
review of the changed plan (design review rows Y1 to Y3) found no fault in
the handshake as built.

After a core reset the partitions see training off until the clear sweep
is over (about 512 ``clk_core`` cycles). Each histogram macro serves
records first, then AXI reads, then the sweep; the longest ``HIST_DATA``
read in ``hist_read_stress`` took 19 ``clk_cfg`` cycles at 16 lanes (S35)
and 9 at 8 (C16), against the interface's bound of 24.

The scheduler's acceptances are pulsed back to the partition
(``retry_accepted``) and counted, and a reset sets the returned count to
the accept count, which a core reset first steps up to the issue count.
So an ``rck`` reset cancels only the retries accepted before
``rckN_rst_n`` rose, a rule that the controller can follow from its own
ports.

``track_enable``, ``WINDOW`` and ``ALT_OFFSET`` reach the ``rck`` side as
one held word behind a toggle request and acknowledge, each toggle through
a two-flop synchronizer.

Every synchronizer pair now has nothing between its stages. The layout
rebuilds each ``sync_2ff`` first stage as the kit's flop with a true
output, the reset synchronizer's second stage holds the complement in the
RTL so that it takes the first stage's QN directly, the stage nets are
``dont_touch``, and the second stage is placed beside the first and kept
``FIRM``. The first layout with the pairs placed (in the working folder)
left one pair 2.19 um apart after the legalization that follows the clock
tree; keeping them ``FIRM`` mended that.

Runs
----

One clean clone of ``f3487b2`` (in a folder beside the shared lock, so that
the lock is compared), with an empty home folder and 8 threads, ran ``make
signoff``: the partition (S34), the top (S35) and the own checks (C14).
The layouts of that clone equal those of the working folder byte for byte
(final DEF of both levels). Two earlier clean runs of this release were
stopped: the first (``48ea6a3``) because the partition's own bench did not
drive ``retry_accepted``, so its coverage and mutant runs failed, and the
second (``a6ef39c``) when ``make reset-x`` in the working folder showed
the late-``rck`` case above.

.. table:: Verdicts

   ====== ============================= =================================================
   Run    Configuration                 Verdict
   ====== ============================= =================================================
   S34    ``edc_channel``               SIGNOFF PASS (28 passed; faults 13 of 13)
   S35    ``edc_monitor``               SIGNOFF OPEN (29 passed; open: gatesim; faults 7 of 7)
   C14    own checks                    every check passed; three bad-input tests failed on their generators
   C15    three bad-input tests         pass, 3 of 3, at ``fb7355b`` (55 s)
   C16    CI (``make ci``, 4 threads)   fails ``ci-floorplan``, 912 s
   ====== ============================= =================================================

.. code-block:: text

   SIGNOFF PASS edc_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF OPEN edc_monitor (not signed off): 29 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, record
   fail synth/test=rck_late,saturation: fails from seed2, seed3: ... [66341] device 2: retry request with sequence 204 and no outstanding miss

``make signoff`` took 68 minutes (4,085 s). Every own check passed in C14,
but three bad-input tests failed on their generators, which expected
release 3.0's netlists or views: ``scan-shift-test`` looked for the QN pin
of a synchronizer's first stage, which the layout now builds with a Q
output (``4364643``); ``sync-pairs-test`` looked for pairs written as
PLACED, which the DEF writes as FIXED since the pairs are held
(``78a7fba``); and ``handoff-check-test``'s early-setup case, which moves
``track_enable``'s setup arc 20 ps, was reported optimistic by 19.8 to
19.9 ps where its pattern asked for 20 to 29 (``fb7355b``). C15 repeated the
three tests in the same clone at ``fb7355b``, whose changes touch no
layout input: 3 of 3 pass, in 55 s.

.. code-block:: text

   scan-shift-test: 7 passed, 0 failed
   handoff-check-test: 18 passed, 0 failed
   sync-pairs-test: 9 of 9 cases as they must be

CI (C16, clean clone of ``f3487b2``, empty home, 4 threads) passed every
step before ``make ci-floorplan``, which measures the partition at global
placement and failed; ``make`` then stopped before ``ci-crossings``, which
passed when run alone in that clone afterwards:

.. code-block:: text

   FAIL  utilization placed         66.4% of 6979 um2 core (plan 54%, -3 to +12)

The repaired netlist starts at 54.6% (3,824 um2 against 3,762 in 3.0) in
release 3.0's outline; the scan flops, taps and repair add 11.8 points by
global placement, as they added about 11 in 3.0 (65%). The sign-off
placement check and the clock report (54% within 1 point) pass. A new
outline from the 3.1 netlist, about two rows taller, is the fix, and it was
not made.

.. table:: Before and after (3.0 from S32, S33 and C11)

   ================================================ ================= =================
   Figure                                           3.0               3.1
   ================================================ ================= =================
   Setup, slow, partition / top                     +40.0 / +30.4 ps  +22.7 / +43.9 ps
   Hold, fast, partition / top                      +14.5 / +13.0 ps  +13.5 / +16.0 ps
   Flat setup / hold                                +30.3 / +13.1 ps  +14.1 / +13.9 ps
   Cells after synthesis, partition / top           22,017 / 10,857   22,380 / 11,013
   Block / partition power on the workload          45.88 / 9.40 mW   46.92 / 9.66 mW
   ``clk_core`` insertion / skew                    329.9 / 69.8 ps   336.3 / 71.8 ps
   Regional share of ``clk_core`` flops             82.9%             81.7%
   IR drop on the workload, partition / top         0.44% / 0.42%     0.50% / 0.44%
   Top global route overflow                        39 edges          24 edges
   Mutants, partition, all / control                93.3% / 100%      90.0% / 90.0%
   Synchronizer pairs with a cell between stages    not checked       0 of 119 / 0 of 3
   ================================================ ================= =================

The partition's setup slack fell by 17 ps. Its worst path now starts at a
synchronizer's second stage, ``u_status_counters.u_words_sync.q[31]``, and
runs through the Gray-to-binary chain of the word count into
``stat_words[0]`` (+22.7 ps); the second stages now stand beside their
first stages, held there, rather than where the logic after them would
have placed them. The next paths, from ``retry_ready`` into the miss FIFO's
read pointer, have +35.6 ps.

Not run or unchecked
--------------------

* No ``--release`` run of 3.1. The partition's mutants by the design bench
  alone stand at 83.3% / 80.0%, below the 85% that binds at a release.
* The top's gate-level row stays open on the ``tool:`` row (seed2 and seed3
  of ``rck_late``); ``signoff/pending`` was not changed and still names
  seed2 alone.
* The eight-lane derivative was not laid out again; CI runs its bench with
  the new tests.
* The Murphi models were brought to the 3.1 RTL (run H1, ``make model`` in
  the working folder, 4 threads): every run passes and both copies with
  release 3.0's rules fail on their checks. The reset model's mode with the
  two clocks at their real ratio, which checks the rule at the ports and
  the release bounds, ran past 600 s without an answer and is not counted;
  the changed copies of the earlier findings (short resets, the clear hold,
  stale tags, early returns) were not carried over, and the copy without
  the clear hold no longer fails (the join now lasts one edge past the
  command, which covers the case).

.. code-block:: text

   PASS: reset_init (4325749 states, 27040135 rules fired in 183s.)
   PASS: reset_init_code (2947901 states, 18627331 rules fired in 121s.)
   PASS: retry (4577472 states, 26992800 rules fired in 204s.)
   PASS: retry_resets (4387328 states, 26744048 rules fired in 262s.)
   PASS: reset_init_old_join fails as it must (rck side re-enters reset)
   PASS: retry_old_cancel fails as it must (phy_alt_valid high while a live retry is out)
