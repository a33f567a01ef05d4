Tracking lanes at 8, 16 and 32 (run L1)
=======================================

The specification accepts 8, 16 and 32 tracking lanes, and the design is
built at 16. In run L1 we built the other two values as well, to see what
they cost in cells and whether the design bench runs on them. It is not
part of sign-off or CI and changes nothing in the released design.

``make lanes THREADS=2`` ran on commit ``ab266be`` and took 2 minutes
13 seconds. Its RTL is the frozen RTL of ``bdbb6eb``, and its bench and
model are those of ``b526d7a``. For each lane count the target takes the
RTL, the two flow constraint files, the bench, the model and the design
description from that commit into ``build/lanes/LANES/``. It then changes
the ``TRACKING_LANES`` line of ``edc_pkg`` and nothing else, and fails if
that line is not found exactly once. Next it synthesizes the partition alone
and the top with the partition as a black box, as CI does. Last, it runs the
bench's ``training``, ``workload`` and ``storm`` runs with the plusargs of
the design description and ``+period_ns=0.941``. The 16-lane row comes
from the same target, so the three rows compare like with like.
``build/lanes/summary.txt`` holds the table and the error lines of every
run, grouped by kind, and ``build/lanes/lanes.log`` holds the log.

The bench runs in the project's simulator, through the same call as the
scan and reset benches, because the bench runs there (the top's gate-level
runs already use it with this bench) and takes about 3 seconds a run. That simulator is
four-state, while the sign-off bench check is two-state in Verilator.
We therefore also built all three lane counts in Verilator
(``--binary --timing``) by hand. Each failing run failed again at the same
cycle with the same kind of first error (the random data differs between
the simulators, so pins and values may differ), and every passing run
passed again. That check took a
behavioural model of the kit clock gate in place of the kit cell. The
build and its logs are in ``build/lanes/diag/verilator/``, and no target
repeats them.

Size after synthesis
--------------------

Cells and area are taken from the synthesis log of each level. "All
levels" is four partitions plus the top's own logic. The PHY port buffers
are not included, because synthesis adds none.

===== =============== ========= ======== ========== ========= ======== ==========
Lanes Partition cells Registers Area um2 Top cells  Registers Area um2 All levels
===== =============== ========= ======== ========== ========= ======== ==========
8     22,204          6,372     3,630.5  11,072     2,870     7,234.9  99,888
16    25,827          6,928     4,072.8  11,403     2,870     7,246.4  114,711
32    31,481          8,080     4,857.9  11,791     2,870     7,255.7  137,715
===== =============== ========= ======== ========== ========= ======== ==========

At 16 lanes the partition has exactly the cell count of the released
synthesis (25,827). The top differs from the layout flow's synthesis of
the top (11,335 in the current build, 11,323 in S8), which reads the
partition's Liberty view where this one takes CI's black box. Each lane
costs the partition about 450 cells from 8 to 16 lanes and about 350 from
16 to 32. The top's
registers do not depend on the lane count, because the arbiter has one
queue per device and macro at every count. Every level stays well below
its limit (48,000 and 28,000 cells). For the partition alone, 8 lanes
land 1,796 cells below the estimate in the specification (section Size,
about 24,000) and 16 lanes land 1,827 above it. Over all levels (about
110,000 planned), 16 lanes are nearer (4,711 against 10,112).

The layout estimate of synthesis meets ``clk_core`` at the top at every
count, with 1 to 4 ps to spare. In the partition it misses ``rck`` by
43 ps and ``clk_core`` by 9 ps at 16 lanes, which the released layout
closed, and ``rck`` by 57 ps at 32 lanes. At 8 lanes the partition meets
both clocks, with 0 ps to spare at ``clk_core``. The SDC contains only port and
clock names, so it does not depend on the lane count. The same single SDC
warning (the ``ref_name`` filter of the ``clk_cfg`` gate in the top)
appears at every count. The top's constraints read the PHY clock latency
of the routed 16-lane partition in ``build/flow``, also at every count.

At 32 lanes synthesis warns that two reads in ``tracking_lane`` can pass
the end of their array (``sample_counts`` and ``pin_codes``). There
``PINS_PER_LANE`` is 1, but the phase signal keeps one bit. Window control
holds that bit at 0 at 32 lanes, so the read is never out of range in
operation. We did not look into it further.

Bench runs
----------

====== ======== ====== ============ ====================================================
Lanes  Run      Result Error lines  Figures
====== ======== ====== ============ ====================================================
8      training pass   0            1,096 nonzero fields confirmed
8      workload fail   256,485      33 of 512 records confirmed, 105 updates per kcycle
8      storm    pass   0            0 of 336 lane windows of device 0 dropped
16     training pass   0            2,171 nonzero fields confirmed
16     workload pass   0            1,024 of 1,024 records, 3,247 updates per kcycle
16     storm    pass   0            143 of 656 lane windows of device 0 dropped
32     training fail   158,582      2,174 nonzero fields confirmed
32     workload fail   18,425       2,048 of 2,048 records, 3,296 updates per kcycle
32     storm    fail   127,209      39 of 1,312 lane windows of device 0 dropped
====== ======== ====== ============ ====================================================

The four failing runs stay in the table as misses. In all four the cause
is the bench or the model assuming 16 lanes, as described below. None of
the failures shows a design fault.

8 lanes, ``workload``
~~~~~~~~~~~~~~~~~~~~~

The first error reads::

   device 0: training started in cycle 468, before it was enabled

The ``WINDOW`` register resets to the minimum window, ``9 * TRACKING_LANES / 4``,
which is 18 cycles at 8 lanes (see Interface and behaviour, section AXI4-Lite
registers). The bench takes 36 as its reset value (``reg_window``, in
three places). The workload run does not write ``WINDOW``, so the design
trains on windows of 18 while the model expects 36. Every later error
follows from this: the bins move twice as fast as the model expects, and
the codes and histogram fields disagree. The ``training`` and ``storm``
runs pass because they write ``WINDOW`` before they start.

32 lanes, every run
~~~~~~~~~~~~~~~~~~~

Almost every error line has this form::

   device 0 cycle 620: phy_code pin 0 is 84/44, expected 85/45 (deadline 612)

The model's deadline for a code update is the start of the pin's next
window, ``P`` windows after the window that moved it. At 32 lanes ``P`` is 1,
so the deadline is the end of the window itself, 7 cycles before that
window's last sample reaches the tap. No design can meet it. Across all
three runs the design's code arrived at most 47 cycles after that deadline,
which is within 40 cycles of the window's last sample. That agrees with
"within about 40 ns of the window's end" (Interface and behaviour, section
Hit counts and tracking rule). The same section also promises that the code
arrives before the pin's next window starts, "``P`` = 2 windows later". At
32 lanes that promise cannot hold, since the next window of the same pin
starts at once.

Two more bench assumptions show at 32 lanes. The ``training`` run checks
that a written ``WINDOW`` of 36 is taken as 36, but at 32 lanes the
minimum is 72 ("model did not take the new settings"). The record overload
of ``storm`` runs 41 windows. With ``P`` = 1 that passes the 32 bins, so
windows 0 to 8 share their fields with windows 32 to 40. Its own check then
fails ("41 windows in the record overload"), and so do 328 field
comparisons, all in those windows. The workload's histogram readout is
clean at 32 lanes: all 2,048 records are confirmed, at 3,296 updates per
1,000 core cycles.

What the bench would need
-------------------------

We tested the causes on patched copies of the scratch bench and model in
``build/lanes/diag/``. These copies are not the design bench, and their
results are not results of it. The first row ran in the simulator only,
and the other two ran in the simulator and in Verilator:

.. list-table::
   :header-rows: 1
   :widths: 60 8 22

   * - Edits to the copy
     - Lanes
     - Result
   * - ``reg_window`` reset value ``MIN_WINDOW`` (three places)
     - 8
     - ``workload`` hangs (watchdog)
   * - As above, the record overload at ``MIN_WINDOW``, and the stop of
       ``stop_training`` also allowed from phase 9 on for windows below 33 cycles
     - 8
     - all three pass
   * - Model deadline at least 2 windows, the training check against
       ``window_length(36)``, and the record overload stopped after 31 windows
     - 32
     - all three pass

At 8 lanes the first edit exposes a further assumption. ``stop_training``
waits for a phase between ``PHY_LATENCY + 1`` and ``W - 24``, which does not
exist for windows shorter than 33 cycles, so the run waits until the
watchdog ends it. With the other two edits the 8-lane workload ran at the
shortest window (18 cycles), with all four devices' windows aligned. Every
histogram field of the session matched the model (494 of 512 records
confirmed by readout), the record count matched, and ``STATUS`` read 0
afterwards, so no record was dropped. The run measured 3,043 updates per
1,000 core cycles (3,030 in Verilator). The overload at 18
cycles dropped 137 of 328 lane windows of device 0, and the bench found
them consistent.

The bench would need these changes to run 8 and 32 lanes:

- the ``WINDOW`` reset value and any written window compared against
  ``MIN_WINDOW`` (or ``window_length``), not 36;
- a way to stop training in a window shorter than 33 cycles;
- a code deadline for ``P`` = 1, once the interface states one for 32 lanes;
- a record overload that stays within ``32 * P`` windows.

The interface would also need a rule for code timing at 32 lanes.

Open after this run
-------------------

Review row S7 (8 lanes, aligned windows at the arbiter) stays open. The
design bench cannot run 8 lanes at the shortest window, so its ``storm``
pass at 8 lanes proves nothing about S7. That run's record overload writes a
window of 36, twice the 8-lane minimum, and nothing was dropped. The only
evidence at the shortest window comes from the patched copies above, from
one seed. We did not try gate-level runs, layout, equivalence or the other
six bench runs at 8 or 32 lanes.

``make lanes-test`` checks the target's own refusals, and passed. The
scratch copy refuses a package with the lane line missing and one with it
doubled, and the table refuses a lane count without a bench log. The table
also refuses lane counts taken from different commits. That was seen once,
on the folders of an early run during which a commit landed, and is not
part of ``lanes-test``.
