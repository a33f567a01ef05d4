After release 3.1: the stop of training on every device, the status counters' upper bits
========================================================================================

Release 3.1 (``3cf214b``) left two weaknesses in its verification: the
bench's ``resets`` run failed at 8 lanes from some seeds, and two mutants
of the status counters survived every sign-off because no run counts far
enough. Mending the first showed a third: at 16 lanes no run held the
training start and stop to their span of cycles. This record covers the
three fixes, a retry of the top's gate-level ``tool:`` row and the clean
sign-off runs of the result. The RTL, constraints and layout scripts are
those of 3.1.

Gate-level row retried
----------------------

G5 ran the top's gate-level group alone on the working folder's 3.1
layout (``signoff run signoff/edc_monitor.toml --only gatesim``, 116 s).
It fails from the same two random starts at the same lines as S37::

   fails from seed2, seed3: ... [66341] device 2: retry request with sequence 204 and no outstanding miss

The cause is unchanged (record "Release 3.1: a partition outline from the
repaired netlist", section "Gate-level simulation of the top"), and the
row in ``signoff/pending`` now says so for 3.1.

Stopping training on every device
---------------------------------

The bench timed the ``CONTROL`` write that stops training on device 0's
windows alone, and its model took the stop in the cycle in which the write
returned, about four ``rck`` cycles before the ``rck`` side acts on it.
After an ``rck`` reset during a session a device restarts its windows at
another phase, so the stop could land just before one of its window ends,
which the partition still counted and the model dropped. At 18-cycle
windows (8 lanes) ``phy_code`` then ran one step ahead of the model::

   device 1 cycle 13242: phy_code pin 2 is 95/52, expected 94/51

The bench now works out, for each device, the span of cycles in which
training can end after an accept edge (section "Training" of "Interface
and behaviour": three ``clk_core`` registers, the request synchronizer and
two ``rck`` registers, by the 8th ``rck`` edge), writes the stop at the
first ``clk_cfg`` edge for which no open session has a window end in that
span, and stops each device's model at its own latest cycle. A write
accepted elsewhere fails as a bench error.

.. table:: ``+test=resets`` by seed (RTL)

   ================== ===== ================================= ==============
   Simulator          Lanes Before (``3cf214b``)              After
   ================== ===== ================================= ==============
   four-state         8     fails from 3, 6, 9, 10 of 1 to 11 1 to 11 pass
   four-state         16    1 to 11 pass                      1 to 11 pass
   Verilator          8     fails from 3, 5, 6, 8, 9, 10      1 to 11 pass
   Verilator          16    1 to 11 pass                      1 to 11 pass
   ================== ===== ================================= ==============

Every other run of the top's design bench passes at 8 and 16 lanes from
seeds 1 to 3 in the four-state simulator, before and after. The check of
``phy_code`` is unchanged: the fault that drops the code resend after an
``rck`` reset still fails ``resets``. Two faults planted in scratch
copies, a stop that skips one synchronizer stage and a stop later than the
8th ``rck`` edge, now fail ``resets`` at 8 lanes from seeds 1 to 3 (before:
0 and 2 of 3). At 16 lanes the 36-cycle windows leave room around the stop,
and neither bench catches them there. The
sign-off's bench group took 33 to 36 s at the top (16 lanes) against
39.7 s before, on a shared machine (runs M8 and M9, the design, bench and
mutant groups alone in a working folder).

Training held to its span of cycles
-----------------------------------

With the stop placed clear of every window end, two faults planted in
scratch copies of the RTL passed every run at 16 lanes: a stop that skips
one synchronizer stage and a stop two ``rck`` edges late. Starts with the
same faults passed at both lane counts. ``training_bounds``, chained into
the ``axi`` run of every design description, now holds each start and stop
to the span that section "Training" of "Interface and behaviour" gives: no
earlier than the 4th ``rck`` edge after the request toggles (three
``clk_core`` registers after the accepting edge) and by the 8th ``rck``
edge after the accepting edge.

It runs eight sessions, two per device. Each start goes out where the
target device's span ends on the 8th edge, and until window 0 is over the
target's samples carry hits only in the cycle before the earliest first
sample (it must not count) and in the latest (it must); ``phy_scan_bin``
must show every device's start within its span. The first stop puts a
window's last sample in the cycle before the earliest cycle without
training (the window must count), the second on the latest (it must not).
``phy_code`` is checked every cycle and the histogram fields of the placed
windows are read back against the model.

.. table:: Planted faults, seed 1, first failing line of ``axi,training_bounds``

   =============================== ===== ================ =========================================================================
   Fault                           Lanes Bench before     After
   =============================== ===== ================ =========================================================================
   Stop skips a synchronizer stage 16    every run passes device 0 cycle 10807: phy_code pin 0 is 86/46, expected 87/47
   Stop skips a synchronizer stage 8     ``resets`` fails device 0 cycle 9660: phy_code pin 3 is 85/45, expected 86/46
   Stop two edges late             16    every run passes device 0 cycle 18221: phy_code pin 1 is 101/61, expected 100/60
   Stop two edges late             8     ``resets`` fails device 0 cycle 13620: phy_code pin 2 is 88/48, expected 87/47
   Start skips a stage             16, 8 every run passes device 0: training started in cycle 10590, expected cycles 10591 to 10592
   Start two edges late            16, 8 every run passes training started in cycle 10593, expected cycles 10591 to 10592
   =============================== ===== ================ =========================================================================

The test passes on the RTL from seeds 1 to 6 in both simulators at 16 and
8 lanes, and on the final top netlist in the simulator of ``make gate-sim``
(24 s), which now runs it as its 18th case. The sign-off's bench group
stays under 40 s (``axi`` 0.6 to 1.6 s at the top), and the mutant figures
do not move. A stop or start one edge late stays within the synchronizer's
third edge and is no fault. A transfer already under way (the 15-edge and
16-cycle rules) is not exercised. Every device starts from the same write,
so at 16 lanes the search for a late-stop placement took up to 29 windows,
with a 1,000-edge limit that fails as a bench error. Verilator evaluated
one window-number expression after a wait wrongly, so the bench reads the
value before the search. Once model and RTL differ, the ``phy_code`` check
reports every cycle, which fills the log.

Status counter unit testbench
-----------------------------

Partition mutant 28 (``misses_binary_next[23]`` stuck at 0) and top mutant
5 (``words_binary[13]`` left out of the carry into bit 31 of
``u_channel3``'s word count) need 2^23 misses and 2^31 words, and the
sign-off's bench may not reach inside the design. ``tests/counters_tb.sv``
runs ``status_counters`` alone, with ``rck`` at 996 to 1,004 ps and a few
ps of jitter against ``clk_core`` at 941 ps, and with synchronizers that
take a changed bit one edge late at random. Every ``clk_core`` read of
either count must be a value that the ``rck`` count held two or three
edges earlier, and equal to the count once events stop. Besides a natural
count from 0 (5,625 words and 4,200 misses with random gaps), both counts
are preloaded just below every 2^k, k = 1 to 32, and counted across. The
preload is the only reach inside the unit.

``make ci-counters`` (run U1) runs it and then five bad inputs, each a patch
applied to a copy of the unit, which must fail with its own message:

.. table:: Bad inputs of ``make ci-counters`` (seed 1)

   ===================== ===========================================================================
   Bad input             First failing line
   ===================== ===========================================================================
   ``misses_bit23``      boundary 2^23: stat_misses read 0x00000000, expected 0x007fffff or 0x00800000
   ``words_carry31``     boundary 2^31: stat_words read 0x00000000, expected 0x80000000
   ``words_binary``      natural count: stat_words read 0x00000006, expected 0x00000003 or 0x00000004
   ``clear_misses_gray`` clear at rest: stat_misses settled at 0x00001068, count 0x00000000
   ``flags_unmasked``    natural count: stat_flags[1] read 1 with rck_reset_seen 1, drop level 1
   ===================== ===========================================================================

Seeds 1 to 60 pass on the RTL, the eight-lane macros change nothing, and
the target takes about 1.5 s. The two mutants still survive in the
sign-off's own draw, which knows nothing of this bench.

The unit bench leaves some things out. The real ``sync_2ff`` is replaced
by the jittered stand-in. A read is always allowed to be two or three
edges old, so one more register would be caught only when a late bit
pushes a read past three. Events are kept two ``rck`` cycles away from a
clear, since the partition counts nothing while its ``rck`` side is in
reset. The flags follow random drop levels, so their stickiness, which
``hit_fifo`` and ``retry_control`` keep, is not checked here. The mutant
patches were written from the sign-off's descriptions of the two mutants.

Clean sign-off
--------------

Two clean clones ran ``make signoff`` with an empty HOME and 8 threads:
S38, S39 and C22 on ``d653ba7`` (after the stop fix and the unit bench,
4,017 s), and S40, S41 and C24 on ``4ee3187`` (with ``training_bounds``,
4,344 s). Each rebuilt the partition's and the top's routed DEFs byte for
byte as the 3.1 layouts (S36, S37), so every layout figure is 3.1's, and
every step passed or was open on ``signoff/pending``. CI passed in other
clean clones: C20 on ``6f873ca`` (734 s), C21 on ``d653ba7`` (811 s) and
C23 on ``4ee3187`` (796 s).

.. table:: The clean runs

   ================================= =========================== =========================== ===========================
   Figure                            ``3cf214b`` (S36, S37, C17) ``d653ba7`` (S38, S39, C22) ``4ee3187`` (S40, S41, C24)
   ================================= =========================== =========================== ===========================
   Partition / top verdict           PASS / OPEN                 PASS / OPEN                 PASS / OPEN
   Setup, partition / top            +30.5 / +52.5 ps            +30.5 / +52.5 ps            +30.5 / +52.5 ps
   Hold, partition / top             +15.6 / +15.7 ps            +15.6 / +15.7 ps            +15.6 / +15.7 ps
   Partition / block power, workload 9.59 / 46.65 mW             9.59 / 46.65 mW             9.59 / 46.65 mW
   ``clk_core`` insertion / skew     326.5 / 66.5 ps             326.5 / 66.5 ps             326.5 / 66.5 ps
   Gate-level row, failing starts    seed2, seed3                seed2, seed3                seed2, seed3
   Partition mutants, all / control  96.7% / 100%                96.7% / 100%                96.7% / 100%
   Partition, design bench alone     93.3% / 100%                96.7% / 100%                96.7% / 100%
   Top mutants, all / control        96.7% / 100%                96.7% / 100%                96.7% / 100%
   Top, design bench alone           96.7% / 90%                 96.7% / 90%                 96.7% / 90%
   Faults, partition / top           13 / 7 caught               13 / 7 caught               13 / 7 caught
   Bench group, partition / top      not recorded                28.6 / 34.2 s               33.3 / 35.0 s
   ``make gate-sim``, both netlists  17 of 17                    17 of 17                    18 of 18
   ``make signoff``                  101 min (shared)            67 min                      72 min
   ================================= =========================== =========================== ===========================

The partition's rise by the design bench alone is mutant 10, set aside in
S38 and S40 because its proof ended in time, and a survivor in S36; it is
not the bench's doing. Every own check and its bad-input test passed in C22
and C24, with the figures of C17: synchronizer pairs 119 / 3 at most
1.215 / 0.270 um apart, the clock targets 40 of 40, the PHY clock latency
0.0 ps off flat timing.

The release runs give SIGNOFF PASS for the partition and SIGNOFF FAIL for
the top, on the gate-level row alone (a release admits no open item): Q17
and Q18 in the clone of S38 and S39 (the top's 30 other checks passed), Q19
and Q20 in the clone of S40 and S41.

Not run or not met
------------------

* The top is SIGNOFF OPEN on its gate-level ``tool:`` row (above).
* Partition mutant 28 and top mutant 5 survive in the sign-off's draw;
  ``make ci-counters`` catches both outside it.
* No run starts or stops training while a configuration transfer is under
  way (the 15-edge and 16-cycle rules).
* The comment on the bench's ``stop_at_window_end`` counts the stop at the
  third edge after the hold, where the interface's register chain gives the
  fourth. The extra sample belongs to the discarded window, so the test's
  outcome is the same.
* The eight-lane derivative was not laid out again; main's ``LANES=8``
  build passes the design and bench groups of both its levels in CI.
