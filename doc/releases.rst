Release notes
=============

``edc_monitor`` is delivered as a hard block, and each release builds
from its own commit. What the chip sees of a release (views,
outline, pins, latencies) is given in "Integration notes", and every run
named here has its row in "Runs".

.. table:: Releases

   ======= ================ ==========================================================
   Release Commit           Content
   ======= ================ ==========================================================
   3.1     ``3cf214b``      Repairs of release 3.0 on a new layout of both levels, 16 lanes
   3.0     ``81c1eae``      Power recovery on a new base of both levels, 16 lanes
   2.2     ``4cded0a``      The eight-lane derivative, beside the 16-lane design of 2.1
   2.1     ``5c17ce8``      ECO 2 on the routed 2.0 top, in metal only
   2.0     ``3940f4f``      A new base layout of both levels, with spare cells
   1.1     ``ef68003``      ECO 1 on the routed 1.0 top
   1.0     ``8b0dcdd``      The first release
   ======= ================ ==========================================================

Release 3.1
-----------

Release 3.1 repairs six faults of release 3.0 and lays both levels out
again, the partition in a new outline sized for the repaired netlist. Its
figures come from the clean run of ``3cf214b`` (partition S36, top S37, own
checks C17, CI C19, release runs Q15 and Q16; record "Release 3.1: a
partition outline from the repaired netlist, and a clean sign-off"). The
partition is signed off (SIGNOFF PASS) and the top is open on its
gate-level ``tool:`` row alone.

What changed since 3.0:

* The crossing initialization decides on each side's reset window and
  initializes only where the ports overlap, or where ``rckN_rst_n`` falls
  less than one ``clk_core`` cycle after ``core_rst_n`` rises, a band in
  which either outcome is allowed. Ports reset apart are resets alone, and
  an ``rck`` side that numbers words is never pulled back into reset. After
  resets that are not apart the PHY sends no valid word before the 16th
  ``rck`` edge. One rule stands in "Interface and behaviour" and
  "Integration notes".
* After a core reset, training restarts only when the clear sweep is over.
* Each histogram macro serves records ahead of AXI reads; a ``HIST_DATA``
  read is answered within 24 ``clk_cfg`` cycles, except one that waits at a
  core reset.
* A reset of ``rckN_rst_n`` cancels only the retries that the scheduler
  accepted before ``rckN_rst_n`` rose (new partition input
  ``retry_accepted``); the scheduler accepts none of device N in the 8
  ``clk_core`` cycles after it rises.
* ``track_enable``, ``WINDOW`` and ``ALT_OFFSET`` reach the ``rck`` side
  through a request and acknowledge.
* Every synchronizer pair has nothing between its stages and stands side
  by side (own check ``make sync-pairs``).
* The partition is 152.331 x 49.801 um (176 rows, 53.4% at the start; 3.0:
  48.649 um). The top's outline, partition places and pins are unchanged,
  and the SRAMs stand 1.08 um higher.
* ECO 2's bench patches are part of ``tb/``; ``eco/eco2`` applies to the
  3.0 commit alone. The bench times every ``phy_code`` change to its
  ``rck`` edge, and the partition's design bench also runs ``record_hold``.
* The design review of the changed plan gave rows Y1 to Y3, and the
  protocol models rows M5 to M8.

A first layout of these repairs (``f3487b2``, runs S34 and S35) kept 3.0's
partition outline and failed CI's floorplan check; it was not released.
The README lists every open item.

Commits after ``3cf214b`` keep its RTL, constraints and layout scripts, so
they build release 3.1's layouts and views. They change its verification:

* The bench stops training at a ``clk_cfg`` edge for which no device has a
  window end in the span where the stop can take effect, and its model
  stops each device at its own cycle. ``resets`` at 8 lanes passed from
  some seeds only before.
* The status counter unit testbench (``make ci-counters``, part of CI)
  counts across every carry boundary up to 2^32, which no bench run
  reaches, and fails on the two surviving counter mutants.
* The bench's ``training_bounds`` (in the ``axi`` run) holds every
  training start and stop to its span of cycles, at 16 lanes too.
* "Interface and behaviour" states what a ``STAT_WORDS`` or
  ``STAT_MISSES`` read returns while a crossing initialization runs, and
  the span in which a stop of training takes effect.
* "Interface and behaviour" and "Integration notes" ask ``rckN`` to keep
  running for at least 8 cycles after ``rckN_rst_n`` rises, so that the
  cancel of a reset alone ends before the scheduler's first live
  acceptance.
* The bench's ``resets`` run reads ``STATUS`` and the histogram after a
  ``cfg_rst_n`` reset alone, which starts no clear sweep, and the top's
  eighth fault test (a clear left pending by that reset) fails it.
  "Interface and behaviour" states the rule in its table of resets.

The records "After release 3.1: the stop of training on every device, the
status counters' upper bits" and "After release 3.1: the histogram over an
AXI reset alone" give the clean runs of these commits.

Release 3.0
-----------

Release 3.0 has six faults that release 3.1 repairs: a core reset close to
an ``rck`` reset could pull a running ``rck`` side back into reset, the
clear sweep after a core reset erased the restarted training's first
windows, continuous ``HIST_DATA`` reads made lanes drop records, an
``rck`` reset cancelled retries the scheduler had not accepted,
``WINDOW`` and ``ALT_OFFSET`` crossed into ``rck`` unsynchronized, and
synchronizer pairs were neither kept together nor checked.

Release 3.0 is a new base of both levels of the 16-lane design that keeps
every function and target of release 2.1 and draws 45.88 mW on the
testbench's sustained workload, 24.7% less than 2.1's 60.93 mW (goal: at
most 54.8 mW). Its figures come from the clean run of ``81c1eae``
(partition S32, top S33, own checks C11, release runs Q13 and Q14).

What changed since 2.1:

* ECO 2 (``STATUS[17]``, ``retry_stall``) is in ``rtl/``, so release 3.0
  has no ECO. ``eco/eco2/`` keeps ECO 2's two bench patches, which make the
  bench that judges both levels (``make eco-source``).
* Each hit FIFO entry has its own clock gate on ``rck`` and each pin of
  ``phy_code`` its own, 40 gates per partition, each with ``scan_en`` as its
  test enable. The partition draws 9.40 mW (2.1: 12.83 mW). Power plan and
  review: "Specification and physical plan", section "Power", and "Design
  review", rows X1 to X3.
* Spare flops hold their clock pins on ties at both levels and are sinks of
  no tree, and the top's spare clock branch is gone (1.30 mW). A change that
  uses one joins its clock pin to the leaf of the register beside it, shown
  once by ``make final-eco ECO=spare_clock``.
* New outlines from the 3.0 netlists: the partition 152.331 x 48.649 um
  (172 rows, 53.9%), the top 671.15 x 108.477 um (394 rows, 52.0%), the pin
  order and every pin's x position unchanged. One delay cell less in the
  hub's chain. ``clk_core`` insertion 329.9 ps and skew 69.8 ps (2.1: 349.5
  and 83.1 ps).
* The own power and IR check runs on workload activity and in ``shift``,
  the flat-timing check fails on warnings raised while the SDC is read and
  runs the typical corner (review row V7), and the spare-cost check runs on
  the workload with a limit of 0.2 mW.
* The partition's sign-off and the hand-off take the top's bench with ECO
  2's bench patches.

Records: "Power breakdown of release 2.1 (run W1)", "Power of the 3.0
base (runs B1 to B3, W2)" and "Release 3.0: clean sign-off of the new
base".


Release 2.2
-----------

Release 2.2 is commit ``4cded0a``. It adds the eight-lane derivative, with
its own layout and sign-off at both levels, beside the sixteen-lane design of
release 2.1, which is unchanged. The partition, the 2.0 top and the ECO top of
2.1 rebuild byte for byte from this commit.

Every figure of both designs comes from one clean run of ``4cded0a`` on 8
threads with an empty home folder (runs S27 to S31, C9 and C10, record
`Release 2.2: clean sign-off of both designs <../runs/signoff-10.rst>`__)
and from the release runs Q11 and Q12 after it (record `Release runs
<../runs/release-1.rst>`__). The commits after ``4cded0a`` strengthened
three bench tests (record `Mutants that survived at eight lanes
<../runs/mutants-1.rst>`__) and changed records and documents.
The configurations below are named as they stand at ``4cded0a``.

Release 2.2 keeps the faults that release 3.1 repairs, since both of its
levels predate the repairs and are not laid out again:

* A core reset that follows a reset of ``rckN_rst_n`` within a few cycles
  (or the other order) initializes the crossing and pulls an ``rck`` side
  that already numbers words back into reset, so its numbering falls behind
  the controller's and the status counters restart.
* A core reset with training on restarts training at once, and the clear
  sweep that the reset starts erases the first windows' updates.
* ``HIST_DATA`` reads back to back during training at the shortest window
  take the slots that records need, and lanes drop records.
* A reset of ``rckN_rst_n`` cancels every issued retry, also those that the
  scheduler has not yet accepted, so ``phy_alt_valid`` can fall while a
  live retry's burst is out.
* ``WINDOW`` and ``ALT_OFFSET`` cross into ``rck`` without a synchronizer
  or handshake.
* Synchronizer pairs are neither kept together nor checked in the layout,
  and synthesis leaves an inverter between the stages of each pair.

Main's ``LANES=8`` build has the repairs and passes the new bench runs at
eight lanes (CI), but it is not laid out or signed off.

.. table:: Verdicts of release 2.2

   ========================================= =========================== ===== =========================================
   Configuration                             What it judges              Run   Verdict
   ========================================= =========================== ===== =========================================
   ``signoff/edc_channel.toml``              the 16-lane partition       S29   SIGNOFF PASS
   ``signoff/edc_monitor.toml``              the 2.0 top                 S30   SIGNOFF OPEN (gate-level ``tool:`` row)
   ``signoff/edc_monitor_eco2.toml``         the 2.1 top (ECO 2)         S31   SIGNOFF OPEN (the same row)
   ``signoff/edc_channel_l8.toml``           the derivative's partition  S27   SIGNOFF PASS
   ``signoff/edc_monitor_l8.toml``           the derivative's top        S28   SIGNOFF OPEN (the same row)
   ``signoff/edc_channel_l8.toml --release`` the derivative's partition  Q11   SIGNOFF PASS
   ``signoff/edc_monitor_l8.toml --release`` the derivative's top        Q12   SIGNOFF FAIL (that row alone)
   ========================================= =========================== ===== =========================================

Both partitions are signed off, and no top is. Each top ends SIGNOFF OPEN on
one row of ``signoff/pending``, its gate-level simulation, whose reason
begins with ``tool:``. One test fails from one random two-state start that
hardware cannot reach (record `Top gate-level simulation in the sign-off
command <../runs/gatesim-1.rst>`__). It failed on the same line on all
three tops in this run. Its stand-in, ``make gate-sim``, runs every test of
the bench four-state on both netlists of the ECO top and of the derivative's
top, and passes. A release run admits nothing open, so Q12 fails on that row
alone, as Q10 did for release 2.1. Every own step of both clean runs and
each bad-input test passed.

Changes since 2.1
~~~~~~~~~~~~~~~~~

* The eight-lane derivative, with its lane count set by one macro for both
  levels, a bench and model that follow it, a new base layout, its own
  sign-off configurations, hand-off views named ``*_l8`` and ``make
  signoff-l8`` (section "Eight-lane derivative" below).
* The bench has tests for review rows S7, D1 and D2, and two new faults (a
  shallower arbiter queue, and an issue counted only at acceptance) stand in
  both tops' configurations. After the release commit, ``resets``,
  ``record_hold`` and ``training`` catch the mutants that survived at 8
  lanes.
* The interface gives the threshold-code deadline at 32 lanes, and the
  bench runs at 32 lanes on the RTL (``make lanes``, with one known
  failure).
* CI adds the derivative's lock, design and bench groups.

Eight-lane derivative
~~~~~~~~~~~~~~~~~~~~~

The derivative is the block built with eight tracking lanes (``make
LANES=8``, under ``build/l8``), for parts whose training accepts each pin's
thresholds updating every fourth window. It carries release 2.1's function
(``STATUS[17]`` included) with the ports, registers, clocks and budgets of
2.1. It has a new base layout of its own at both levels (partition 152.331 x
46.921 um, top 671.15 x 104.967 um) and its own sign-off configurations,
``signoff/edc_channel_l8.toml`` and ``signoff/edc_monitor_l8.toml``.

Its figures come from the clean ``make signoff-l8`` of commit ``4cded0a``
(runs S27, S28 and C9, record `Release 2.2: clean sign-off of both designs
<../runs/signoff-10.rst>`__). The routed DEFs of that run equal byte for
byte those of the first clean run of ``217fdc1`` (S23 to S25 and C8, record
`Eight-lane derivative: clean sign-off <../runs/signoff-9.rst>`__) and of
the development runs K11 and K14 (record `Eight-lane derivative: synthesis,
outline and first layouts <../runs/derivative-1.rst>`__), so a figure may
name either run.

.. figure:: images/edc_monitor_l8_routed.png
   :alt: Routed top of the eight-lane derivative: the same row of partitions and SRAM pairs on a lower die

   The derivative's routed top (run S24, drawn by ``flow/view.tcl`` from the
   final DEF, which S28 rebuilt byte for byte, and scaled to 1,400 pixels).
   The partitions are 5.2 um and the die 9.5 um lower than 2.1's, and the
   SRAM pairs stand 10 um above the partitions.

The partition is signed off (S27, and Q11 at the release bars). The top ends
OPEN on the gate-level row that it shares with the 2.0 and 2.1 tops.
``rck_late`` from the random start seed2 fails on both netlists at the same
line, and was retried in this run. ``make gate-sim LANES=8`` stands in and
passes (12 of 12 runs, four-state, both netlists). A release run admits
nothing open, so Q12 fails on that row.

The last column of the table gives the 16-lane figures of release 2.1 for
comparison.

.. list-table:: Targets of the derivative
   :header-rows: 1

   * - Target
     - Limit
     - Derivative
     - Source
     - 16 lanes (2.1)
   * - Histogram updates per 1,000 core cycles
     - at least 3,000
     - 3,098
     - bench ``workload``, S27, S28
     - 3,240
   * - CRC words per 1,000 ``rck`` cycles
     - at least 1,000
     - 1,000
     - bench, S28
     - 1,000
   * - Retry request / alternate code after the last EDC beat
     - 14 cycles / 22 ns
     - 9.56 / 11.35 ns
     - bench ``retries``, S28
     - 9.56 / 11.35 ns
   * - Setup, slow corner, partition / top
     - no negative slack
     - +45.4 / +51.5 ps
     - S27, S28
     - +41.0 / +43.4 ps
   * - Hold, fast corner, partition / top
     - no negative slack
     - +16.9 / +18.2 ps
     - S27, S28
     - +17.1 / +15.8 ps
   * - Flat timing across both levels, both modes, slow and fast
     - no negative slack
     - setup +38.4 ps, hold +17.3 ps
     - C9
     - +40.3 / +18.1 ps
   * - PHY clock latency in the hand-off SDC against flat timing
     - within 2 ps
     - 0.0 ps at every partition, mode and corner
     - C9
     - 0.0 ps
   * - ``clk_core`` insertion; remote spare flops
     - at most 595 ps
     - 326.9 ps; 244.9 ps
     - C9
     - 349.5; 439.3 ps
   * - ``clk_core`` skew, overall / within a partition
     - 100 / 80 ps
     - 71.7 / 54.0 ps
     - C9
     - 83.1 / 56.2 ps
   * - ``clk_cfg`` insertion; skew to its core partners
     - 420 ps; 80 ps
     - 324.1 ps; 60.1 ps
     - C9
     - 342.0; 61.3 ps
   * - ``rck`` insertion from the partition pin; skew
     - 350 ps; 80 ps
     - 161.4 ps; 34.6 ps
     - C9
     - 154.0; 32.3 ps
   * - ``clk_core`` flops behind a regional gate
     - at least 70%
     - 77.0% (8,049 of 10,451)
     - C9
     - 81.2%
   * - SLVT share of cells, partition / top
     - at most 25%
     - 3.8% / 8.6%
     - C9
     - 3.8% / 8.3%
   * - Starting utilization, partition / top
     - 54% / 52%
     - 53.9% / 52.2%
     - C9
     - 54.3% / 52.0%
   * - Die area, partition / top
     - at most 7,250 / 71,500 um2 (2.1: 8,000 / 77,500)
     - 7,147.5 / 70,448.6 um2
     - S27, S28
     - 7,937 / 76,791 um2
   * - Channels between partitions
     - at most 12 um
     - 8.37 um
     - C9
     - 8.37 um
   * - Static IR drop, partition / top
     - 1.5% each
     - 0.33% / 0.56%
     - S27, S28
     - 0.33% / 0.40%
   * - Cells after synthesis, partition / top
     - 42,000 / 28,000 (estimates 21,000 / 14,000)
     - 22,204 / 11,284
     - S27, S28
     - 25,827 / 11,260
   * - Spare cells within reach of every cell
     - at most 22 um
     - 15.61 / 18.36 um
     - C9
     - 17.82 / 18.25 um
   * - Lines / branches covered, partition; top
     - 90%
     - 100% / 98.6%; 100% / 99.3%
     - S27, S28
     - as 2.1
   * - Mutants caught, partition / top, all and control
     - 85% / 70%
     - 93.3% and 95%; 90% and 90% (80% control by the design bench alone).
       With the bench of ``0c521aa``: 93.3% and 100%; 96.7% and 100%
     - S27, S28; M2, M1
     - 93.3% and 100%; 93.3% and 100%
   * - Fault tests, partition / top
     - each caught
     - 11 of 11 / 5 of 5
     - S27, S28
     - 11 of 11 / 3 of 3
   * - Power on the workload, partition / top (typical)
     -
     - 12.4 / 57.5 mW
     - S27, S28
     - 12.8 / 60.9 mW
   * - DRC, LVS, equivalence, RTL comparison, crossings
     - clean
     - pass (DRC on 36 of 80 and 150 of 748 windows)
     - S27, S28
     - pass
   * - Gate-level simulation, partition / top
     - every run
     - pass / open on the ``tool:`` row (the 2.x line); ``make gate-sim
       LANES=8`` 12 of 12 on both netlists
     - S27, S28, C9
     - pass / open (``tool:``)
   * - Scan shift through every chain
     - every bit
     - pass (8 + 36 chains; 1,127 to 1,128 and 409 to 410 flops in the
       partition, 714 to 715 at the top)
     - C9
     - pass
   * - No unknown control output after reset, four-state
     - none
     - none (RTL and netlists)
     - C9
     - none
   * - Hand-off views against flat timing
     - within 5 ps optimistic
     - pass; +0.2 / +1.3 ps at most
     - C9
     - +1.0 / +3.1 ps

Beyond its lane count, the derivative changed the following (records
`Eight-lane derivative: synthesis, outline and first layouts
<../runs/derivative-1.rst>`__ and `The bench at 8, 16 and 32 tracking lanes
(run L2) <../runs/lanes-2.rst>`__):

* The lane count is set by one macro, ``EDC_TRACKING_LANES``, which the
  build gives both levels, the simulator and the sign-off command. Without
  it the design has 16 lanes, and the 16-lane partition synthesizes byte for
  byte as in 2.0.
* The bench and model follow the lane count. The 8-lane ``workload`` and
  ``storm`` failures seen since 1.0 were the bench's own: a ``WINDOW`` reset
  value of 36, a training stop that needed 33-cycle windows, and overload
  pins chosen for 16 lanes. ``training`` now ends with all four devices'
  windows aligned at the shortest window for 128 windows and reads back
  every histogram field (review rows S7 and D2). ``retries`` holds the
  scheduler for 40 ns over three misses (D1). Two new faults show that these
  checks catch an arbiter queue one record shallower and an issue counted
  only at acceptance, and both are also in the 16-lane top's configuration.
* In the layout, the partition's height follows 54% and the top's M4 and M6
  track pitch, and the top's height follows 52% (381 rows). The SRAM band
  stands 10 um above the partitions, the top's M6 supply pairs are moved
  clear of the partitions' north pins, and there are no rows beside the
  partitions. The remote spare flops' clock branch hangs on the net of the
  ``clk_core`` port, so it loads no cell that drives registers, and the
  hub's delay chain has five cells.
* The interface gives the code deadline at 32 lanes.

The remote spare flops' clock branch still draws 1.26 mW, as in 2.1 (0.93
mW in its 77 buffers and nets and 0.33 mW at the 240 flops' clock pins).
Moving it off the hub chain took the top's own registers from 349.5 to 326.9
ps and the ``clk_core`` skew from 83.1 to 71.7 ps (``make spare-cost
LANES=8``, default activity, typical corner, on S24's layout).

Building release 2.2
~~~~~~~~~~~~~~~~~~~~

At ``4cded0a``, ``make signoff`` rebuilds both levels to GDS and ECO 2 on
the routed top, and writes the hand-off views of 2.1 (``make handoff``, with
top constraints that read the measured PHY clock latency). It then runs the
sign-off command on the partition, the 2.0 top and the ECO top, and the
project's own checks on the ECO top with their bad-input tests. From a clean
clone on 8 threads it took 150 minutes (runs S29, S30, S31 and C10, against
115 minutes for S20 to S22 and C7). ``TOP_RELEASE=2.0`` points the own
checks and the hand-off at the 2.0 top instead. At that commit ``make
final-edc_monitor`` still builds the routed 2.0 top byte for byte from
``rtl/`` and ``flow/``, ``make handoff TOP_RELEASE=2.0`` writes its views,
and ``signoff run signoff/edc_monitor.toml`` judges it. ``make eco-view
ECO=eco2`` draws the ECO's area.

``make signoff-l8`` rebuilds both levels of the derivative under
``build/l8`` and writes its hand-off views into ``build/l8/views``, with
files named ``edc_channel_l8.*`` and ``edc_monitor_l8.*`` and a manifest of
release 2.2. It then runs the sign-off command on both derivative
configurations and the same own checks with their bad-input tests at 8
lanes. The derivative's sources are release 2.1's patched copy (``make
eco-source ECO=eco2``, which the build runs). From a clean clone on 8
threads it took 110 minutes (runs S27, S28 and C9). A release is judged with
``signoff run signoff/NAME.toml --release --out build/release/NAME`` after
``make signoff`` or ``make signoff-l8``.

``make ci`` took 19 minutes (1,147 s) in a clean clone of ``0c521aa`` with
an empty home folder. Besides the groups of both 16-lane levels and of the
derivative, it then ran ``--only lock,design,bench`` of the ECO top on its
patched sources.

Open items at release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* Top gate-level simulation (the ``tool:`` row of all three tops).
  ``rck_late`` fails from one random start (seed 2) on both netlists in the
  sign-off command's two-state build. A reset synchronizer flop starts at
  its asserted value, so the flop behind it, which starts set, gets no clear
  edge while ``rck`` is stopped. Hardware clears on the level (record `Top
  gate-level simulation in the sign-off command <../runs/gatesim-1.rst>`__).
  ``make gate-sim`` stands in and passes. The three tops are therefore
  OPEN, and Q10 and Q12 fail. The row was retried in this release's run with
  the same sign-off command (1.6d), and failed at the same line.
* The regional gate watchers that catch partition mutant 14 and top mutants
  102 and 104 bind a counter into the gate cells, which the design's own
  bench may not do, because the sign-off's design check refuses a bind
  there. They run in the extra benches, which the sign-off does not count at
  a release. By the design bench alone 102 and 104 survive, and the
  partition's 14 is caught only by its extra bench. The top watcher knows
  only the ``ICGx1`` gate cell.
* Some mutants are caught by no test (numbers as the sign-off command draws
  them). In the partition, mutant 9 is a constant in the window marker. It
  is proved equal to the RTL from reset at ``window_control`` level, with
  the marks read only on push (``make mutant-proof``). The partition-level
  proof was undecided twice, so the rest rests on reading the hit FIFO.
  Partition mutant 26 is bit 23 of the miss counter, and top mutant 5 a
  carry bit of the word counter, both beyond any bench run. Top mutant 2 (a
  lane's stale record after a core reset) is caught by ``resets`` since
  commit ``0c521aa``, which holds the ``rck`` resets past the clear sweep.
  That was shown by a CI run on that commit, with the 2.0 top configuration
  and the mutant group alone (record `Mutants that survived at eight lanes
  <../runs/mutants-1.rst>`__). The release runs of 2.1 and 2.2 ran on the
  bench before that change.
* ``retry_stall``'s exact-edge steps wait for a random miss to fall in the
  right cycle (2 to 26 tries seen, and a bench error past 400).
  ``record_hold`` depends on a load tuned by probe. ``read_only_writes``
  reads a read-only register back once per 16 writes and tries 4 strobe
  patterns outside the map. It does not sweep ``CONTROL``'s strobes and uses
  a fixed decoy address.
* ECO 2 used the spare flop on the retry merge's own leaf, so no clock pin
  moved. The stage's clock-pin move, and the cone stage's metal-only
  counterpart for a larger change, were not exercised. The first mapping
  missed hold by 11.7 ps at the fast corner in the flow report (run E3), and
  was fixed by taking ``form`` behind 2.0's hold buffer.
* The spare reach check measures straight Manhattan distance centre to
  centre, so a detour round a macro can make the real wire longer. The top's
  224 remote spare flops are not balanced with the registers (439.3 ps
  against 349.5 ps). They set the top Liberty view's ``clk_core`` maximum
  clock-tree path, and their branch costs 1.26 mW. The ``clk_core`` skew is
  83.1 ps (limit 100, and 65.1 in 1.1). Its rise is traced in the plan, and
  rebalancing is left to the next base.
* The partition's sign-off IR drop was 0.50% on the first 2.0 layout and is
  0.33% on the release's (1.1: 0.40%). Neither change was traced.
* The partition's flow report shows ``rck`` at -2.2 ps on paths from
  ``scan_en`` to the CRC checker's ``SE`` pins, against the flow
  constraints' input budget. The sign-off modes hold ``scan_en`` constant,
  so sign-off does not time them, and S20 passes.
* The eight-lane derivative's top is OPEN on the gate-level ``tool:`` row,
  like the 16-lane tops, and fails its release run (Q12) on it. Its lanes do
  not stand over the slices of their own pins, as the physical plan has
  them. The placer puts all eight in the middle, and fencing them cost 5 to
  20 ps and routing overflow at global route in six runs (K2 to K7), so the
  layout goes without fences. The 8-lane workload figure (3,098) is 3% above
  its bar and counts nonzero fields only.
* Mutants that no test catches at 8 lanes are partition 9 and 24 (the window
  marker constant, and bit 23 of the miss counter, beyond any bench run) and
  top 5 (the word counter's carry bit). Top mutants 2, 26, 103 and 98 and
  partition control mutant 109, which the release's clean run still leaves,
  are caught since commit ``0c521aa`` (runs M1 and M2, record `Mutants that
  survived at eight lanes <../runs/mutants-1.rst>`__). ``make mutant-proof
  LANES=8`` passes, since the window-level proof has no lane parameter.
  ``make ci-flow LANES=8`` passes on the working folder's placed partition,
  with its equivalence run again.
* At 32 lanes, ``make lanes`` (run L2) passes eleven of the twelve bench
  runs. ``record_hold`` fails because its load, tuned for 8 and 16 lanes, no
  longer holds the link back to lane 7 (review row V6), and the same
  happened in run L3 on the bench after the release commit. Nothing is laid
  out at 32 lanes.
* The flat-timing check misses constraint warnings raised while the SDC is
  read, and its annotation check stops on cells with only a Liberty view
  (review row V7).
* The project's own power check and the spare cost run on a default
  activity (clocks at full rate, data at 0.09 toggles a cycle). A workload
  dump for them (``make gate-sim-vcd``) did not finish within its hour.
* Scan capture, power in ``shift``, the typical corner in flat timing and
  in the hand-off SDC check, and the chip-grid IR estimate (``make
  power-ir-grid``) on 2.0 or 2.1 were not run. The sign-off DRC ran on 36
  of the partition's 96 windows and 164 of the top's 816, as drawn by the
  command.

Release 2.1
-----------

Release 2.1 (commit ``5c17ce8``) is the routed 2.0 top with ECO 2, a change
in metal only. The read-only bit ``STATUS[17]`` ``retry_stall``
("Interface and behaviour", section "AXI4-Lite registers") is built from
four spare cells of 2.0. No cell is added, removed, moved or resized, and
the wires and vias of M1 to M5 change. The partition is that of 2.0.
``make signoff`` at ``5c17ce8`` builds the release.

The release figures came from the clean run of ``69a4d45`` (S20 to S22 and
C7, record `Release 2.1 sign-off (runs E3, E4, S20, S21, S22, C7)
<../runs/signoff-8.rst>`__) and from the release runs Q9 (partition,
SIGNOFF PASS) and Q10 (ECO top, SIGNOFF FAIL on the gate-level row alone).
On the ECO top the frozen check passes with ``base_layers``, ports, pins,
pin order, outline and clock tree kept. The goals hold, with 0 cells added,
removed, moved or resized and 16 nets rerouted (bound 25, derived from the
mapping).

Changes since 2.0
~~~~~~~~~~~~~~~~~

* Function. ``STATUS[17]`` ``retry_stall`` is set by any ``clk_core`` cycle
  in which ``sched_retry_valid`` is high and ``sched_retry_ready`` low, and
  is cleared only by the core reset. The interface gives the cycle from
  which a ``STATUS`` read sees it. The RTL change is
  ``eco/eco2/rtl.patch``, which make applies to a copy (``build/eco2/src``),
  so ``rtl/`` and the top's bench in ``tb/`` stay those of 2.0. The
  interface now also gives the end of ``hist_busy`` after a clear sweep to
  the ``clk_cfg`` edge.
* Layout. ECO 2 is made on the routed 2.0 top (``make final-eco ECO=eco2``,
  ``flow/eco/spares.tcl``), mapped by hand in ``eco/eco2/mapping.tcl`` onto
  one SDFHx1, one AOI21, one INV and one AO32 spare. Sixteen nets change, on
  M1 to M5 and V1 to V4 (nine masks), and the flop joins scan chain 33. The
  frozen check passes with ``base_layers`` kept and no cell added, removed,
  moved or resized.
* Bench. The new test ``retry_stall`` fails on the 2.0 RTL and also runs
  ``core_reset_at_start``, so that the bench keeps twelve runs. The end of
  a clear sweep is checked at the exact edge. Regional gate activity is
  checked at both levels in the extra benches, which bind a counter into
  the gate cells.
* Hand-off. The PHY clock latency of the SDC is now the port registers'
  middle arrival, as flat timing measures it (0.0 ps apart at SS and FF).
  ``make handoff-check-top`` compares the top's own Liberty view with flat
  timing at every port. The views are written before any ``--record`` run,
  so the manifest names a clean commit.
* Documents. "Specification and physical plan" gives the cost of the
  spares, the trace of the ``clk_core`` skew rise, and the reach derivation
  for paths with little slack.

ECO 2 and the spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~

The routed top of release 2.1 was drawn by ``flow/view.tcl`` from run S22's
final DEF and scaled to 1,400 pixels, and the README of ``4cded0a`` shows
it. The four partitions stand along the south edge, with the eight SRAMs in
mirrored pairs and the histogram logic north of them, and the clock hub in
the middle of the SRAM band. The spare clusters stand on a 17 um grid over
every row. Release 2.1 changes metal only, in the area of the picture below.

.. figure:: images/eco2_area.png
   :alt: ECO 2: the four spares and sixteen nets of STATUS[17], between the retry merge and the AXI read mux

   ECO 2 on the routed top (run S22, drawn by ``flow/eco/view.tcl`` as
   ``make eco-view ECO=eco2`` runs it, x 285 to 380 um, y 50 to 114.4 um,
   scaled to 1,000 pixels). The sixteen changed nets are drawn in green,
   from the spare flop and AOI21 beside the retry merge (top right) to the
   AO32 beside the read mux (lower left), round an SRAM pair.

ECO 2 used four of the top's spares: ``spare088_SDFH_1`` (the flop of
``retry_stall``), ``spare088_AOI21_0``, ``spare118_AO32_0`` and
``spare050_INV_3``. The contents of a cluster and their derivation are in
"Specification and physical plan", section "Spare cells". Spares are not
counted in the cells after synthesis.

.. list-table:: Spare cells after release 2.1
   :header-rows: 1

   * - Level
     - Clusters
     - Gates and flops
     - Left after 2.1
     - Ties
     - Area (gates and flops, ties)
     - Greatest distance to an unused spare of any kind (limit 22 um)
     - Leakage of the spares (typical)
     - Run
   * - ``edc_channel`` (each of four)
     - 22
     - 572 (44 flops)
     - all
     - 132
     - 71.85 + 5.77 um2
     - 17.82 um (XOR2)
     - 0.155 uW (0.55% of the level's cells)
     - C7
   * - ``edc_monitor``
     - 145
     - 3,770 (290 flops)
     - 3,766: AOI21 289, AO32 289, INV 579, SDFH 289, the rest all
     - 870
     - 456.65 + 38.05 um2
     - 18.25 um (AO32)
     - 0.989 uW (3.4%)
     - C7
   * - Block
     - 233
     - 6,058
     - 6,054
     - 1,398
     - 805.2 um2
     -
     - 1.61 uW (1.1%)
     - C7

The leakage column does not come from C7. It comes from the ``make
spare-cost`` run described next, and is the Liberty value of each spare
with its inputs tied low.

The top's remote spare flops (224) hang on a clock branch of their own,
which toggles every cycle ahead of every gate whatever the workload. It
draws 1.26 mW (0.95 mW in its 78 buffers and nets and 0.31 mW at the flops'
clock pins), 11% of the power of the top's own cells (``make spare-cost``,
default activity, typical corner, on E4's layout, which S22 rebuilt byte for
byte).

Figures of the sixteen-lane design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clean run of release 2.2 judged the 16-lane partition (S29), the 2.0
top (S30) and the ECO top (S31), with the own checks on the ECO top (C10).
Each figure equals that of release 2.1's own run (S20 to S22 and C7), since
the layouts are the same byte for byte. Top figures are those of the ECO
top unless a row says otherwise.

.. list-table:: Targets of the sixteen-lane design (release 2.1)
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Histogram updates per 1,000 core cycles
     - at least 3,000
     - 3,240
     - bench ``workload``, S31
   * - CRC words per 1,000 ``rck`` cycles
     - at least 1,000
     - 1,000
     - bench ``workload``, S31
   * - Retry request after the last EDC beat
     - at most 14 core cycles
     - 9.56
     - bench ``retries``, S31
   * - Alternate code after the last EDC beat
     - at most 22 ns
     - 11.35 ns
     - bench ``retries``, S31
   * - ``STATUS[17]`` ``retry_stall``: set by a stall, seen from the read
       after its edge, held through an ``rck`` and an AXI reset, cleared by
       the core reset
     - as the interface gives it
     - pass; fails on the 2.0 RTL (16 errors)
     - bench ``retry_stall``, S31
   * - Read-only write answers SLVERR, nothing changes
     - every read-only register, all 16 strobe patterns, W before, with and
       after AW
     - pass; fails on the 1.0 RTL
     - bench ``read_only_writes``, S31
   * - Metal only: base layers, ports, pins, pin order, outline, clock tree;
       V0 and V5 up unchanged
     - frozen
     - pass (17 of 17)
     - S31
   * - Cells added / removed / moved / resized; nets rerouted
     - 0 / 0 / 0 / 0; at most 25
     - 0 / 0 / 0 / 0; 16
     - S31
   * - Setup, slow corner, partition / 2.0 top / 2.1 top
     - no negative slack
     - +41.0 / +43.4 / +43.4 ps
     - S29, S30, S31
   * - Hold, fast corner, partition / 2.0 top / 2.1 top
     - no negative slack
     - +17.1 / +15.8 / +15.8 ps
     - S29, S30, S31
   * - Flat timing across both levels, both modes, slow and fast
     - no negative slack
     - setup +40.3 ps, hold +18.1 ps
     - C10
   * - PHY clock latency in the hand-off SDC against flat timing
     - within 2 ps
     - 0.0 ps at every partition, mode and corner
     - C10
   * - ``clk_core`` insertion, top port to any register or SRAM pin
     - at most 595 ps
     - 349.5 ps; remote spare flops 439.3 ps
     - C10
   * - ``clk_core`` skew, overall / within a partition
     - 100 / 80 ps
     - 83.1 / 56.2 ps (latest late against earliest early; remote spare
       flops left out)
     - C10
   * - ``clk_cfg`` insertion; skew to its core partners
     - 420 ps; 80 ps
     - 342.0 ps; 61.3 ps
     - C10
   * - ``rck`` insertion from the partition pin; skew
     - 350 ps; 80 ps
     - 154.0 ps; 32.3 ps
     - C10
   * - ``clk_core`` flops behind a regional gate, spare flops counted
     - at least 70%
     - 81.2%
     - C10
   * - SLVT share of cells, partition / top / all
     - at most 25%
     - 3.8% / 8.3% / 4.6%
     - C10
   * - Starting utilization, partition / top
     - 54% / 52%
     - 54.3% / 52.0%
     - C10
   * - Die area, partition / top (outline of 1.1)
     - at most 8,000 / 77,500 um2
     - 7,937 / 76,791 um2
     - S29, S31
   * - Channels between partitions
     - at most 12 um
     - 8.37 um
     - C10
   * - Static IR drop, partition / top grid
     - 1.5% each
     - 0.33% / 0.40% (workload, sign-off)
     - S29, S31
   * - Each SRAM in the IR analysis
     - at least 1.5 mW
     - 3.0 mW
     - C10
   * - Cells after synthesis, partition / top (planned 24,000 / 14,000)
     - 48,000 / 28,000
     - 25,827 / 11,260 (patched RTL; 2.0: 11,303)
     - S29, S31
   * - Spare cells within reach of every cell, each kind
     - at most 22 um
     - 17.82 / 18.25 um (top: unused spares only)
     - C10
   * - Lines / branches covered, partition; top
     - 90%
     - 100% / 98.6%; 100% / 99.3%
     - S29, S31
   * - Mutants caught, partition, all / control
     - 85% / 70%
     - 93.3% / 100% (28 of 30, 20 of 20); by the design bench alone
       86.7% / 90%
     - S29
   * - Mutants caught, top, all / control
     - 85% / 70%
     - 93.3% / 100% (28 of 30, 20 of 20); by the design bench alone
       93.3% / 90%
     - S31
   * - Fault tests, partition / top
     - each caught
     - 11 of 11 / 3 of 3 (a review fix undone; the read-only rule undone;
       ECO 2 undone)
     - S29, S31
   * - Power on the workload, partition / top (typical)
     -
     - 12.8 / 60.9 mW
     - S29, S31
   * - DRC, LVS, equivalence, RTL comparison, crossings, both levels
     - clean
     - pass (DRC on 36 of 96 and 164 of 816 windows)
     - S29, S31
   * - Gate-level simulation, partition / top
     - every run
     - pass / open on the ``tool:`` row; ``make gate-sim`` 12 of 12 on both
       netlists
     - S29, S31, C10
   * - Scan shift through every chain (8 + 36 chains; chain 33 now 715
       flops)
     - every bit
     - pass
     - C10
   * - No unknown control output after reset, four-state
     - none
     - none (RTL and netlists)
     - C10
   * - Hand-off views against the layout: partition views across its pins /
       the top's view at its ports
     - within 5 ps optimistic
     - pass; +1.0 / +3.1 ps at most
     - C10

RTL of release 2.1
~~~~~~~~~~~~~~~~~~

Release 2.1's RTL change is ``eco/eco2/rtl.patch`` (commit ``47664ce``),
applied to a copy, so ``rtl/`` at release 2.1 and 2.2 is still that of 2.0.

Release 2.0
-----------

Release 2.0 is commit ``3940f4f``, a new base layout of both levels with
spare cells ("Integration notes", section "Release 2.0"). Its RTL is frozen
at commit ``1d83f41``, the one change to ``rtl/`` since 1.0. Commit
``4cded0a`` still builds the routed 2.0 top byte for byte, as section
"Building release 2.2" above describes, and its run S30 judges it.

Release 1.1
-----------

Release 1.1 is commit ``ef68003``, the routed 1.0 top with ECO 1. It stays
buildable from its commit in a clean clone. At ``ef68003``, run ``make
final-edc_monitor`` and then ``make handoff``, since 1.1's ECO stage does
not build the routed 1.0 top that it starts from (12.8 minutes on 4 threads
that way). ``make signoff`` there rebuilds and judges the release as its
README says.

Release 1.0
-----------

Release 1.0 is commit ``8b0dcdd``, and its RTL was frozen at ``bdbb6eb``. It
stays buildable from its commit in a clean clone. At ``8b0dcdd``, ``make
handoff`` builds 1.0's views (605 s on 4 threads), and ``make signoff``
there rebuilds and judges the release as its README says.
