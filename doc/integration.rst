Integration notes
=================

``edc_monitor`` is delivered as a hard block that serves four GDDR7 x32
devices, one quarter of the memory bus, and the chip places four copies.
Inside, the four partitions ``u_channel0`` to ``u_channel3`` (one per device)
stand in a row along the south edge, the eight histogram SRAMs stand in
mirrored pairs above them, and the AXI, retry and clock logic sits in the
north band. These notes say what comes with the block and what the chip must
do around it. Port behaviour and registers are given in "Interface and
behaviour", sizes, clocking and budgets in "Specification and physical
plan".

Every figure names the run that made it (see "Runs"), in a Source column or
in brackets, so that it can be refreshed from the final run. All of them
come from the layout of run R2, which is R1 rebuilt byte for byte.

Views
-----

``make handoff`` builds every view from a clean checkout into
``build/views/edc_monitor`` (and the partition's into
``build/views/edc_channel``).

.. table::

   ============================ ====================================================
   View                         Contents
   ============================ ====================================================
   GDS                          ``edc_monitor`` with the four ``edc_channel``
                                copies and the eight SRAMs merged in.
   LEF                          Abstract of ``edc_monitor``: outline, pins, routing
                                blockages on M1 to M7, supply pins.
   Liberty                      Timing view of ``edc_monitor`` for the slow, typical
                                and fast corners, each written with that corner
                                alone loaded and from constraints without a
                                driving cell on the inputs.
   Netlist                      Verilog of both levels after routing.
   SPEF                         Parasitics of both levels per corner.
   SDC                          One file per mode, ``func`` and ``shift``.
   Trunk report                 Each regional gate's place, insertion delay and
                                sink skew, and the insertion delay and skew of
                                every clock (``make clock-report``, in
                                ``build/clockrep``).
   ============================ ====================================================

Outline and pins
----------------

The outline is 671.035 x 114.398 um with its origin at the south-west
corner. The partitions (152.331 x 52.105 um each) are placed at x = 18.144,
178.848, 339.552 and 500.256 um, 3.24 um above the south edge, and the SRAMs
start at y = 63.744 um. Every signal pin is on the die edge, on M3 (18 x
38 nm) or M5 (24 x 84 nm), the two layers alternating along the edge.

.. table:: Pins by interface (R2 layout, ``final.def`` and the LEF view)

   ======================== ===================================== ====== ================ =====
   Interface                Ports                                 Edge   x (um)           Pins
   ======================== ===================================== ====== ================ =====
   PHY, device 0            ``phy0_*``, ``rck0``, ``rck0_rst_n``  south  19.5 to 169.1    1,761
   PHY, device 1            ``phy1_*``, ``rck1``, ``rck1_rst_n``  south  180.2 to 329.8   1,761
   PHY, device 2            ``phy2_*``, ``rck2``, ``rck2_rst_n``  south  340.9 to 490.5   1,761
   PHY, device 3            ``phy3_*``, ``rck3``, ``rck3_rst_n``  south  501.6 to 651.2   1,761
   Scan in, partition N     ``scan_in[8N+7:8N]``                  north  19.7 to 24.3,    32
                                                                         160.7 um per N
   Scan out, partition N    ``scan_out[8N+7:8N]``                 north  157.6 to 167.2,  32
                                                                         160.7 um per N
   AXI4-Lite                ``s_axi_*``                           north  275.8 to 334.2   106
   Clock, resets, phase     ``clk_core``, ``cfg_phase``,          north  335.5 to 340.5   4
                            ``cfg_rst_n``, ``core_rst_n``
   Scan, top                ``scan_en``, ``scan_in[35:32]``,      north  342.1 to 354.7   9
                            ``scan_out[35:32]``
   Scheduler                ``sched_retry_*``                     north  356.3 to 414.7   38
   Supply                   ``VDD``, ``VSS``                      M7     whole outline    124
   ======================== ===================================== ====== ================ =====

A device's PHY pins lie under its own partition. The data, shadow and code
pins of pin 0 are at the west end, in 32 slices of about 4.6 um, and the
shared pins (``tap_valid``, ``tap_retry``, ``tap_edc``, ``alt_valid``,
``alt_offset``, ``scan_bin``, ``rckN`` and ``rckN_rst_n``) are at the middle
of the span, x = 92.4 to 96.2 um for device 0 and 160.704 um further east for
each next device.

Supply grid
-----------

The block has one supply, VDD and VSS. Its pins are the M7 straps, 62 of
each net, 0.544 um wide, with VDD centred at x = 3.698 + 10.8 k um and VSS
at x = 3.026 + 10.8 k um (k = 0 to 61), all running from y = 1.071 to
113.139 um.

.. table:: Supply layers of the top (grid script of the top)

   ====== =========== =========== =========== ===========================================
   Layer  Direction   Width (um)  Pitch (um)  Joins
   ====== =========== =========== =========== ===========================================
   M1, M2 east-west   0.018       row         Cell rails.
   M5     north-south 0.12        5.4         Rails to M6. The partitions' own M5 straps
                                              are their supply pins.
   M6     east-west   0.288       5.4         Crosses the partitions and joins their M5
                                              pins and each SRAM's M5 straps.
   M7     north-south 0.544       10.8        The block's supply pins.
   ====== =========== =========== =========== ===========================================

Each SRAM has a grid of its own, M5 straps at 2.16 um pitch that join its M4
supply pins to the M6 straps. M8 and M9 are left to the chip. The chip grid
joins the block with M8 straps running east to west across the M7 pins, with
a V7 via at every crossing of a strap and a pin of its own net. The LEF
blocks M1 to M7 over the whole outline, so the chip's signals cross the
block on M8 and M9 only.

The sign-off IR drop (run S8) and ``make power-ir`` feed every M7 strap
along its whole length, which is the sign-off command's default when no
power sources are given. That assumes that the chip grid holds every point
of the M7 straps at the supply. With sources only at the crossings of a chip
grid of 1 um M8 straps in VDD and VSS pairs 1 um apart
(``make power-ir-grid``), the
top's drop depends on where the crossings fall:

.. table:: Top's static drop by chip-grid pitch, default activity, typical corner

   ==================== ================= ================= ======
   Sources              Worst VDD / VSS   Offsets over 1.5% Source
   ==================== ================= ================= ======
   Every M7 strap       0.467% / 0.489%   --                G1
   M8 at 30 um pitch    1.195% / 1.171%   none of 30        G1
   M8 at 36 um pitch    1.613% / 1.593%   3 of 18           G1
   M8 at 40 um pitch    2.002% / 1.969%   5 of 20           G1
   M8 at 60 um pitch    4.241% / 4.514%   all 15            G1
   M8 at 80 um pitch    7.527% / 7.733%   all 20            G1
   ==================== ================= ================= ======

The limit of the top's grid is 1.5%. The chip grid must therefore cross the
block with M8 straps of each net at most 40 um apart, the northmost at
y = 82 um or above and the southmost at y = 36 um or below (block
coordinates). A 30 um pitch keeps this wherever the block lands. The worst
pins are the clock buffers of the north band above the clock hub, near
x = 335 um, y = 105 um. The rule is read off the sweep of run G1 and was not
tried on other placements. The chip must also hold its own drop to the
crossings within the chip's budget, which none of these figures include.

Clocks
------

.. table:: Clock entry points (R2 layout; capacitance from the slow Liberty view)

   ============ ====== =========== ===== ============ ==================
   Port         Edge   x (um)      Layer Period       Pin capacitance
   ============ ====== =========== ===== ============ ==================
   ``clk_core`` north  335.532     M5    941 ps       5.22 fF
   ``rck0``     south  94.332      M5    1,000 ps     4.54 fF
   ``rck1``     south  255.036     M5    1,000 ps     4.54 fF
   ``rck2``     south  415.740     M5    1,000 ps     4.54 fF
   ``rck3``     south  576.444     M5    1,000 ps     4.54 fF
   ============ ====== =========== ===== ============ ==================

``clk_core`` comes from the memory-clock PLL. ``rck0`` to ``rck3`` come from
the four PHYs, one per device, and are asynchronous to ``clk_core`` and to
each other. Each clock enters at one pin. The latency below is the
clock-tree path of the Liberty views, from the port to the registers, at
20 ps input transition. The chip should balance its own trees against these
figures.

.. table:: Insertion delay from the port in ps, min to max, rising edge (Liberty views of the R2 layout)

   ============ ================= ================= =================
   Clock        Slow              Typical           Fast
   ============ ================= ================= =================
   ``clk_core`` 270.2 to 335.3    200.7 to 244.8    156.3 to 199.7
   ``rckN``     126.7 to 146.8    95.6 to 112.0     77.9 to 92.4
   ============ ================= ================= =================

With the 5% derates of the constraints, the slow corner gives 362.4 ps at the
latest ``clk_core`` flop or SRAM pin (limit 595 ps) and 97.5 ps of skew
(limit 100 ps), and 162.9 ps from a partition's ``rck`` pin (limit 350 ps)
(run C1).

The block makes ``clk_cfg`` itself as every second ``clk_core`` pulse, so
the AXI master runs on ``clk_core`` and uses ``cfg_phase`` to know which
edges are ``clk_cfg`` edges. It samples and drives the AXI port only on an
edge that follows a cycle with ``cfg_phase`` high.

The PHY port is timed from the mean ``rck`` arrival at the port registers
inside the partition, and the Liberty view carries that arrival as the clock
latency of each device's PHY pins. That arrival is counted from the
partition's ``rck`` pin. Flat timing shows the real registers 27 ps later at
the slow corner (13 ps at the fast one), since the top adds its port driver
and wire, and the PHY ports meet timing against either reference (run C1).

Inside the block ``clk_core`` runs from its port to a hub in the SRAM band at
(335.0, 84.8) um. From there an H-tree reaches the four partitions, and the
hub drives the histogram gate, the ``clk_cfg`` divider gate and the ungated
top registers. Each gate's enable is a register placed beside it. The chip
drives none of the enables, and ``scan_en`` opens every gate.

.. table:: Regional clock gates (trunk report, run C1; insertion slow / fast)

   ===================================== ================ ========================= ================ ==============
   Gate                                  Place (um)       On while                  Sinks            Insertion (ps)
   ===================================== ================ ========================= ================ ==============
   ``u_channelN/u_core_gate``            (94.12, 54.00)   core reset, training on,  2,055 flops      183.0 to 193.9
                                         and 160.7 per N  hits waiting, codes to                     / 113.2 to 120.7
                                                          send, lane work
   ``u_clock_control.u_hist_gate``       (333.99, 84.24)  core reset, records       2,027 flops,     212.8 / 111.0
                                                          waiting, an AXI access,   8 SRAMs
                                                          a clear sweep, a bank
                                                          slot in use
   ``u_clock_control.u_cfg_gate``        (335.99, 84.24)  every second cycle, every 143 flops        237.2 / 124.7
                                                          cycle in ``cfg_rst_n``
   ===================================== ================ ========================= ================ ==============

Of the ``clk_core`` flops, 82.9% are behind a regional gate (run C1). In
``shift`` every clock root takes the 100 MHz scan clock.

Resets
------

.. table::

   ================ ========= ============================================
   Port             Clock     Minimum length
   ================ ========= ============================================
   ``core_rst_n``   clk_core  16 ``clk_core`` cycles, all clocks running
   ``cfg_rst_n``    clk_cfg   16 ``clk_cfg`` cycles, all clocks running
   ``rckN_rst_n``   rckN      16 ``rckN`` cycles, all clocks running
   ================ ========= ============================================

All resets are active low with asynchronous assertion and may be driven
straight from the chip's reset logic. At power-up the chip should:

#. Start ``clk_core`` and all four ``rck`` clocks.
#. Assert ``core_rst_n``, ``cfg_rst_n`` and all four ``rckN_rst_n``
   together.
#. Hold them until every clock has run for 16 of its cycles, so that each
   partition's crossing state is initialized. 32 ns is enough for every
   port, even with ``clk_cfg`` at half rate.
#. Release them, and wait 64 ``clk_core`` cycles after the last one rises
   before relying on any output. The first AXI transfer may come in the
   first ``clk_cfg`` cycle after the AXI reset ends.

A PHY may reset its own ``rck`` domain alone, for example after retraining.
The block then keeps ``phy_code``, sends all 64 codes again, and cancels the
device's outstanding alternate codes. Resets that overlap by less than 16
cycles of the slower clock count as resets of each side alone. The effect of
each reset alone is given in "Interface and behaviour", section "Reset of
one domain alone".

Scan
----

The top has ``scan_en``, ``scan_in[35:0]`` and ``scan_out[35:0]``. Bits 0 to
31 are the partitions' chains (partition N's chain k on bit 8N + k), and bits
32 to 35 the top's own ``clk_core`` chains, which the ``clk_cfg`` flops join.
Each chain keeps to one clock domain, and no synchronizer or reset
synchronizer flop is on a chain.

.. table:: Chains (``make scan-shift`` on the routed netlists, run C1)

   ========================== ========== ======== ===========================
   Chains                     Clock      Flops    Output
   ========================== ========== ======== ===========================
   partition chain 0          rckN       1,124    as shifted in
   partition chains 1 to 3    rckN       1,125    inverted
   partition chains 4 to 7    clk_core   551      inverted
   top chains 32 and 34       clk_core   714      as shifted in
   top chains 33 and 35       clk_core   715      inverted
   ========================== ========== ======== ===========================

In ``shift`` every clock root runs at 10 ns, ``scan_en`` is 1 and the resets
are held inactive, so one load of the longest chain takes 11.25 us.
``scan_en`` must be 0 in functional operation, and it also opens every clock
gate. Shift was run on every chain with ones, zeros and a random stream;
capture was not run.

PHY, controller and scheduler
-----------------------------

The block relies on these rules and checks none of them. Each is given in
full in the section of "Interface and behaviour" named beside it.

* The PHY applies ``phy_code`` and ``phy_scan_bin`` exactly 8 ``rck``
  cycles after the block drives them ("PHY latency").
* The PHY applies ``phy_alt_offset`` only to bursts that it returns with
  ``phy_tap_retry`` set, and only while ``phy_alt_valid`` is high ("PHY
  latency").
* A retried burst reaches the tap at least 31 ns after the EDC beat of the
  miss that it retries, and a burst whose retry a reset cancelled comes back
  without ``phy_tap_retry`` ("PHY latency").
* The memory controller numbers each device's words as the block does, from
  0 after each reset of that device's ``rck`` domain ("Sequence numbers").
* The scheduler keeps at most 32 misses of a device unaccepted at the retry
  port, for example by holding at most 32 reads of a device in flight beyond
  its oldest unaccepted request. A miss beyond that is dropped and sets the
  device's ``miss_drop`` bit ("Retry and alternate code", "Scheduler retry
  port").
* The AXI master has one read outstanding at a time and allows a
  ``HIST_DATA`` read to hold ``rvalid`` low for about 12 ``clk_cfg`` cycles
  ("AXI4-Lite registers"). Software clears the histogram with training
  stopped ("Histogram").

The port budgets are 650 ps of input and output delay on each PHY port
(``rck``), 470 ps on the scheduler port (``clk_core``) and 847 ps on the AXI
port (``clk_cfg``), as "Specification and physical plan" derives them. The
testbench measures the retry request 9.56 ``clk_core`` cycles after the last
EDC beat (at most 14) and the alternate code 11.35 ns after it (at most
22 ns) (run S8).

Power
-----

Power was analysed in ``func`` at the typical corner (0.70 V), on two kinds
of activity.

.. table:: Power and static IR drop in ``func``

   ===================== ============= =========== ======== ========== ============= ===========
   Activity              Partition     Top cells   SRAMs    Block      Top drop      Source
                         (each)                                        VDD / VSS
   ===================== ============= =========== ======== ========== ============= ===========
   Sustained workload    12.3 mW       --          --       57.6 mW    0.41% (worst) S7, S8
   of the testbench
   Clocks at full rate,  15.91 mW      9.29 mW     24.0 mW  96.9 mW    0.467% /      C1, G1
   data 0.09 a cycle                                                   0.489%
   ===================== ============= =========== ======== ========== ============= ===========

The default activity runs gated branches at full rate, so it gives 29% more
power in the partition than the workload. Each SRAM counts with its own
figure of about 3.0 mW, above the 1.5 mW floor of the analysis. The
partition's own drop is 0.40% on the workload (run S7). The drops of the two
levels add at the partition's cells, and the limit is 3% per rail, 1.5% in
each level. Power in ``shift`` was not analysed.

Known limits
------------

* Gate-level simulation of the top stands open on a ``tool:`` row: the test
  ``rck_late`` fails from one random two-state start (seed 2) in the
  sign-off command's build, because a reset synchronizer flop in the
  partitions starts at its asserted value while ``rck`` is stopped. Silicon
  clears on the level, and all nine tests pass four-state in the simulator
  on both netlists (``make gate-sim`` in the ``make signoff`` of run S8).
* The SRAM timing comes from the kit's typical-only ``fakeram_256x64`` model
  with a 10% derate, so every timing figure through an SRAM and the SRAM
  power are estimates. The kit has no layout of the SRAM, so the GDS keeps it
  as an empty cell and the chip's DRC and LVS see nothing inside it.
* The Liberty views are written from the layout's ``func`` constraints with
  ``scan_en`` free. They carry no power data, so the chip takes the block's
  power from the table above or from the netlists. The model writer leaves
  out path exceptions with ``-through`` or ``-to``, so the view may be
  tighter than the netlist.
* The LEF shows pins, supply straps and one blockage over the whole outline
  on each of M1 to M7, and nothing of the partitions or SRAMs.
* Thin margins: ``clk_core`` skew 97.5 of 100 ps and ``clk_cfg`` skew to its
  partners 74.3 of 80 ps (run C1), and the partition's hold at its
  ``scan_in[2]`` port, +5.7 ps against a zero minimum input delay (run S7;
  +29.8 ps flat, run C1).
* Not run: scan capture, power in ``shift``, the typical corner in flat
  timing, and slew, load and pulse width flat (run C1).
