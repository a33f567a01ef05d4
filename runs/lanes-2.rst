The bench at 8, 16 and 32 tracking lanes (run L2)
=================================================

Run L1 found that the design bench assumed 16 lanes. Since then the lane
count is set by the macro ``EDC_TRACKING_LANES`` (16 without it), and the
eight-lane derivative's design descriptions pass it to the RTL and the
bench. In run L2 we made the bench and the model follow the lane count of
the design, added the checks that the derivative needs, and ran the bench
at 8, 16 and 32 lanes.

The sources are those of the commit that adds this record: the bench, the
model and ``make lanes`` as described below. The RTL is unchanged.

What the bench assumed
----------------------

The model already took every size from ``edc_pkg``. The bench did not, and
these assumptions were found and removed:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Place
     - Assumption
     - Now
   * - Register copies, ``run_axi``
     - ``WINDOW`` resets to 36
     - resets to ``MIN_WINDOW`` (18 at 8 lanes)
   * - ``stop_training``
     - stop written at window phase 9 to ``W - 24``, which is empty below
       33 cycles
     - upper end at least ``PHY_LATENCY + 4``; unchanged for ``W`` of 36
       or more
   * - ``rck_reset_assert``
     - the model learns of an ``rck`` reset at its release
     - the model stops at the first edge that sees the port low
   * - ``core_reset_in_training``
     - reset in window 3, the last window of bin 1
     - window ``2P - 1``
   * - ``rck`` reset that cuts code updates (``resets``)
     - after window 5, the last window of a bin
     - after window ``3P - 1``
   * - Record overload and record hold
     - ``WINDOW`` 36, 41 windows, lane 7 pins 14 and 15
     - ``MIN_WINDOW``, ``41 P / 2`` windows, pins of lane 7
   * - Hit FIFO overflow
     - ``WINDOW`` 36, pins 13 and 15
     - ``MIN_WINDOW``, the pins that lanes 6 and 7 serve last in a bin
   * - ``run_training``
     - 64 windows; a written 36 is taken as 36
     - ``32 P`` windows; ``window_length(36)``
   * - Read across a core reset
     - pins 0, 2, ..., 14 for word 0 of a macro
     - the first pin of lanes 0 to 7

The 8-lane ``workload`` failure of run L1 was the first row: the design
trained on windows of 18 cycles and the bench expected 36. Once that was
mended, the stop found no phase in an 18-cycle window, which is why the
patched copy of run L1 waited for the watchdog. The stop must reach the
``rck`` side, about 10 cycles after the phase that the bench picks, before
the next window's last sample. At 18 cycles the bench now writes it 2 to
5 cycles after a window's last sample. The ``rck`` reset row showed next:
at 18 cycles a window can end its samples inside a 16-cycle reset, and the
model counted it because it heard of the reset only at the release.

In Verilator the 8-lane ``storm`` failed where the four-state simulator of
run L1 had passed it::

   bench: only 0 fields of device 0 pin 13 counted in the overflow

In that part of the run only the last sample of each bin carries hits, and
it falls in the last window of the bin. At 8 lanes that window serves pins
``4l + 3``, so pin 13 never counts. The run now reads the pins that lanes 6
and 7 serve in that window (13 and 15 at 16 lanes, 27 and 31 at 8).

The cut window came to light when every fault of the derivative's
configurations was planted in a scratch copy and its named run was made at
8 lanes. ``no_resend_after_rck_reset`` passed ``resets`` there. After an
``rck`` reset the bench finds the new session's start only at the first bin
step, ``P W`` cycles in, and checks no code before that. At 8 lanes the pins
of window 5 were served again before that point, so their new codes hid the
missing resend. The cut window is now the last window of a bin, whose pins
are served again only after the bin step, as window 5 was at 16 lanes. With
that, all fifteen faults fail their named runs at 8 lanes.

All of these were faults of the bench. No run showed a fault in the RTL.
The overloads now run at the shortest window, so their bins last 72
cycles at every lane count, for 20.5 bins. At 16 lanes every run prints
the same lines and figures as before.

New checks
----------

Aligned windows at the shortest length. At the end of the ``training``
run all four ``rck`` clocks are brought onto one edge, so that every
partition ends its windows in the same cycle, and every device trains at
``MIN_WINDOW`` for ``32 P`` windows (128 at 8 lanes). Each sample of bin
``b`` carries ``1 + (b + n + t) mod 4`` hits, so each field of the
histogram must read ``W`` times that. All 8,192 fields are then read back.
This covers review row S7 at 8 lanes: each device-and-macro queue of the
arbiter takes the two records of one lane from all four devices at once,
128 times. It also shows that every pin and threshold of every device gets
a record in all 32 bins, since a field with no record or with two reads
wrong. The fault ``arbiter_queue_shallow`` (each queue one record
shallower) makes this part fail at 8 lanes::

   after the aligned sweep: STATUS 0x00000f00, expected 0x00000000
   aligned sweep: device 0 pin 14 threshold 0 bin 22 reads 0, model 18, one record 18

Three misses held at the scheduler. At the end of the ``retries`` run,
``sched_retry_ready`` is held low for 40 ns while one device takes three
misses 1 ns apart, for each device in turn. ``phy_alt_valid`` must be high
in every cycle from 22 ns after the first miss until the last retried word
has come back, and must fall within 12 cycles after it. The three requests
must come in miss order. In a scratch copy in which the issue waits for
the scheduler to accept the request, the run's older alternate-code check
fails first, and with the simulator's error limit raised the new one fails
on every device::

   device 1: phy_alt_valid low 22.4 ns after the first of three held misses, 0 of 3 retries returned

The miss FIFO filled to a drop is the ``storm`` run's first part, which
now runs at 8 lanes as well: 37 misses are stored, the 38th is dropped and
sets ``miss_drop``.

Results
-------

The sign-off bench check (``--only design,bench``) passed on every
configuration. Times are the sums of the runs' own wall times, from one
sequential set of sign-off runs. Before this change the 16-lane top took
23.3 s; the aligned sweep adds about 4 s to ``training``.

=============================== ====== ============== ======================
Configuration                   Runs   Sum of runs    Updates per kcycle
=============================== ====== ============== ======================
``edc_monitor`` (16 lanes)      12     27.0 s         3,240
``edc_monitor_l8``              12     23.1 s         3,098
``edc_monitor_eco2`` (2.1)      12     25.8 s         3,240
``edc_channel`` (16 lanes)      9      20.4 s         3,240
``edc_channel_l8``              9      17.2 s         3,098
=============================== ====== ============== ======================

The other figures are the same at both counts: 9.56 core cycles of retry
latency, 11.35 ns to the alternate code and 37 storm requests. The eco2
patches apply to the new bench without fuzz.

At 8 lanes 503 of 512 workload records are confirmed by readout, because
a window of 18 samples has no hit in about 2% of its fields. The figure
counts only confirmed records, so it lies about 3% below the offered
record rate, and 3.3% above the bar of 3,000. In the four-state simulator
the same run gives 3,018.

``make lanes`` now sets the lane count by the macro in synthesis and in
the simulator, and copies the RTL unchanged. ``LANES_COMMIT=worktree``
takes the sources from the work tree, which the summary records. Its
bad-input test refuses a package that ignores the macro, a lane count
outside 8, 16 and 32, a patch that does not apply, a missing bench log and
a log of a bench built at another lane count. We ran it with all twelve
runs (``make lanes LANES_COMMIT=worktree LANES_TESTS=...``, 5 minutes 21
seconds). The cell counts are those of the current RTL (partition 22,204,
25,827 and 31,481 cells at 8, 16 and 32 lanes). In the four-state
simulator the workload figure is 3,018, 3,247 and 3,296 updates per
kcycle. All twelve runs pass at 8 and 16 lanes. At 32 lanes eleven pass:

=========== ====== ==================================================
Run         Result Cause
=========== ====== ==================================================
record_hold fail   ``bench: no window of lane 7 of device 0 dropped``
=========== ====== ==================================================

At the run's core period of 990 ps, 64 records in a window of 72 cycles
leave the link 8.7 cycles to spare (4.4 at 16 lanes), and the reads on
macro 0 no longer hold it back as far as lane 7. A scratch copy at 998 ps
did not reach it either. The run's load is tuned for 16 and 8 lanes, so it
proves nothing at 32.

Code deadline at 32 lanes
-------------------------

With one pin per lane the next window of a pin starts driving as its
window ends, so the deadline of run L1, the start of the pin's next
window, lies 7 cycles before the window's last sample. The code entries
of a window leave in lane order, one per ``rck`` cycle. In a scratch copy
of the bench that logged every moved code, the last one reached
``phy_code`` at most 41 cycles after the window's last sample, in every
run at 32 lanes (the resends after resets have deadlines of their own and
were left out). The model now gives one pin per lane a deadline of
``TRACKING_LANES + 16`` = 48 cycles after the last sample, and keeps the
next-window deadline at 8 and 16 lanes. Interface and behaviour, section
Hit counts and tracking rule, needs the same rule.

Not covered
-----------

- Coverage, mutants, gate-level runs and the sign-off faults check were
  not run with the new bench, at either lane count. The gate-level runs
  will take longer by the aligned sweep. The faults were checked by
  planting each in a scratch copy and making its named run in Verilator.
- The partition bench (``edc_channel_tb``) passes both its runs at 8, 16
  and 32 lanes in Verilator, but sign-off runs it only in coverage and
  mutants.
- The aligned sweep shows the four partitions' windows starting on the
  same ``rck`` edge. That their core sides then close in the same cycle
  follows from identical partitions with identical inputs; the bench does
  not see it.
- ``core_reset_throttled_rck`` still ends training after window 6. At 8
  lanes lane 1 then last served pin 6 in bin 1, whose field is not in the
  first word that the clear sweep writes, so the run no longer has its
  point there.
- The fault ``arbiter_queue_shallow`` also fails ``workload`` at 8 lanes
  and ``training`` at 16 lanes before the aligned sweep. Only at 8 lanes
  is the aligned sweep the first part of ``training`` to fail.
- The runs at 32 lanes are a study: no layout is built there.
