Mutants that survived the 3.1 design bench
==========================================

The clean sign-off of release 3.1 (S34) left the partition at 83.3% of its
"all" draw and 80.0% of its control draw by the design's own bench alone,
below the 85% that binds at a release. Five mutants survived every bench,
and four more were caught only by the partition's own bench, which does not
count at a release. Commits ``154ee2f`` to ``e525817`` strengthen the top
bench, which is also the partition's design bench, and add ``record_hold``
to the partition's runs, and ``3cf214b`` mends the bench's bookkeeping
where the new ``resets`` step showed a gap. The RTL, the draw and the
fault list are unchanged, and no run was renamed.

Why they survived
-----------------

Partition 16 inverts the clock of pin 3's code register gate, so that pin
loads its codes at the falling ``rck`` edge, half a cycle early. The bench
read ``phy_code`` 500 ps after each rising edge, in the same time step as
the falling edge, and its code check allows a window between a window's
last sample and the deadline, so the early load never showed.

Partition 25 clears lane 0's upper record one cycle after it is set,
whether or not it was taken. Lane 0 is served first, so the record is lost
only when the partition's output register is stalled in the cycle after a
window closes. No run stalled it there: in both ``record_hold`` sessions
the link still moved one record per cycle at each close.

Partition 93 and 103 break lane 12's drop logic (a lower record set again
while it is taken, and a held lower record overwritten). Partition 19 and
100 reload ``record_bin`` of lanes 6 and 4 while they hold. ``record_hold``
makes such holds, but it read back only lane 0 and one other lane.

Partition 106 loads ``hit_limit`` whenever training is off, which only
differs for a window that closes after the core side has seen the stop,
with ``HIT_LIMIT`` written during the session. No run wrote it then.

Partition 6 leaves the core reset synchronizer's second stage to a clock
edge, so a core reset with ``clk_core`` stopped does not reach the ``rck``
side. Only the partition's own bench stopped ``clk_core``.

Bench changes
-------------

- Every change of ``phy_code`` is now judged where it happens. After the
  first full reset it must come at a rising ``rck`` edge, and each code
  move of the model is matched to its launching edge: the moved pins of a
  window come one per ``rck`` cycle in lane order, and the first entry edge
  is 9 to 12 edges after the window's last sample. Those bounds come from
  the chain in "Interface and behaviour", section "Hit counts and tracking
  rule", and the runs saw 9 to 11 at both lane counts.
- ``record_hold`` reads every lane of device 0 after its first session, and
  a third session at 2.1 ns with the bursts leaves lane 0's new records
  waiting at a busy link. It reads every lane of device 0 too. ``rck``
  pauses during the reads.
- ``resets`` runs a core reset that falls with ``clk_core`` held low.
  ``phy_alt_valid`` of the device with a retry out must fall within 10
  ``rck`` cycles, before the clock runs again.
- ``training`` writes ``HIT_LIMIT`` = 65535 before the session that stops
  right after a window's last sample, and that window must still move its
  codes by the limit taken at the start.
- ``core_reset_cancels_alt`` and the new step end by draining the retry
  expectations, so the miss that the core reset discarded no longer waits
  in the queue (``3cf214b``).
- ``edc_channel`` and ``edc_channel_l8`` run ``record_hold`` (11 of 12
  runs). ``read_only_writes`` and ``retry_stall`` were run against the
  partition draw of S34 first, with its mutated design, and caught none of
  its survivors, so they were not added.

Every test was also run by hand against S34's mutated design before the
sign-off runs, and it passes on the unmutated design at 16 and 8 lanes.

Runs
----

M3 and M4 run ``signoff run signoff/edc_channel.toml --only
design,bench,mutants -j 3`` on ``e525817`` in the working folder, and M5
the same on ``signoff/edc_monitor.toml``. ``3cf214b`` then drains the
retry expectations after the core resets of ``resets`` (below), and M6
and M7 repeat both levels on it. L4 runs ``--only design,bench`` on both
eight-lane configurations on ``e525817``. The draw is the same as in S34
and S35.

.. table:: Mutants before and after

   ========================= ============================= ===============================
   Level and draw            S34, S35 (``f3487b2``)        M6, M7 (``3cf214b``)
   ========================= ============================= ===============================
   Partition, all            90.0% (27 of 30)              93.3% (28 of 30)
   by the design bench alone 83.3%                         93.3%
   Partition, control        90.0% (18 of 20)              100% (20 of 20)
   by the design bench alone 80.0%                         100%
   Top, all                  96.7% (29 of 30)              96.7% (29 of 30)
   by the design bench alone 96.7%                         96.7%
   Top, control              100% (20 of 20)               100% (20 of 20)
   by the design bench alone 90.0%                         90.0%
   ========================= ============================= ===============================

M3 and M5 gave the same figures as M6 and M7, and M4 gave 96.7% (29 of
30) for the partition, with mutant 10 set aside (below).

.. table:: Partition mutants and the run that catches each (M3, M4, M6)

   ====== ===================================================== ==================
   Mutant Change                                                Caught by
   ====== ===================================================== ==================
   16     ``u_code_output.g_pin[3]`` gate clock inverted        ``rck_late``
   25     lane 0 ``~take_upper`` stuck at 0                     ``record_hold``
   93     lane 12 ``!records_held`` stuck at 1 (valid lower)    ``record_hold``
   103    lane 12 ``records_held`` ignores the lower record     ``record_hold``
   19     lane 6 ``record_bin`` reloaded while held             ``record_hold``
   100    lane 4 ``record_bin`` reloaded while held             ``record_hold``
   106    ``hit_limit`` loaded whenever training is off         ``training``
   6      core ``reset_hold`` set only on a clock edge          ``resets``
   28     ``misses_binary_next[23]`` stuck at 0                 survives
   ====== ===================================================== ==================

The first failing lines in M3's mutant logs read, for example::

   device 3: phy_code pin 3 changed from 84/44 to 85/44 at 652282 ps, 500 ps after the rck edge of cycle 593
   record_hold with lane 0 waiting: device 0 lane 0 of window 9 kept its record of threshold 1 alone
   record_hold: device 0 window 2 pin 24 threshold 0 reads 10, record count 2
   device 2: phy_alt_valid still high 10 rck cycles after core_rst_n fell with clk_core stopped

Mutant 10 (a constant of the window marker) is the difference between M4
and the other partition runs. The sign-off sets it aside only when its
proof finishes within 13 s of CPU time. That proof took 7.3 s in S34 and
10.8 s in M4, and it was stopped at 11.5 s in M3 and 11.1 s in M6, where
10 then counts as a survivor. No bench can catch it, since it is equal at
window level (``make mutant-proof``).

.. table:: Sign-off group times

   ===== ============ ===================== ============
   Run   Bench group  Bench runs together   Mutant group
   ===== ============ ===================== ============
   S34   127 s        39.5 s                674 s
   S35   168 s        29.6 s                889 s
   M3    83 s         37.7 s                383 s
   M4    124 s        33.6 s                383 s
   M5    200 s        42.2 s                753 s
   M6    129 s        38.7 s                384 s
   M7    197 s        38.8 s                756 s
   ===== ============ ===================== ============

For M5 the sign-off notes that runs over 40 s make gatesim and mutants
slow. The host was slower than for S35: at the time of M5 the bench of
``5d1dd4f`` took 35 to 37 s of CPU time for the top's twelve runs there,
and this bench 35 to 44 s. Under callgrind the changes cost 3.3% of
``workload``'s instructions, 4.1% of ``storm``'s, 3.2% of ``training``'s
and 6.0% of ``resets``'s, and ``record_hold`` takes 7.9 G instead of
8.7 G. At 8 lanes (L4) the top's runs took 32.4 s, and both levels pass
design and bench.

In the four-state simulator (RTL, ``tools/simulate.sh``), ``resets``
failed on ``e525817`` at 16 lanes and seed 1 with "device 1: retry
request with sequence 248, expected 252 (miss order)". The core reset of
``core_reset_cancels_alt`` discards a miss, and its expectation stayed in
the queue until a miss 256 words later took the same sequence number.
``3cf214b`` drains the expectations at the end of that step and of the new
one. On ``3cf214b`` every test passes there at 16 and 8 lanes and seeds 1
to 3, except ``resets`` at 8 lanes and seed 3 (below), and ``resets``
passes at 16 lanes and seeds 1 to 8.

What is left
------------

- Partition 28 needs 2^23 misses and top 5 (``words_binary[13]`` in the
  carry of bit 31 of ``u_channel3``'s word counter) 2^31 words. At one word
  per ns that is 8.4 ms and 2.1 s of simulated time, beyond any run.
- Top control 104 and 106 hold a partition's regional gate open through its
  hit FIFO term, which changes power alone. Only the gate watcher of the
  top's own bench sees them.
- The catch of 25 rests on lane 0 waiting at the link, which happens a few
  times a session (4 to 10 waits on device 0 at 2.0 to 2.5 ns, by probe).
  At 2.0 ns the session misses 100, and from 2.3 ns lane 0 itself holds
  through a window end at 8 lanes, which the bench cannot tell from a
  window that never closed.
- Gate-level simulation, coverage and the fault check were not run. The
  checks only became stricter, but the fault patches were not applied
  again. The eight-lane levels' mutant groups were not run, and neither
  was ``make gate-sim``.
- ``rck_late`` still fails from random two-state starts on the RTL, as on
  ``5d1dd4f`` (the gate-level ``tool:`` row).
- In the four-state simulator at 8 lanes, ``resets`` fails at seeds 3, 6, 9
  and 10 of 1 to 11 on ``3cf214b`` (seed 7 alone on ``5d1dd4f``), with
  ``phy_code`` of device 1 one step ahead of the model ("device 1 cycle
  13242: phy_code pin 2 is 95/52, expected 94/51"). In
  ``codes_at_rck_reset`` the stop is timed on device 0's windows, and after
  device 1's ``rck`` reset its windows start elsewhere. The model took the
  stop at phase 3 of device 1's window of 18 cycles, 4 cycles before that
  window's last sample, which the partition still counted. Verilator at
  seed 1, as the sign-off runs it, passes. This is not mended here.
