Mutants that survived at eight lanes
====================================

The derivative's first clean sign-off (S24, S25) left four mutants of the
top and one control mutant of the partition that no test caught and that
had not been seen at 16 lanes. The numbers are the sign-off command's own
draw at 8 lanes. Commit ``0c521aa`` strengthens three existing tests of the
top bench so that each of them is caught. No test was added or renamed,
and the design and the draw are unchanged.

Why they survived
-----------------

Top 2, 26 and 103 reset a lane's ``record_valid_upper`` or
``record_valid_lower`` to 1. The lane then offers its last record again
after a core reset (the record registers have no reset). When the
partition leaves reset together with the top, that record goes out in the
first cycles and the clear sweep erases it, which is what we had assumed
for mutant 2 at 16 lanes. But an ``rck`` reset that is held past the core
reset keeps the partition's core side in reset through the crossing
initialization until after the sweep has finished, and the stale record
then lands in the histogram. No test held the ``rck`` resets that long.

Top 98 ties ``records_held`` to 0 in the hold of the record registers, so
a window that is dropped still overwrites the held record. One enable
loads the counts, bin and phase together, so the lane delivers its newest
window instead of its oldest. Each field still reads a count of its own
window, which ``record_hold`` accepted. In that test lane 7 always held
both records when a window closed, so the swap could not be seen.

Partition 109 takes ``sample_valid | close | slot_found`` out of the
tracking control's request for the partition's clock gate. The gate
request is registered, so only ``sample_valid`` keeps the gate open for
the edge that acts on ``close`` when a window's last sample is the last
entry of the hit FIFO. Training always stopped in the middle of a window,
so samples of the discarded window kept the FIFO busy and hid the mutant.

Bench changes
-------------

- ``resets`` (its long reset step): the last windows before the reset
  count hits in their own bin, so that every lane's last record has a
  count; the ``rck`` resets are held until ``hist_busy`` falls; every
  field of each lane's last record must then read 0.
- ``record_hold``: after the first session, unchanged, a 16-cycle core
  reset and a second session with the reads on the last lane's macro. The
  link then waits with that lane's upper record taken and the lower one
  held, so every drop there finds the lane split, and a newest-window
  swap leaves one threshold's record alone.
- ``training``: the session that tries a new window and limit now stops
  so that the ``rck`` side's last sample is the last of a window, with
  every ``rck`` held while ``CONTROL`` is written. The code updates of that
  window must arrive by their deadline, ``STATUS`` must read 0 and every
  histogram field of the window must equal the model.

Test names and FIGURE lines are unchanged. ``record_hold`` takes 1.4 s
instead of 0.9 s at 8 lanes.

Runs
----

M1 and M2 ran the mutant group alone in the working folder on
``0c521aa`` (``signoff run ... --only mutants -j 8``), with the same draw
as S24 and S25:

.. table:: Mutants of the derivative before and after

   ================ ================================ ================================
   Level            S24 / S25 (``217fdc1``)          M1 / M2 (``0c521aa``)
   ================ ================================ ================================
   Top, all         90% (27 of 30)                   96.7% (29 of 30)
   Top, control     90% (18 of 20)                   100% (20 of 20)
   Top, design      90% / 80%                        96.7% / 90%
   bench alone
   Partition, all   93.3% (28 of 30)                 93.3% (28 of 30)
   Partition,       95% (19 of 20)                   100% (20 of 20)
   control
   Partition,       90% / 90%                        90% / 95%
   design bench
   alone
   ================ ================================ ================================

The catches: top 2, 26 and 103 by ``resets``, 98 by ``record_hold``,
partition 109 by ``training``. Each was also seen by hand first, with the
mutant applied to a copy of the patched sources, in Verilator as the
sign-off command builds the bench and in the simulator; the unmutated
design passes. The bench group passes at 8 and 16 lanes on both levels and
on the ECO top (``--only lock,design,bench``). The faults that the
configurations expect to fail ``training`` and ``resets`` were applied by
hand at 8 lanes and still fail.

What is left
------------

- Top 5 (a carry bit of the word counter) and partition 24 (bit 23 of the
  miss counter) need more words or misses than any bench run makes.
  Partition 9 is the window-marker constant that ``make mutant-proof``
  proves equal at window level (run again with ``LANES=8``; the window
  control has no lane parameter and ECO 2 does not touch it).
- The catch of 98 needs the lane to be split when a window is dropped.
  Where a lane holds both records, keeping the newest window cannot be
  told from keeping the oldest at the ports.
- The catch of 109 depends on the ``rck`` side ending training at the
  third edge after the hold (two synchronizer stages and the window
  counter). One edge earlier fails the unmutated design; one edge later
  would pass without reaching the boundary, and nothing at the ports tells.
  Under the mutant the records arrive late, at the next start, rather than
  never.
- At 32 lanes (run L3, ``make lanes-bench-32`` on ``86b9474`` with
  ``record_hold``, ``resets`` and ``training``), ``resets`` and
  ``training`` pass. ``record_hold`` still fails in its first session for
  the cause that L2 found (no window of lane 7 dropped); its new second
  session drops 9 to 11 windows of lane 31 on each device and passes its
  own checks.
- The 16-lane configurations' mutant groups ran in CI on ``0c521aa``
  (see "Release notes", section "Release 2.2"); the clean sign-off of
  the release ran on the bench before this change.
