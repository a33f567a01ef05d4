Release runs
============

At a release the sign-off command applies its release bars: nothing may be
open, and mutants count only as the design's own bench catches them, since
an extra bench does not count there. Each level ran
``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL``
after ``make signoff``, on the routed layout of that run.

Q1, partition, before the bench change
--------------------------------------

Q1 ran on the layout of ``ab266be``. Every check passed but the mutants:
the design bench alone caught 25 of 30 (83.3%, 85% needed). The partition
bench, an extra bench, caught the 26th: mutant 19, ``sample_last``
inverted where ``tracking_control`` closes a bin. Commit ``0d9a9a7`` ends
the design bench's ``storm`` run with windows that overflow the hit FIFO at
a slow ``clk_core``, so that records close on the last entry that got in,
and checks each record's bin and count. The design bench then caught
mutant 19 in ``storm``. Design and draw are unchanged.

Q2, partition
-------------

Q2 ran at ``ae62d67`` on the layout of ``8ec3ca3`` (run S9), in the same
clean clone::

  PASS  mutants      2 of 2 items passed, 319 s
  PASS  faults       11 of 11 items passed, 101 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS edc_channel: 28 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels

Mutants by the design bench alone: 26 of 30 (86.7%, at least 85%) and
control 18 of 20 (90%, at least 70%), one more proved equivalent. The
survivors are 9, 14, 18 and 26, and control 97 and 103. The partition
bench catches 18, 97 and 103, which by our reasoning cannot be reached from
the top's ports at 16 lanes. The record check compared the run with
``runs/signoff.csv`` for the first time and passed.

Q3, top
-------

Q3 ran at ``33277db`` on the same layout (run S10)::

  FAIL  gatesim      16 of 18 items passed, 124 s
        fail synth/test=rck_late: fails from seed2: ... [66341] device 0: retry
          request with sequence 238 and no outstanding miss
        fail final/test=rck_late: fails from seed2: (the same line)
  PASS  mutants      2 of 2 items passed, 531 s
  PASS  faults       1 of 1 items passed, 43 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF FAIL edc_monitor (not signed off): 29 passed; failed: gatesim;
    not applicable: lock, frozen, antenna, rebuilt

At a release nothing may be open, so the top's one open item, the
``tool:`` row of its gate-level simulation, fails the run. It is the same
seed and the same line as in S10, with the cause shown in record "Top
gate-level simulation in the sign-off command"; every other check passed.
Mutants: 26 of 30 (86.7%) and control 17 of 20 (85%), one set aside by the
command's rule. The top therefore has no release verdict of PASS, and the
release stands with that row open.

Q4, top of release 1.1
----------------------

Q4 ran ``signoff run signoff/edc_monitor_eco1.toml --release`` at
``0be7db0``, in the clean clone of runs S13 to S15, on the ECO layout of
run E1::

  FAIL  gatesim      22 of 24 items passed, 198 s
        fail synth/test=rck_late: fails from seed2: ... [66341] device 0: retry
          request with sequence 238 and no outstanding miss
        fail final/test=rck_late: fails from seed2: (the same line)
  PASS  mutants      2 of 2 items passed, 514 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       2 of 2 items passed, 82 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF FAIL edc_monitor-eco1 (not signed off): 30 passed; failed: gatesim;
    not applicable: lock, antenna, rebuilt

As in Q3, the open ``tool:`` row of the gate-level simulation fails the
release run, on the same seed and line; every other check passed, the
frozen check and the ECO's goals among them. Mutants by the design bench
alone: 27 of 30 (90%) and control 18 of 20 (90%, two of them caught by a
hang), one set aside by rule. The survivors are 1, 2 and 5, and control
102 and 104. The record check compared the run with the ECO top's rows of
``runs/signoff.csv`` for the first time and passed.

Q5, partition of release 2.0
----------------------------

Q5 ran ``signoff run signoff/edc_channel.toml --release`` at ``e77a9e8``,
in the clean clone of runs S16 and S17, on the layout of S16::

  PASS  mutants      2 of 2 items passed, 874 s
  PASS  faults       11 of 11 items passed, 250 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS edc_channel: 28 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels

Mutants by the partition's own bench alone: 26 of 30 (86.7%, at least 85%)
and control 18 of 20 (90%, at least 70%); survivors 9, 14, 18 and 26, and
control 97 and 103, as in Q2. The record check compared the run with the
rows that S16 wrote and passed.

Q6, top of release 2.0
----------------------

Q6 ran ``signoff run signoff/edc_monitor.toml --release`` at ``e77a9e8``,
in the same clone, on the layout of S17::

  FAIL  gatesim      22 of 24 items passed
        fail synth/test=rck_late: fails from seed2: ... [66341] device 0: retry
          request with sequence 238 and no outstanding miss
        fail final/test=rck_late: (the same line)
  PASS  drc          3 of 3 items passed, 2298 s
  PASS  faults       2 of 2 items passed, 134 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF FAIL edc_monitor (not signed off): 29 passed; failed: gatesim;
    not applicable: lock, frozen, antenna, rebuilt

As in Q3 and Q4, the open ``tool:`` row of the gate-level simulation fails
the release run, on the same seed and line; every other check passed.
Mutants: 27 of 30 (90%) and control 18 of 20 (90%); survivors 1, 2 and 5,
and control 102 and 104. It ran beside a CI run, which slowed its DRC.

Q7, partition of release 2.0 as rebuilt
---------------------------------------

Q7 ran ``signoff run signoff/edc_channel.toml --release`` at ``97ff3b8``,
in the clean clone of runs S18 and S19, on the layout of S18 (partition
input buffers at their pins; record "Release 2.0 rebuilt with partition
input buffers at their pins"), in 1,640 s::

  PASS  mutants      2 of 2 items passed, 818 s
  PASS  faults       11 of 11 items passed, 214 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS edc_channel: 28 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels

Mutants by the partition's own bench alone: 26 of 30 (86.7%) and control
18 of 20 (90%); survivors 9, 14, 18 and 26, and control 97 and 103, as in
Q5. The record check compared the run with the rows that S18 wrote.

Q8, top of release 2.0 as rebuilt
---------------------------------

Q8 ran ``signoff run signoff/edc_monitor.toml --release`` at ``97ff3b8``,
in the same clone, on the layout of S19, in 2,226 s::

  FAIL  gatesim      22 of 24 items passed, 271 s
        fail synth/test=rck_late: fails from seed2: ... [66341] device 0: retry
          request with sequence 238 and no outstanding miss
        fail final/test=rck_late: (the same line)
  PASS  mutants      2 of 2 items passed, 782 s
  PASS  drc          3 of 3 items passed, 1496 s
  PASS  faults       2 of 2 items passed, 150 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF FAIL edc_monitor (not signed off): 29 passed; failed: gatesim;
    not applicable: lock, frozen, antenna, rebuilt

As in Q3, Q4 and Q6, the open ``tool:`` row of the gate-level simulation
fails the release run, on the same seed and line; every other check
passed. Mutants: 27 of 30 (90%) and control 18 of 20 (90%); survivors 1,
2 and 5, and control 102 and 104. It ran beside a CI run for its first
17 minutes.

Q9, partition of release 2.1
----------------------------

Q9 ran ``signoff run signoff/edc_channel.toml --release`` in the clean
clone of ``69a4d45`` after its ``make signoff`` (runs S20 to S22, C7), on
the layout of S20, in about 1,820 s::

  PASS  mutants      2 of 2 items passed, 758 s
  PASS  faults       11 of 11 items passed, 276 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS edc_channel: 28 passed; not applicable: lock, frozen,
    macros, antenna, rebuilt, levels

The partition is signed off at the release bars. A release run counts
the design's own bench alone: 26 of 30 (86.7%) and control 18 of 20
(90%), survivors 9, 14, 18 and 26, and control 97 and 103. Of those, 14,
18, 97 and 103 are caught by the partition's own testbench (S20), which is
an extra bench of the configuration and does not count at a release.

Q10, top of release 2.1
-----------------------

Q10 ran ``signoff run signoff/edc_monitor_eco2.toml --release`` in the
same clone after Q9, on the layout of S22, in 2,811 s::

  PASS  frozen       17 of 17 items passed, 282 s
  FAIL  gatesim      22 of 24 items passed, 459 s
        fail synth/test=rck_late, final/test=rck_late: fails from seed2
  PASS  mutants      2 of 2 items passed, 884 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       3 of 3 items passed, 144 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF FAIL edc_monitor-eco2 (not signed off): 30 passed; failed:
    gatesim; not applicable: lock, antenna, rebuilt

As for the 2.0 top (Q8), the open ``tool:`` row of the gate-level
simulation fails the release run on the same seed and line; every other
check passed, the frozen check and the ECO's goals among them. Mutants by
the design's own bench alone: 28 of 30 (93.3%) and control 18 of 20
(90%); survivors 2 and 5, and control 102 and 104, which only the extra
bench's gate watcher catches.

Q11, partition of the derivative (release 2.2)
----------------------------------------------

Q11 ran ``signoff run signoff/edc_channel_l8.toml --release`` in the
clean clone of ``4cded0a`` after its ``make signoff-l8`` (runs S27, S28,
C9), on the layout of S27, in 1,608 s::

  PASS  mutants      2 of 2 items passed, 747 s
  PASS  faults       11 of 11 items passed, 272 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS edc_channel_l8: 28 passed; not applicable: lock, frozen,
    macros, antenna, rebuilt, levels

The derivative's partition is signed off at the release bars. By the
design's own bench alone: 27 of 30 (90%, at least 85%) and control 18 of
20 (90%, at least 70%). The survivors are 9 (the window-marker constant),
14 (the core gate's enable stuck at 1, which the partition bench's gate
watcher catches) and 24 (bit 23 of the miss counter), and control 103
(caught by the partition bench) and 109 (caught by no bench on this
commit; ``training`` catches it since ``0c521aa``, record "Mutants that
survived at eight lanes").

Q12, top of the derivative (release 2.2)
----------------------------------------

Q12 ran ``signoff run signoff/edc_monitor_l8.toml --release`` in the same
clone after Q11, on the layout of S28, in 3,042 s::

  FAIL  gatesim      22 of 24 items passed, 316 s
        fail synth/test=rck_late, final/test=rck_late: fails from seed2
          (device 0: retry request with sequence 238 and no outstanding
          miss, 66,341 ps)
  PASS  mutants      2 of 2 items passed, 896 s
  PASS  drc          3 of 3 items passed, 1738 s
  PASS  faults       5 of 5 items passed, 174 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF FAIL edc_monitor_l8 (not signed off): 29 passed; failed: gatesim;
    not applicable: lock, frozen, antenna, rebuilt

As for the 2.0 and 2.1 tops (Q8, Q10), the open ``tool:`` row of the
gate-level simulation fails the release run on the same seed and line;
every other check passed. By the design's own bench alone: 27 of 30 (90%)
and control 16 of 20 (80%, at least 70%). The survivors are 2, 5 and 26,
and control 98, 100, 101 and 103; 100 and 101 (the partition gate request's
``~hit_empty`` stuck at 1) are caught by the extra bench's gate watcher,
and 2, 26, 98 and 103 by the bench of ``0c521aa`` (run M1).

Not run
-------

``lock`` is not applicable in a clone, which has no lock folder beside it.
The release runs share the sign-off runs' limits on what is simulated and
timed (see "Clean sign-off after closure").
