Specification and physical plan
===============================

``edc_monitor`` watches the read data of four GDDR7 x32 devices, one quarter
of a 512-bit bus. For every device it registers each burst word that the PHY
taps off, checks it against the EDC CRC and asks the memory scheduler for a
retry when the check fails. It also tracks the upper and lower PAM3 slicer
thresholds of each of the 32 pins from the PHY's shadow samplers, and counts
shadow hits into a histogram per pin, threshold and sweep bin that software
reads over AXI4-Lite. The block is built on ASAP7 at 1.0625 GHz, with the
kit's ``fakeram_256x64`` macro for the histogram.

What is visible at the ports and registers, with every rule that the
testbench checks, is given in "Interface and behaviour". This document
explains how the block is built and why its sizes and budgets are what they
are. Figures marked (estimate) rest on the size estimates below or on an
abstract or typical-only model, and are replaced by measured figures in the
run records as the layout proceeds.

Levels and units
----------------

There are two levels. The partition ``edc_channel`` is hardened once and
placed four times (``u_channel0`` to ``u_channel3``), one per device. The top
``edc_monitor`` holds the histogram, the arbiter, the AXI4-Lite registers,
the retry merge and the clock control.

.. table:: Partition units

   ======================= ============== ==================================================
   Unit                    Clock          Job
   ======================= ============== ==================================================
   ``tap_capture``         rck            Port registers for the tap, beside the pins.
   ``crc_check``           rck            CRC-16 in three stages: per pin (A), per group
                                          of eight pins (B), whole word and miss flag (C).
   ``hit_reduce``          rck            Upper and lower hit counts per pin and sample.
   ``hit_fifo``            rck to core    8-entry Gray-pointer FIFO of pin counts and
                                          window marks.
   ``window_control``      rck            Window counter, sweep bin, window marks.
   ``tracking_lane``       clk_core       ``TRACKING_LANES`` lanes (16), each serving
                                          ``P = 32 / TRACKING_LANES`` neighbouring pins.
   ``tracking_control``    clk_core       Pin rotation and the record collector.
   ``code_fifo``           core to rck    Code entries ``{pin, upper, lower}``.
   ``code_output``         rck            The 448 ``phy_code`` registers.
   ``retry_control``       rck and core   32-entry miss FIFO, link register, issue count,
                                          returned count and ``phy_alt_valid``.
   ``status_counters``     rck to core    Words and misses, Gray-coded.
   ``crossing_init``       rck and core   Crossing-initialization handshake.
   ======================= ============== ==================================================

.. table:: Top units

   ===================== ========= ========================================================
   Unit                  Clock     Job
   ===================== ========= ========================================================
   ``count_arbiter``     clk_core  Two-record queue per device and macro (32), one per bank.
   ``histogram_bank`` x8 clk_core  Read-modify-write around one ``fakeram_256x64``.
   ``axi_registers``     clk_cfg   AXI4-Lite slave, configuration and status.
   ``retry_merge``       clk_core  Per-device pending and offered places, requests.
   ``clock_control``     clk_core  ``clk_cfg`` divider gate, histogram gate, ``cfg_phase``.
   ===================== ========= ========================================================

``TRACKING_LANES`` lives in ``edc_pkg`` and is read by both levels, so the
lane-to-macro mapping of the top always follows the partition. Its planned
value is 16 and an elaboration assertion accepts only 8, 16 and 32, the values
for which every lane serves a whole number of neighbouring pins and every
macro gets an equal share.

Clocks, modes and resets
------------------------

.. table:: Clocks

   ============ ======== ============================================== ==================
   Clock        Period   Source                                         Uncertainty
                                                                        (hold, setup)
   ============ ======== ============================================== ==================
   ``clk_core`` 941 ps   top port, from the memory-clock PLL            8 ps, 28 ps
   ``clk_cfg``  1,882 ps integrated clock gate on the always-on trunk   8 ps, 28 ps
   ``rck0..3``  1,000 ps one per device PHY, asynchronous to the rest   8 ps, 30 ps
   ============ ======== ============================================== ==================

``clk_cfg`` comes out of a clock gate whose enable toggles every core cycle,
so it passes every second ``clk_core`` pulse. The functional constraints
declare it as a generated clock with edges 1, 2 and 5 of ``clk_core`` on the
gate output. The gate's test enable is ``scan_en``, so in shift it passes
every pulse and the shift constraints declare it with a division of 1. The
divider belongs to the AXI domain: it is reset from a ``clk_core`` copy of
``cfg_rst_n`` and held open while that reset is asserted, so a core reset
leaves ``clk_cfg`` and ``cfg_phase`` running.

There are two modes. In ``func`` the clocks run at the periods above and
``scan_en`` is 0. In ``shift`` every clock root runs at 10 ns, ``scan_en`` is
1 by case analysis and the resets are held inactive.

The logic uses synchronous resets, because the kit's scan flip-flops have no
asynchronous reset. Each reset port enters a ``reset_sync`` of its own clock.
Its first two flip-flops assert asynchronously, so a reset reaches a domain
whose clock is stopped, and two plain flip-flops behind them make assertion
as well as release synchronous. Without those two flops an asynchronous
assertion could reach some bits of a pointer before a clock edge and others
after it. All four flops are non-scan and stay off the chains. Only control
state is reset.

The crossing state between ``rck`` and ``clk_core`` (the Gray pointers of the
hit, code and miss FIFOs, the issue and accept counts, the configuration
handshake, the status counters and the ``phy_code`` registers) is cleared only
by the crossing-initialization handshake in ``crossing_init``, while both
sides are in reset. The rule at the ports, the minimum reset lengths and the
effect of a reset of one domain alone are given in "Interface and
behaviour", sections "Clocks and resets" and "Crossing initialization".

We built the handshake so that it decides on each side's reset window, the
port's reset as seen on that side's own edges (the reset synchronizer's
second stage and ``rst``, released two edges ahead of ``rst``). The core side
raises the command only inside its window, and the ``rck`` side joins only
inside its own. The far side's window flag takes two or three edges to
cross, so by the time it arrives the near side's window has closed whenever
the ports were apart; a stale flag can therefore at most raise a command
that nobody joins, and the core side drops it when the flag falls. The one
exception is an ``rckN_rst_n`` that falls in the ``clk_core`` cycle in which
``core_rst_n`` rose: when the core side's release flop resolves late, the
flag arrives while its window is still open, and both sides initialize. The
interface therefore counts a fall that close as an overlap (review row M8).
An ``rck`` side that has left its window never joins, which is what keeps
a side that numbers words out of reset. The window flag that the core side
watches is set by the ``rck`` reset synchronizer's second stage at once, so
a core reset released before ``rck`` starts still commands and waits, and
it is registered from the window and from the join, so it has no gap
between them and the core never drops a command that was joined.

The handshake's own registers (the command state, the join, the clear hold
and their synchronizers) have no reset, because a reset arriving in the
middle of a handshake must not abort it; the command is raised from any
state while both windows are open and no echo is seen, so they settle from
any start value. After clearing, the core side waits with the command down
until it sees the echo fall, so it never raises a new command while the
``rck`` side still holds the previous one, and an ``rck`` side whose window
has closed never joins again.
Three flags are set asynchronously: the core's in-reset flag (for the retry
cancel), the ``rck`` side's window flag (for the handshake) and its in-reset
flag (for the status mask and the code resend), so that the far side sees a
reset even while the near clock is stopped. The echo is held low while ``rckN_rst_n`` is asserted, for the same
reason, so a handshake that the ``rck`` side joins ends after that port is
released: at the latest at ``rck`` edge 13 and core edge 24 after the later
port rises, which is why the PHY sends no valid word before ``rck`` edge 16
after overlapping resets. The crossing unit testbench
(``tests/run_crossings.sh``) runs the handshake with synchronizers that
resolve late at random, counts initializations (none for ports reset in turn
with gaps of 0 to 13 cycles), holds the core port 1 us past the ``rck`` port
and the other way round, and measures the release edges: 12 and 17 on eight
seeds, which is not a worst case. The bounds of 13 and 24 come from counting
the handshake's registers with every synchronizer taking three edges.

``config_crossing`` hands ``track_enable``, ``WINDOW`` and ``ALT_OFFSET`` to
the ``rck`` side as one held word behind a toggle request and acknowledge,
each toggle through a two-flop synchronizer. The held word changes only
while request and acknowledge agree, and the ``rck`` side loads it one edge
after it sees the request toggle, so the word has been stable for two
``rck`` edges when it is sampled. Sending the enable in the same word keeps
a ``WINDOW`` write that precedes the ``CONTROL`` write ahead of the training
start.

Data flow
---------

A tap arrives on ``rck`` 650 ps after the edge and is registered at the next
edge in ``tap_capture``. ``crc_check`` reduces the 1,024 data bits to a 16-bit
partial syndrome per pin in stage A, to one per group of eight pins in stage
B, and compares the whole word against the delayed EDC bits in stage C. A
miss is written with its word's sequence number into the miss FIFO toward
``clk_core``. On the core side a link register takes each miss to the top,
where ``retry_merge`` takes it into the device's pending place at once. That
moment is the issue. It is counted back to the partition, where the issue
count crosses into ``rck`` and raises ``phy_alt_valid`` until the same number
of tagged retried words has come back. ``retry_merge`` offers the pending
devices to the scheduler as one request over valid/ready.

The shadow hits of each sample are reduced per pin on ``rck`` and pushed,
with the window marks of ``window_control``, into the hit FIFO. The core side
pops one entry per core cycle. Each lane accumulates the hits of its current
pin over a window, applies the tracking rule at the window's end, sends a
code entry back through the code FIFO and leaves two records for the
collector. The records travel over the record link to the top, where
``count_arbiter`` holds each one in the two-record queue of its device and
macro (32 queues) until the macro's ``histogram_bank`` adds it to the stored
count.

Floorplan
---------

Partition
~~~~~~~~~

.. table:: Partition size (estimate)

   ================================= =========== ================================
   Item                              Value       Derivation
   ================================= =========== ================================
   Cells                             24,000      size table below
   Mean cell area                    0.19 um2    a quarter scan flops at 0.36 um2,
                                                 the rest at about 0.13 um2
   Cell area                         4,560 um2   24,000 x 0.19
   Core area at 54%                  8,440 um2   4,560 / 0.54
   Outline at 3:1                    159 x 53 um sqrt(3 x 8,440) = 159
   Outline as planned                160 x 53 um 32 pin slices of 5 um
   Utilization                       53.8%       4,560 / 8,480
   Rows                              196         53 um / 0.27 um
   ================================= =========== ================================

The width is set by the pins. The south edge carries 32 pin slices of 5 um,
pin 0 to the west, each holding its pin's 32 data, 8 shadow and 14 code
pins, 54 in all. Pins leave the south edge on the vertical layers M3
(36 nm pitch, 138 tracks in a slice) and M5 (48 nm pitch, 104 tracks). With
27 pins on each layer a pin takes every fifth M3 track and about every fourth
M5 track, which leaves room for the access vias and for the stage A wiring
that runs north through the slice. The 33 shared PHY pins (``tap_valid``,
``tap_retry``, the 16 EDC bits, ``alt_valid``, the 7 ``alt_offset`` bits, the
5 ``scan_bin`` bits, ``rck`` and ``rck_rst_n``) go into slices 15 and 16 at the
middle, which then hold 70 and 71 pins, still fewer than one pin in three M3
tracks. The north edge carries the 166 pins of the core side (records, retry
link, configuration, status, ``clk_core``, ``core_rst_n`` and scan), with
``clk_core`` at its middle.

Inside, the south band holds the port registers in slice order with stage A
and the hit reduction above each slice. Stage B sits at each group of eight
slices and stage C with the miss logic at the middle, beside the EDC pins.
The north half holds the tracking lanes, each above the slices of its own
pins, and the north band holds the core-side interface registers, the
synchronizers and the regional gate beside the ``clk_core`` pin. Every
synchronizer pair is placed side by side. The partition routes on M1 to M5.

Every input but the clocks has a buffer, and each such buffer stands within
20 um of its pin (a buffer that placement leaves farther off moves beside
the pin before repair). The wire from the pin to its buffer is driven from
the top, and the partition's timing view lumps it into the pin's
capacitance, which makes the top's driver read slower than the real
distributed wire and hold across the pin read optimistic. In the first 2.0
layout the scan inputs' buffers stood up to 97 um off and the view read
their hold 7.4 ps optimistic (run C5), against 0.3 ps at 35 um; within
20 um no view reads more than 1.0 ps more slack across a pin than flat
timing (run C6).

Top
~~~

The four partitions stand in a row along the south edge with 8 um channels
between them, which stay free of cells because rows that short get no tap
cells (the limit is 12 um). A strip of top-level rows about 2 um high under
the partitions holds a buffer for each PHY port, 1,759 per device and 7,036
in all. Above them the eight SRAMs stand in four mirrored pairs with their
pins, all on the macro's west edge, facing a controller column between the
two macros of a pair, and the ``count_arbiter`` sits at the middle. The AXI
registers, ``retry_merge``, ``clock_control`` and the scheduler and AXI ports
are on the north edge, with ``clk_core`` at its middle. The top routes on M1
to M7.

.. table:: Top size (estimate)

   ================================= ============= ===============================
   Item                              Value         Derivation
   ================================= ============= ===============================
   Width                             690 um        4 x 160 + 3 x 8 + 2 x 13 margin
   Height as planned                 116 um        53 partition + 2 strip + 2 +
                                                   42 SRAM + 2 + 15 north band
   Partitions                        33,920 um2    4 x 8,480
   SRAMs                             5,618 um2     8 x 16.72 x 42
   Top cells                         2,660 um2     14,000 x 0.19
   Port buffers                      510 um2       7,036 x 0.073 (BUFx2 area)
   Utilization at 690 x 116          53.4%         42,710 / 80,040
   Height for 52%                    119 um        42,710 / 0.52 / 690
   ================================= ============= ===============================

Utilization at the top counts the partitions and SRAMs as placed area. At the
estimate the planned 116 um gives 53.4%, above the starting figure of 52%, so
the height is set after the first synthesis from the measured cell area to
give 52%, which at the estimate is 119 um. The extra rows go into the north
band.

Clock trunk
-----------

``clk_core`` runs from its port at the middle of the north edge down to a
hub in the middle of the SRAM band. From the hub an H-tree on M6 and M7 with
equal wire to every end reaches the four partitions' ``clk_core`` pins. The
hub also drives the histogram regional gate, which feeds the SRAM clock pins
and the histogram and arbiter flops, and the always-on branch with the
``clk_cfg`` divider gate, ``retry_merge`` and the top's link registers. Each
partition's regional gate sits at its ``clk_core`` pin, ahead of the tracking
logic. That makes five regional gates.

.. table:: Insertion delay budget

   ======================================== ======== ========
   Segment                                  Budget   Limit
   ======================================== ======== ========
   Port to hub                              60 ps
   Hub to partition ``clk_core`` pin        190 ps
   Partition gate and tree                  200 ps
   Leaves, every ``clk_core`` flop and SRAM 450 ps   595 ps
   Histogram gate and tree from the hub     390 ps
   ``clk_cfg`` leaves                       400 ps   420 ps
   ``rck`` tree from the partition pin      200 ps   350 ps
   ======================================== ======== ========

The histogram branch is balanced to the partitions' 450 ps so that one
skew figure covers the whole clock (limit 100 ps, 80 ps inside a
partition). The ``clk_cfg`` leaves land within 50 ps of the core flops they
exchange data with (limit 80 ps). The budget leaves 145 ps of the insertion
limit for the repair and the slow corner's spread.

A gate early on the trunk sees its enable about 250 ps later in the cycle
than the flops behind it, because its own clock arrives that much earlier.
Each enable is therefore decoded one cycle ahead into a register placed beside
its gate, so the enable path is one short wire. An enable is forced on while
its domain is in reset and while the far side of a crossing into its region
has work for it. The synchronizers of those crossings sit on the ungated
branch, and a handshake into a gated region is accepted only while the
region's registered enable is on.

.. table:: ``clk_core`` flops behind a regional gate (estimate)

   ======================================= ======== ========
   Group                                   Gated    Ungated
   ======================================= ======== ========
   Partition: lanes, records, collector    1,780
   Partition: code FIFO write side, links  190
   Partition: synchronizers, retry, status          350
   Top: histogram banks                    1,200
   Top: arbiter queues                     1,680
   Top: record links                                228
   Top: retry merge, AXI, status, config            990
   Four partitions and the top             10,760   2,618
   ======================================= ======== ========

About 80% of the ``clk_core`` flops are behind a gate (required 70%). The
top's rows were recounted for the arbiter with 32 queues and are an
estimate like the rest of the table. The
``clk_cfg`` flops are counted as ungated ``clk_core`` flops. The trunk report
of the layout run gives each gate's place, insertion delay and sink skew and
replaces this estimate with the counted share.

Skew for the next base
~~~~~~~~~~~~~~~~~~~~~~

The ``clk_core`` skew rose from 65.1 ps in release 1.1 (run C4) to 83.1 ps
in release 2.0 (run C6), still within its 100 ps limit. A trace of the flat
timing of both layouts (slow corner, func mode, the sinks that the clock
check counts) shows where it comes from. In both releases the latest sinks are the SRAM clock pins behind the histogram gate. The earliest
were arbiter flops on the histogram tree in 1.1 and are tracking-lane flops
of ``u_channel3`` in 2.0, but the earliest early arrival is 266.5 ps in both.
What moved is the top as a whole. Its registers and SRAMs arrive about
18 ps later than in 1.1 (mean late arrival 321.7 to 339.7 ps on the
histogram tree, 323.9 to 339.4 ps on the tap's tree), while the partitions'
flops stay at about 321 ps, because the H-tree runs from the hub through no
cell that changed.

About 11 ps of that shift comes from the trunk's spare branch. Its buffer
(``clk_trunk_spare``) hangs on the last cell of the hub's delay chain, which
in 1.1 drove only the tap's delay chain, the histogram gate and the
``clk_cfg`` gate's delay cell. The extra input and wire take that net from
3.7 to 6.1 fF, so the last BUFx2 of the chain is 6.6 ps slower, and its
slower edge costs the histogram gate and the tap's chain another 4 to 5 ps.
The other 3 to 7 ps are in the top's own trees. They now also reach the 66
spare flops that stand near registers, and they were built round the 145
clusters (the histogram tree went from 50 to 56 leaf buffers). No spare flop
is among the latest or earliest sinks, and the skew without any of them is
the same 83.1 ps. Note that the figure is the latest late less the earliest
early arrival, both with the 5% derates, so about 30 ps of it is derate on
the shared part of the tree (35.3 ps in 1.1 and 52.4 ps in 2.0 without
derates).

The skew is not rebalanced in this release, because that takes a new top
layout from the clock tree on. The next base should do the following:

* Feed ``clk_trunk_spare`` from the hub's output, or from a delay cell of
  its own, instead of the chain's last cell. The remote spare flops are
  not balanced with the registers anyway, and their insertion (439.2 ps,
  limit 595 ps) only falls. This takes about 11 ps off every top sink.
* Measure again and bring the top's mean late arrival to the partitions'
  with a faster cell in one stage of the chain. Taking a BUFx2 out of the
  chain (about 19 ps) would overshoot the few ps that remain.
* Check again what moves with the top's arrival: hold on the paths from top
  flops into the partitions and setup on the paths back (the top's worst
  hold is +15.8 ps at the fast corner, run S19), the ``clk_cfg`` skew to its
  core partners and the remote spare insertion.

Release 3.0 is that base. Its spare flops are on no tree, so the branch is
gone rather than moved, and the partition is 3.5 um lower, so its
``clk_core`` registers arrive about 10 ps earlier. With one BUFx2 less in
the hub's chain the top's registers arrive at 329.9 ps at most and the
``clk_core`` skew is 69.8 ps (run C11, against 349.5 and 83.1 ps in 2.1).
Hold from the top into the partitions is +64.2 ps and the top's own worst
hold +13.1 ps at the fast corner in flat timing, and the ``clk_cfg`` skew to
its partners is 56.7 ps.

Port budgets
------------

.. table:: Port budgets

   ===================== ============ =========== ============ ========================
   Interface             Clock        External    Internal     Note
   ===================== ============ =========== ============ ========================
   PHY taps in           rck          650 ps      350 ps       pin to port register
   PHY codes out         rck          650 ps      350 ps       register to pin
   Scheduler retry       clk_core     470 ps      471 ps       top north edge
   AXI4-Lite             clk_cfg      847 ps      1,035 ps     top north edge
   Partition north port  clk_core     565 ps      376 ps       60% top, 40% partition
   ===================== ============ =========== ============ ========================

The PHY budgets count from the mean ``rck`` arrival at the partition's port
registers, taken from the top's ``rckN`` port. The top times them against a
virtual clock per device whose source latency is that arrival. ``make
phy-latency`` measures it flat on the routed layout of both levels for each
device and corner, the sign-off constraints read it, and the hand-off
constraints hold it written in. A build that has not measured it stops
rather than take 0.

Every north port of the partition is registered on both sides. The top gets
60% of the core period for its long wires, so the partition is constrained
with 565 ps of input and output delay and keeps 376 ps. Every input is
modelled as driven by ``BUFx4f_ASAP7_75t_R``; PHY outputs carry 8 fF and all
others 4 fF.

Latency
-------

Both bounds count from the EDC beat's arrival at the pins, 350 ps before the
``rck`` edge that registers it. A synchronizer's worst phase costs one full
period of the receiving clock on top of its two flops.

.. table:: Retry request and alternate code, register by register

   ================================================ ============ ===============
   Step                                             Retry        Alternate code
   ================================================ ============ ===============
   Pin to tap register                              0.35 ns      0.35 ns
   Stage A, stage B, stage C writes the miss FIFO   3 rck        3 rck
   Write pointer into ``clk_core``, worst phase     3 core       3 core
   Partition link register                          1 core       1 core
   Top link register                                1 core       1 core
   Merge pending register (the issue)               1 core       1 core
   Merge output register at the scheduler port      1 core
   Top ``retry_issued`` register                                 1 core
   Partition issue count register                                1 core
   Issue count into ``rck``, worst phase                         3 rck
   ``phy_alt_valid`` register                                    1 rck
   Total                                            9.94 ns      14.88 ns
   In core cycles                                   10.6 of 14
   Limit                                                         22 ns
   ================================================ ============ ===============

The recount agrees with the plan: 10.6 core cycles of 14 and 14.9 ns of 22.
It rests on three points that the plan did not state. The partition's input
register for ``retry_issued`` must be the Gray issue counter itself, counting
on the registered pulse; a separate port register costs one more core cycle
(15.8 ns). The ``phy_alt_valid`` register compares the synchronized issue
count with the returned count in one ``rck`` cycle. And the retry figure
holds for a miss whose device has no earlier request waiting in
``retry_merge`` with ``sched_retry_ready`` high; a miss behind another of its
device waits one core cycle per request ahead of it. Every register added to
this loop costs one of the 3.4 cycles of margin.

The alternate code must reach the PHY before the retried burst that needs
it. The PHY applies ``phy_alt_offset`` with its latency of 8 ``rck`` cycles,
so the retried word must reach the tap at least 9 ``rck`` cycles after
``phy_alt_valid`` rises: 22 ns + 9 ns = 31 ns after the missed beat at the
bound. The retry model found that nothing in the block enforces this, so it
is an obligation of the memory controller and the PHY (see "Integration
notes").

Throughput
----------

Each lane emits two records per window, so a partition emits
``2 * TRACKING_LANES`` records per window and the four partitions
``8 * TRACKING_LANES``. At the shortest window of ``9 * TRACKING_LANES / 4``
``rck`` cycles this is 32 / 9 records per ``rck`` cycle, or

   4 x 32 records / 36 ns x 0.941 ns = 3.35 records per core cycle

at 16 lanes, whatever the lane count. The eight macros serve one access every
two core cycles each, a peak of 4 per core cycle, so the histogram runs at
84% of its peak at the shortest window. Each partition's record link carries
one record per core cycle and is busy 84% of the time as well. The hit FIFO
takes one entry per ``rck`` cycle and is emptied at one per core cycle, 6%
faster. The sustained workload run of the testbench measures the figure as
``bench_hist_updates_per_kcycle`` (at least 3,000).

Power grid
----------

The partition has M1 and M2 rails and M4 and M5 straps, with its supply pins
on M5. The top adds M6 and M7 straps, connects to the partitions' M5 pins
from M6 and gives each SRAM a macro grid. The drops of the two levels add,
so the static IR-drop limit of 3% per rail is split into 1.5% inside the
partition and 1.5% in the top's grid. Each SRAM counts with at least 1.5 mW
in the analysis. Its typical-only Liberty gives about 3 mW with the clock
running every cycle (estimate), so nothing is added while the workload keeps
it busy, and the analysis checks each SRAM's power against 1.5 mW and adds
only what is missing.

Power
-----

Release 2.1 draws 60.93 mW on the testbench's sustained workload (typical
corner, ``func``, the top's sign-off run S31). Each partition counts with its
own run's 12.83 mW (S29), so the four partitions are 51.32 mW of it, the
eight SRAMs 5.59 mW and the top's own cells 4.02 mW. Release 3.0 must draw
at most 54.8 mW on exactly that workload, 10% less. The figure is the top
configuration's ``power_mw``, with the same bench run, corner, mode, SRAM
model and per-macro figures as 2.1, so a saving can only come from the
design.

The breakdown of both runs by unit, kind and clock (run W1) shows where the
power goes. In the partition 4,583 ``rck`` flops take 7.74 mW and the
``rck`` tree 2.25 mW more, while the 2,067 flops behind the regional gate
take 0.03 mW. Almost all of the ``rck`` flop power is clock pin power: a
flop whose data never changes still draws about 1.2 uW at 1 GHz. Two groups
load rarely but are clocked on every edge:

* the 8 x 200 storage flops of the hit FIFO (2.01 mW), which hold their
  word through a feedback mux in the seven cycles out of eight that they
  are not written, and most cycles outside training;
* the 448 ``phy_code`` flops (0.56 mW), of which one pin's 14 load when a
  code entry arrives, a few times per window.

At the top the remote spare flops have a clock branch of their own that
toggles on every cycle (1.26 mW with its flops), although no spare holds a
function.

.. table:: Power plan (predicted from run W1, mW on the workload)

   ========================================= ========= ========= ===========
   Change                                    Partition Top       Block
   ========================================= ========= ========= ===========
   P1 hit FIFO storage, a gate per entry     -2.6                -10.4
   P2 ``phy_code``, a gate per pin           -0.67               -2.7
   P3 spare flops off the clock tree         -0.04     -1.30     -1.46
   Release 2.1 (runs S29, S31)               12.83               60.93
   Release 3.0 (prediction)                  about 9.5           about 46.4
   ========================================= ========= ========= ===========

The partition figures count the flops' own clock power and the share of the
``rck`` tree that their clock pins load today (2.25 mW over 4,583 sinks),
less the new gates' own clock pins and internal power (about 0.06 mW for
P1's eight gates and 0.09 mW for P2's 32). They hold as long as the
workload trains a small part of the time, as it does: in run S29's activity
``track_enable`` is high 0.93% of the time. In training each hit FIFO gate
passes one pulse in eight, so P1 saves about 2.3 mW there.

P1: each of the hit FIFO's eight entries gets its own clock gate on
``rck``, enabled by the write accept of that entry. The entry's flops take
the write data straight, without the feedback mux. In training one entry
is written per ``rck`` cycle, so each gate passes one pulse in eight;
outside training none passes.

P2: each pin's 14 ``phy_code`` flops get a clock gate on ``rck``, enabled
by the crossing clear or by an applied code entry for that pin. The reset
codes and the entry's codes share one select ahead of all 448 flops.

P3: the spare flops' clock pins are tied low like their other inputs, at
both levels, so no spare is a sink of any clock tree. The top's spare
branch (``clk_trunk_spare`` and its tree) goes. A metal-only change that
puts a spare flop to use cuts its clock tie and joins the clock pin to the
nearest leaf net of the clock it needs, in the same change as its data
wires ("Integration notes" gives the procedure).

The hit FIFO's entry gates are enabled by the write pointer and the write
accept, both ``rck`` registers and logic. The ``phy_code`` gates are enabled
by ``entry_pin`` and ``empty`` of the code FIFO's read side, the same cone
that selected the load in 2.1, so the qualified crossing of the code FIFO's
entries now ends at gate enables as well as at data pins. A spare flop that
a change puts to use takes the clock net of the register that it joins,
never a gated leaf of another group (``flow/eco/spares.tcl``). With their
clock pins tied, the spare flops are constant-clocked registers, which the
timer lists as unclocked and the sign-off counts as tied.

Every gate is the kit's integrated clock gate behind ``clock_gate``, with
``scan_en`` as its test enable, so every chain shifts as before. A gated
flop holds its value exactly where the mux held it, so each register has
the same value in every cycle as in 2.1 and every port behaves cycle by
cycle as before. The gate enables are plain ``rck`` logic from registers of
the same clock, with a gate that sits a few tens of picoseconds up its
sub-tree. They are timed as clock-gating checks in both modes like the
regional gates. The new gates are local: the regional gate share counts
``clk_core`` flops and does not change.

Leakage is 0.4% of the partition and 1.1 mW at the top, which is almost
all SRAM leakage, so threshold-voltage choices gain little. The tree keeps
its buffers and the repair keeps its LVT and SLVT limits.

The 3.0 layouts draw 9.40 mW in each partition and 45.88 mW in the block on
the workload, 24.7% below 2.1 (run W2). The hit FIFO fell from 2.01 to
0.10 mW, ``phy_code`` from 0.56 to 0.01 mW and the ``rck`` tree from 2.25
to 1.60 mW, and the top's own cells from 4.02 to 2.69 mW without the spare
branch.

Spare cells
-----------

From release 2.0 each level holds clusters of spare cells, so that a later
fix can be made in metal alone. A cluster holds, at regular Vt unless
named:

.. table:: Spare cluster contents

   ============================ ========= ========= =============================
   Cell                         Partition Top       Why
   ============================ ========= ========= =============================
   NAND2x1, NOR2x1              4 each    4 each    any small function
   AOI21x1, OAI21x1             2 each    2 each    gating an enable or a term
   AOI22x1, OAI22x1             2 each    2 each    two-way selects
   INVx1                        4         4         polarity, and with AO22 a mux
   AO22x1                       2         2         the kit has no MUX2 cell
   XOR2x1                       2                   CRC trees, Gray counters
   AO32x1                                 2         register enables, read selects
   SDFHx1 (LVT)                 2         2         the design's own scan flop
   TIELOx1 (LVT)                6         7         ties, 12 inputs at most each
   ============================ ========= ========= =============================

The gate kinds follow the cells that synthesis uses most. The kit has no
2:1 mux, which synthesis builds from AO22 and AO32 with an inverter, so the
two MUX2 become AO22. In the partition XOR2 and XNOR2 are about 9% of the
gates after synthesis (CRC trees and Gray counters) and get two of their own;
at the top AO32 is the commonest gate (21%, register enables and the read
selects) and gets two.

Every input is tied low through a tie cell of its cluster, so a metal-only
change reconnects a spare by cutting the tie wire and joining its own;
outputs stay open. From release 3.0 that holds for the flops' clock pins
too: no spare is a sink of any clock tree, and the tree builder never sees
them. A change that puts a spare flop to use cuts its clock tie and joins
its clock pin to the clock net of the register beside its new logic, in
the same metal change as its data wires. Spares and ties are
``dont_touch``, so repair and the router keep them. A cluster opens a new
tie whenever one reaches 12 inputs, which gives the top's clusters seven
ties and the partition's six. Spare flops sit on no scan chain: the chains
are stitched by location before the spares exist, a flop that holds no
function adds a shift cycle and tests nothing, and a fix that puts a spare
flop to use can join it to the chain beside it in the same metal change.

In releases 2.0 to 2.2 the spare flops were clock sinks, on the leaf of the
registers around them, and at the top the clusters with no register within
17 um had a clock branch of their own. That branch drew 1.30 mW with its
flops on the workload (run W1), which is why 3.0 ties them.

Reach
~~~~~

A metal-only change wires a spare into a path, which adds the wire from the
source to the spare and from the spare to the load, about twice the
distance to the cluster. At the slow corner an x1 gate drives about
6.4 kOhm (the NAND2x1 table: 6.4 ps per fF), so each micron of wire at
0.173 fF costs 1.1 ps, and each micron of distance 2.2 ps. The grid is
sized for 50 ps of that wire, about two gate delays (a NAND2x1 with a light
load takes 25 to 30 ps), which gives a reach of 22 um.

Not every path has 50 ps to spare. The worst setup slack at the slow corner
is +41.0 ps in the partition and +43.4 ps at the top in release 2.0 (runs
S18 and S19), and the partition had +19.5 ps in release 1.1 (run S13). A
change on a path with less slack than its wire would take must therefore
use a spare near enough for the slack it has (at 2.2 ps per micron, 20 ps
of slack allows about 9 um), make the fix on a neighbouring path that has
the slack, or re-time the path. In every case the change is judged by its
own sign-off timing on the changed layout, because a spare within 22 um
does not show that the path still meets timing.

Clusters stand on a staggered grid: rows of centres on the core's edges and
evenly between them, at most 17 um apart, centres twice that apart in a row,
every other row shifted by half of that, so no point is more than 17 um
(Manhattan) from a centre. A cluster's cells spread about 2 um round its
centre, and legalization moves cells by a micron or so, which keeps every
cell within the 22 um reach. Coverage is judged on points along every row,
not on the placed cells alone, since repair and the tree add cells later,
even in rows that placement left empty. Centres over a macro drop out, and
where rows are left out of reach, further clusters go where each covers
the most of them. The spare check measures the greatest distance from any
standard cell to the nearest spare of each kind on the routed level and
fails beyond 22 um; release 2.0 measures 17.82 um in the partition and
18.25 um at the top, with 22 and 145 clusters (run C6).

Spares are not counted in the size figures, which are cells after
synthesis. "Release notes", section "Release 2.1", gives their count and
area.

Release 2.1 uses four of the top's spares for ``STATUS[17]`` (ECO 2): the
flop ``spare088_SDFH_1``, which stood on the ungated ``clk_core`` leaf of
``sched_retry_valid`` 11.5 um from it, the AOI21 beside it, an INV halfway
to the read mux and an AO32 2.5 um from the read mux's AO32. A used spare
keeps its name, so the netlist still shows where the fix came from, and
the spare check measures the reach on the spares that are left. Every
kind still reaches every cell within 22 um at the top with those four
gone (run C7).

Scan
----

Scan chains keep to one clock domain. Each partition has eight chains,
chains 0 to 3 on ``rck`` and 4 to 7 on ``clk_core``, and the top adds four
``clk_core`` chains that the ``clk_cfg`` flops join, since their clock is
``clk_core`` in shift. At the top the 36 chains come out on ``scan_in`` and
``scan_out`` as given in "Interface and behaviour". Chains are stitched by
location after the first global placement. Synchronizer and reset
synchronizer flops are kept off the chains, and no chain ends on one. At
about 4,200 ``rck`` and 2,300 ``clk_core`` flops per partition a chain holds
about 1,050 and 580 flops (estimate), so one load takes about 10.5 us at
100 MHz.

Size
----

.. table:: Cells (estimate)

   ==================================== =============
   Part                                 Cells
   ==================================== =============
   Port registers and buffers           3,516
   CRC trees and pipeline               8,500
   Hit reduction and FIFO               3,300
   Tracking lanes (16) and control      6,000
   Code FIFO, outputs, retry, status    2,700
   ``edc_channel``                      about 24,000
   ``edc_monitor`` own logic            about 14,000
   ``edc_monitor`` PHY port buffers     7,036
   All levels                           about 110,000
   ==================================== =============

The PHY port buffers are left out of the level sizes, as the size check does
(117,000 with them). The first synthesis counts the cells of each level and
``TRACKING_LANES`` is then set to 8, 16 or 32, whichever lands nearest these
sizes. Each level's cell limit is a ceiling at twice its estimate.

The first synthesis run of each level counted 25,764 cells in
``edc_channel`` and 8,562 in the top's own logic. The top grew to 12,713
cells when the arbiter got a queue per device and macro.
In release 3.0 the partition has 22,017 cells, 3,810 fewer than in 2.1,
because the hit FIFO's 1,600 storage flops lost their feedback muxes, and
the top 10,869.

Eight-lane derivative
---------------------

The derivative is the block built with ``TRACKING_LANES`` = 8, for parts
whose training accepts each pin's thresholds updating every fourth window.
Its ports, pin order, clocks, modes, resets, register map and port budgets
are those of the 16-lane design, and so is every target of the requirements.
The module names stay the same; the build (``make LANES=8``, under
``build/l8``) sets the macro ``EDC_TRACKING_LANES`` for both levels, and the
sign-off configurations are ``edc_channel_l8`` and ``edc_monitor_l8``. The
16-lane design stays the released one and builds from the same sources.

Throughput and queues at 8 lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane ``l`` serves pins ``4l`` to ``4l + 3`` in turn, and the sweep bin
advances every fourth window, so each pin is served under every bin once in
128 windows. The shortest window is 18 ``rck`` cycles (19.1 core cycles).
Each partition emits 16 records per window, so the offered load is the same
3.35 records per core cycle as at 16 lanes, and the record link is again
busy 84% of the time. The slack per window halves, from about 6 core cycles
to about 3, because the eight lanes of a partition end their windows
together.

With macro = lane mod 8, each macro takes exactly one lane of each
partition. At a window end each of the 32 device-and-macro queues therefore
receives the upper and lower record of one lane, in two consecutive cycles
of its link, which fills its two places. A macro serves one access every two
core cycles, so its four queues (eight records) drain in 16 core cycles,
before the next window end 19.1 cycles later. When the four devices' windows
end in the same core cycle, a queue with one place less would stall the
link, and the lanes behind it would drop records. The training run of the
testbench ends with exactly that case for 128 windows and compares every
histogram field with the model (review row S7).

Outline
~~~~~~~

The partition's south edge is set by its pins, so the derivative keeps the
width of 152.331 um, the 33 slices and the pin order. The height follows
from 54% starting utilization of the 8-lane netlist (3,630.5 um2 in its
first synthesis, run K1):

   3,630.5 / 0.54 / 150.282 = 44.74 um, or 166 rows (44.82 um, 53.9%)

The die stands 1.021 um above the core, at 46.921 um. Its height differs from
2.0's by 27 times 0.192 um, the common pitch of the top's M4 and M6 tracks,
so the north pins meet those tracks exactly as 2.0's do. A partition of
46.985 um, matched to M6 alone, left 15 shorts on M6 at those pins in the
top's routing (run K9). The die is 7,147.5 um2, within the limit of 7,250.

The top keeps the width of 2.0 (671.15 um) and takes its height from 52%
with the partitions and SRAMs counted as placed area, the rule that gave 2.0
its 416 rows:

   (4 x 7,147.5 + 7,244.8) / 0.52 / 669.114 = 102.99 um, or 381 rows (102.87 um, 52.1%)

The die is 671.15 x 104.967 um, 70,450 um2 (limit 71,500). The SRAM band
keeps its 42 um macros and stands 10 um above the partitions (8.5 in 2.0),
because at 8.5 um the band overflowed on 38 edges in global routing (run
K8). The north band keeps about 1.7 um, and the north ports' logic stands
in the arbiter column and beside the SRAM pairs.

The physical plan puts each lane above the slices of its own pins. Without
guidance the placer puts all eight lanes in the middle of the partition,
near the collector, the code FIFO and the window control, whose wiring
outweighs the lanes' wiring to the hit FIFO. Fencing the lanes over their
slices (``make LANES=8 LANE_FENCES=1``) cost 5 to 20 ps of setup and 12 to
62 overflowing edges at global route in six runs (K2 to K7), so the
derivative's lanes stand in the middle. This departs from the plan.

Clock and spares
~~~~~~~~~~~~~~~~

The trunk, its five regional gates and the insertion budget are those of
2.0. The partition's tree is shorter by the lost height: its ``clk_core``
registers arrive 15 ps earlier than in 2.0 (156.0 against 170.9 ps mean,
slow corner, flow report). The derivative is a new base, so it takes in what
2.0's spares showed (section "Skew for the next base"). The remote spare
flops' branch hangs on the net of the ``clk_core`` port ahead of the hub
(``SPARE_BRANCH_SOURCE``), where it loads no cell that drives registers, and
the hub's delay chain has five cells instead of six, since the partitions'
registers now arrive earlier and the spare branch no longer slows the top's
own. The top's registers then arrive at 326.9 ps at most (349.5 ps in 2.1)
and the ``clk_core`` skew is 71.7 ps (83.1 ps), run C8. The branch's clock
power is that of 2.0, 1.26 mW (0.93 mW in its buffers and nets, 0.33 mW at
the 240 flops), since it still toggles every cycle; gating it would take a
clock gate that the spare flops' first use must open.

Size
~~~~

.. table:: Derivative size (first synthesis, run K1)

   ============================ ======== ========= ========== ============
   Level                        Cells    Estimate  Ceiling    Area um2
   ============================ ======== ========= ========== ============
   ``edc_channel``, 8 lanes     22,204   21,000    42,000     3,630.5
   ``edc_monitor`` own logic    11,427   14,000    28,000     7,244.8
   ============================ ======== ========= ========== ============

The top is counted with the partition as a black box, as in CI. From release
2.1's sources, which the derivative is built from (``STATUS[17]`` included),
the top has 11,012 cells and 2,871 registers (7,238.4 um2), which gives the
same 381 rows.

32 lanes
~~~~~~~~

The requirements accept 32 lanes, where one pin per lane leaves no later
window before the code deadline. The interface therefore bounds the code
update by time at 32 lanes (section "Hit counts and tracking rule"), and the
model follows that rule. Nothing is laid out at 32 lanes. ``make lanes``
runs the bench there on the RTL (run L2).

Protocol models
---------------

The crossing initialization and the retry messages are checked with two
Murphi models in ``model/murphi``, run with ``make model`` (rumur, outside
CI, about 40 minutes on three threads). Both follow the release 3.1 RTL and
are at the smallest size at which requests collide. What they found is
listed in "Design review".

``reset_init.m`` follows ``crossing_init`` and both ``reset_sync`` flop by
flop, from any start value of the flops without a reset and with both reset
ports asserted. Each window is ``rst`` and the synchronizer's second stage
``reset_hold`` together, so it closes two edges before ``rst`` ends.
``rck_rst_async`` sets the ``rck`` window flag and clears the echo at once,
also at power-up. Each port stays asserted for at least 16 cycles of its
clock and released for at least 16 between two of its resets. The first
flop of a synchronizer takes a change at the first edge after it or, when
it resolves late, at the second. The model runs five times:

.. table:: Runs of the reset model

   ========================= ==================== =========== ====================================
   Run                       Clocks               FIFO        Checks beyond the common ones
   ========================= ==================== =========== ====================================
   ``reset_init``            free                 miss FIFO   pointers of the miss FIFO
   ``reset_init_code``       free                 code FIFO   pointers of the code FIFO
   ``reset_init_fast_rck``   free, either faster  miss FIFO   pointers of the miss FIFO
   ``reset_init_real``       941 and 1,000 ps     none        rule at the ports, release edges
   ``reset_init_real_apart`` 941 and 1,000 ps     none        as ``reset_init_real``, ports apart
   ========================= ==================== =========== ====================================

With free clocks ``clk_core`` runs one or two edges between two ``rck``
edges, which covers any ratio from equal rates to a ``clk_core`` twice as
fast as ``rck``, and any change may resolve late. ``reset_init_fast_rck``
also lets ``rck`` run two edges between two ``clk_core`` edges. With the
real clocks the two periods are 16 and 17 time units of about 60 ps from
any start phase, and a change is taken late only at an edge that follows it
within one unit.

Every run checks that both sides clear or neither, that a reset overlap of
16 cycles of the slower clock initializes, that the ``rck`` side never
re-enters reset once its internal reset has ended, and that a handshake
ends within 40 ``clk_core`` cycles after both ports are released. Only the
runs with the real clocks check that ports that are apart give no
initialization and hold neither side past its own internal reset, and that
the ``rck`` side leaves reset by ``rck`` edge 13 after its port rises and
the core side by ``clk_core`` edge 24 after the later port rises.

``reset_init_real`` takes an ``rckN_rst_n`` that falls before the first
``clk_core`` edge after ``core_rst_n`` rises as overlapping it, as the
interface does (review row M8), and passes every check (run H3). There, when
that edge takes the release late, the window flag reaches the core side
while its window is still open, the core side commands, and the ``rck`` side
joins in its new window, so both sides initialize and the core side stays in
reset until the handshake ends. The copy ``reset_init_no_band``, which
counts that band as apart, fails on "no initialization without overlap".
``reset_init_real_apart`` lets ``rckN_rst_n`` fall only while ``core_rst_n``
is asserted or from the first ``clk_core`` edge after it rises, and passes
every check. The latest releases that it finds are at ``rck`` edge 11 and
``clk_core`` edge 14: copies with the bounds at 11 and 14, run by hand,
pass, and ``reset_init_rck_bound`` and ``reset_init_core_bound`` fail with
them at 10 and 13 (run H2).

``retry.m`` has two devices with their own ``rck`` and one ``clk_core``,
register by register as in ``retry_control`` and ``retry_merge``. It runs
twice. ``retry`` has no reset and numbers words modulo 3, to check the order
of requests. ``retry_resets`` resets the ``rck`` side of device 0 alone, any
number of times, and keeps one sequence number, to check the counts. Its
invariant is that ``phy_alt_valid`` is high while a retry that was not
cancelled is out, and that a cancelled retry is counted as returned once the
cancel is over.

The models leave out the following:

* In ``reset_init.m`` the crossing state is one Gray-pointer FIFO of 2
  entries, with the other FIFO empty. The status counters, the issue and
  accept counts, the configuration handshake and the ``phy_code`` registers,
  which the same ``core_clear`` and ``rck_clear`` clear, are not modelled,
  nor are the two asynchronously set in-reset flags, which the handshake does
  not read. Pointer synchronizers start equal to their pointers. The reset
  overlap is counted in cycles of the slower clock. Both clocks always run,
  so the case of an ``rck`` that starts late is not checked, and a port acts
  on its flops with no wire delay.
* In ``retry.m`` the miss FIFO is cut from 32 entries to 2. Device 0 may have
  2 unaccepted misses and 2 retries in flight, and device 1 one unaccepted
  miss and no alternate-code state. Counts wrap at 8. The core reset and the
  registers of the partition's north boundary are left out: a transfer from
  the link register into the pending place takes one edge. An ``rck`` reset
  lasts at least 3 ``rck`` cycles, and the next one comes after the cancel of
  the last is over. The clocks interleave freely, and then one synchronizer
  stage stands for both. From the rise of ``rck0_rst_n`` until the cancel and
  the scheduler's gap are over, edge m of ``clk_core`` can come before edge n
  of ``rck0`` only where some phase of the 941 and 1,000 ps periods allows
  it, and the issue and accept counts cross through both stages.

Both models assume what the block cannot check: the scheduler keeps its
limit of unaccepted misses and its gap of 8 ``clk_core`` cycles after
``rckN_rst_n`` rises, a read issued after an acceptance returns after the
freed FIFO place has crossed back, a cancelled retry returns untagged, and a
retried burst returns once ``phy_alt_valid`` has been high with its issue
counted. After an ``rck`` reset ``phy_alt_valid`` can rise up to about
1.5 ns after the earliest acceptance that the gap allows, so such a burst
must not return sooner. ``model/murphi/run.sh`` also runs 23 changed copies
of the models, one per finding and per check, release 3.0's join and cancel
rules among them, and requires each to fail on its check. The changed
copies run on one thread, so that each reports its shortest case.

Hand-off
--------

``make handoff`` builds the hand-off views from the routed layout: GDS,
netlist and SPEF per corner of both levels, LEF and Liberty of both levels
for the slow, typical and fast corners, the constraints of each mode with
their figures written in, and the trunk report as a table. A manifest names
each file with its level, corner and mode and the commit it was built from.
Their use by the chip team is described in "Integration notes".
