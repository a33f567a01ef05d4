After release 3.1: the histogram over an AXI reset alone
========================================================

The clear handshake of the AXI register block passed every test when it
left the AXI logic's reset with a clear pending (``clear_pending`` reset
to 1): each ``cfg_rst_n`` reset would then start a clear sweep, erasing
the histogram and setting ``hist_busy``. No run read ``STATUS`` or the
histogram after a ``cfg_rst_n`` reset alone, and every other reset that a
run applies is taken with ``core_rst_n``, after which a sweep runs anyway.
The RTL, constraints and layout scripts are those of release 3.1.

The test
--------

The ``resets`` run already applies ``cfg_rst_n`` alone, with a write in
progress, and checks the registers' reset values after it. It now goes on
(``cfg_reset_keeps_histogram``) to read ``STATUS``, which must be 0, some
40 ``clk_cfg`` cycles after the reset, where a sweep would take 256; then
every third field written by the training that follows the core reset
(``core_reset_in_training``), other ones than that test reads, which must
hold the model's count; then ``STATUS`` again. "Interface and behaviour"
(the ``cfg_rst_n`` row of the reset table) states the rule: the reset
starts no clear sweep, the histogram keeps its counts, and ``hist_busy``
reads 0 after it unless a sweep was already under way.

.. table:: The fault against each half of the test (16 lanes)

   ===================================== ==================================================================================
   Run                                   First failing line of ``resets``
   ===================================== ==================================================================================
   S43, sign-off faults group            after a cfg reset alone: STATUS 0x00010000, expected 0x00000000
   F2, first ``STATUS`` read left out    histogram index 0x0f00 (device 1 pin 28 threshold 0 bin 0) reads 0, model 20
   ===================================== ==================================================================================

The fault is ``tests/faults/cfg_reset_starts_clear.patch``, the top's
eighth ``[[fault]]``. F2 applied it in a scratch copy of the working
folder with the first ``STATUS`` read taken out of the bench, and ran the
bench group alone, to show that the histogram read-back catches it by
itself. Without the fault the test reads back 341 fields at 16 lanes and
171 at 8 (C26, both lane counts' bench groups), and passes on both top
netlists in ``make gate-sim`` (C27, 17 and 168 s for ``resets`` on the
synthesized and routed netlists).

The test does not apply a ``cfg_rst_n`` reset during a clear sweep, nor
one between a clear write and the request that it raises; the interface
says nothing of the second case.

Clean sign-off
--------------

A clean clone of ``d546ba4`` ran ``make signoff`` with an empty HOME and
8 threads (S42, S43 and C27, 3,246 s), and every step passed or was open
on ``signoff/pending``. Another clean clone ran CI with 4 threads (C26,
pass, 590 s). The change touches no RTL, constraint or layout script,
and the layouts that the clean run rebuilt give the figures of S40 and
S41 (``4ee3187``) in every row below; ``runs/signoff.csv``, which the recorded runs
rewrite, came out unchanged. The MD5 sums of the clean run's final DEFs,
for later comparison, are ``5c9e6664`` (partition) and ``60f79a09``
(top).

.. table:: The clean runs

   ================================= =========================== ===========================
   Figure                            ``4ee3187`` (S40, S41, C24) ``d546ba4`` (S42, S43, C27)
   ================================= =========================== ===========================
   Partition / top verdict           PASS / OPEN                 PASS / OPEN
   Setup, partition / top            +30.5 / +52.5 ps            +30.5 / +52.5 ps
   Hold, partition / top             +15.6 / +15.7 ps            +15.6 / +15.7 ps
   Flat timing, setup / hold         +23.8 / +15.3 ps            +23.8 / +15.3 ps
   Partition / block power, workload 9.59 / 46.65 mW             9.59 / 46.65 mW
   Gate-level row, failing starts    seed2, seed3                seed2, seed3
   Partition mutants, all / control  96.7% / 100%                96.7% / 100%
   Top mutants, all / control        96.7% / 100%                96.7% / 100%
   Faults, partition / top           13 / 7 caught               13 / 8 caught
   ``make gate-sim``, both netlists  18 of 18                    18 of 18
   ``make signoff``                  72 min                      54 min
   ================================= =========================== ===========================

The top's gate-level group failed from the same two random starts at the
same line, so the ``tool:`` row stays, with its cause as the record
"Release 3.1: a partition outline from the repaired netlist" (section
"Gate-level simulation of the top") gives it::

   fails from seed2, seed3: ... [66341] device 2: retry request with sequence 204 and no outstanding miss

The bench groups of C26 took 31 s (partition) and 33 s (top), against the
sign-off's 40 s for all runs together.

The release runs in the clone of S42 and S43 give SIGNOFF PASS for the
partition (Q21, 666 s) and SIGNOFF FAIL for the top on the gate-level row
alone (Q22, 1,369 s; the top's 30 other checks passed), since a release
admits no open item.

Not run or not met
------------------

* The top is SIGNOFF OPEN on its gate-level ``tool:`` row (above).
* Partition mutant 28 and top mutant 5 survive in the sign-off's draw;
  ``make ci-counters`` catches both outside it.
* No run starts or stops training while a configuration transfer is under
  way, and none applies ``cfg_rst_n`` during a clear sweep.
* The eight-lane derivative was not laid out again; main's ``LANES=8``
  build passes the design and bench groups of both its levels in CI,
  the new test included.
