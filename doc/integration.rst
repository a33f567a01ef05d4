Integration notes
=================

``edc_monitor`` is delivered as a hard block that serves four GDDR7 x32
devices, one quarter of the memory bus. The chip places four copies. These
notes say what comes with it and what the chip must do around it. Port
behaviour and registers are given in "Interface and behaviour"; sizes,
clocking and budgets in "Specification and physical plan".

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

The SRAM timing comes from the kit's typical-only ``fakeram_256x64`` model
with a 10% derate, so every timing figure through the SRAMs is an estimate.

Clocks
------

``clk_core`` (941 ps) comes from the memory-clock PLL and enters at the middle
of the north edge. The block makes ``clk_cfg`` itself as every second
``clk_core`` pulse, so the AXI master runs on ``clk_core`` and uses
``cfg_phase`` to know which edges are ``clk_cfg`` edges. It samples and drives
the AXI port only on an edge that follows a cycle with ``cfg_phase`` high.

``rck0`` to ``rck3`` come from the four PHYs, one per device, on the south
edge below each partition. They are asynchronous to ``clk_core`` and to each
other. The PHY port is timed from the mean ``rck`` arrival at the port
registers inside the partition; the Liberty view carries that arrival as the
clock latency of each device's PHY pins. That arrival is counted from the
partition's ``rck`` pin. Flat timing shows the real registers 27 ps later at
the slow corner (13 ps at the fast one), since the top adds its port driver
and wire, and the PHY ports meet timing against either reference.

In ``shift`` every clock root takes the 100 MHz scan clock.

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
straight from the chip's reset logic. At power-up, assert ``core_rst_n`` and
all four ``rckN_rst_n`` together and hold them until every clock has run for
16 cycles, so that each partition's crossing state is initialized. The
outputs are defined 64 ``clk_core`` cycles after the last reset rises.

A PHY may reset its own ``rck`` domain alone, for example after retraining.
The block then keeps ``phy_code``, sends all 64 codes again, and cancels the
device's outstanding alternate codes. Resets that overlap by less than 16
cycles of the slower clock count as resets of each side alone.

Scheduler obligations
---------------------

The scheduler port uses valid/ready on ``clk_core`` with 470 ps of input and
output delay. The scheduler may hold ``sched_retry_ready`` low as long as it
wants, but it must keep at most 32 misses of a device unaccepted. It can do
so by keeping at most 32 reads of a device in flight beyond that device's
oldest unaccepted request. A miss beyond the limit is dropped and sets the
device's ``miss_drop`` status bit, and no retry is requested for it.

Each request carries a mask of devices and each device's 8-bit sequence
number. The controller keeps the same word count per device as the block,
counting from 0 after each reset of that device's ``rck`` domain.

PHY and controller obligations
------------------------------

* The PHY applies ``phy_code`` and ``phy_scan_bin`` with a latency of exactly
  8 ``rck`` cycles. Window marks rely on this figure.
* A retried burst comes back with ``phy_tap_retry`` set. The PHY applies
  ``phy_alt_offset`` to tagged bursts only, and only while ``phy_alt_valid``
  is high.
* A retried burst must reach the tap at least 31 ns after the beat of the
  miss that it retries: 22 ns for ``phy_alt_valid`` at the bound, plus the
  8-cycle PHY latency and one cycle of margin. The block does not check this.
* A retried burst whose retry was cancelled by a reset of ``rckN_rst_n`` or
  ``core_rst_n`` must come back without ``phy_tap_retry``. These are the
  retries accepted by the scheduler before the reset ended. Otherwise the
  block counts the burst as the return of a later retry and drops
  ``phy_alt_valid`` early.

Scan
----

The top has ``scan_en``, ``scan_in[35:0]`` and ``scan_out[35:0]``. Bits 0 to 31
are the partitions' chains (partition N's chain k on bit 8N + k, chains 0 to
3 on ``rck`` and 4 to 7 on ``clk_core``), and bits 32 to 35 the top's own
``clk_core`` chains. Each chain keeps to one clock domain, and no
synchronizer or reset synchronizer flop is on a chain. ``scan_en`` must be 0
in functional operation; it also opens every clock gate.

Power
-----

The block has one supply, VDD and VSS, with pins on M7 straps over the whole
block. It was analysed with each SRAM at 1.5 mW or more and with the
activity of the sustained workload run. The IR-drop limit of the block is
3% per rail, split 1.5% inside each partition and 1.5% in the top's grid.
The chip grid must hold its own drop to the block's pins within the chip's
budget, which these figures do not include.

Estimates
---------

The cell counts, areas, clock figures, the share of ``clk_core`` flops
behind regional gates (82.9%) and the scan chain lengths are now measured
(README, runs/). The SRAM power and every timing figure through an SRAM
still rest on the kit's typical-only model. The latency figures
(10.6 core cycles and 14.9 ns) are planned figures; the testbench measures
them as ``bench_retry_latency_cycles`` and ``bench_alt_code_latency_ns``.
