Power breakdown of release 2.1 (run W1)
=======================================

Run W1 splits the power of the 2.1 sign-off runs S29 (partition) and S31
(ECO top) by unit, kind, clock and threshold voltage, with
``scripts/power_breakdown.py`` over each run's ``power/instances.tsv`` and
the DEF that the run judged. The figures are the sign-off command's, on the
sustained workload at the typical corner in ``func`` (33,127.5 ns of
workload). The top's own table holds its cells and the eight SRAMs; each
partition counts in the top's ``power_mw`` with its own run's figure.

.. code-block:: text

   python3 scripts/power_breakdown.py build/signoff/edc_channel/power/instances.tsv \
     build/flow/edc_channel/final.def
   python3 scripts/power_breakdown.py build/signoff/edc_monitor-eco2/power/instances.tsv \
     build/flow/edc_monitor_eco2/final.def

Block
-----

.. table:: Release 2.1 on the workload (mW)

   ================================ ======== ===========================
   Part                             Power    Source
   ================================ ======== ===========================
   Four partitions                  51.32    4 x 12.83, run S29
   Eight SRAMs                      5.59     run S31, ``macro_power_mw`` less the partitions
   Top's own cells                  4.02     run S31
   Block (``power_mw``)             60.93    run S31
   ================================ ======== ===========================

By kind, the sign-off command gives for the partition 8.21 mW sequential,
2.53 mW clock, 2.09 mW combinational, 9.13 mW internal, 3.65 mW switching
and 0.05 mW leakage. For the top's own cells and SRAMs it gives 1.88 mW
sequential, 1.94 mW clock, 0.19 mW combinational and 1.09 mW leakage, of
which 1.03 mW is SRAM leakage.

Partition
---------

.. table:: ``edc_channel`` by unit (mW)

   ======================================== ====== ======== ========= =====
   Unit                                     Cells  Internal Switching Total
   ======================================== ====== ======== ========= =====
   ``u_tap_capture``                        1,298  2.357    0.586     2.944
   clock tree (``rck`` 2.247, ``clk_core``) 192    0.808    1.725     2.533
   ``u_hit_fifo``                           1,633  2.010    0.000     2.011
   logic without a unit name (CRC trees)    19,007 0.986    1.012     2.005
   ``u_crc_check``                          618    1.242    0.256     1.498
   ``u_code_output``                        448    0.557    0.000     0.557
   ``u_retry_control``                      378    0.447    0.000     0.447
   ``u_status_counters``                    329    0.426    0.001     0.428
   repair buffers                           6,554  0.044    0.066     0.148
   ``u_window_control``                     88     0.117    0.000     0.117
   ======================================== ====== ======== ========= =====

.. table:: ``edc_channel`` flops and gates by clock (mW)

   ========================== ===== =====
   Clock                      Flops Total
   ========================== ===== =====
   ``rck``                    4,583 7.736
   ``clk_core`` ungated       323   0.435
   ``clk_core`` behind a gate 2,067 0.035
   ========================== ===== =====

A flop clocked on every ``rck`` edge draws about 1.2 uW whether its data
moves or not: the 200 x 8 storage flops of the hit FIFO and the 448
``phy_code`` flops hardly switch (their switching power rounds to 0.000 mW)
and still take 2.01 and 0.56 mW. The flops behind the regional gate, by
contrast, draw 17 nW each, because the gate is shut for most of the
workload. By threshold voltage the partition has 75.7% of its power in RVT
cells, 23.6% in LVT (the tree's BUFx12f) and 0.6% in SLVT; leakage is
0.05 mW.

The ten largest instances are all ``rck`` tree buffers (BUFx12f, LVT),
0.0215 to 0.0231 mW each.

Top
---

.. table:: ``edc_monitor`` own cells and SRAMs by unit (mW)

   ==================================== ====== ======== ========= ======= =====
   Unit                                 Cells  Internal Switching Leakage Total
   ==================================== ====== ======== ========= ======= =====
   ``g_bank[*]`` (SRAMs 5.590)          336    4.639    0.007     1.032   5.677
   clock tree                           179    0.783    0.960     0.001   1.744
   ``u_count_arbiter``                  1,908  0.725    0.000     0.002   0.727
   top-level registers and logic        8,929  0.495    0.137     0.019   0.651
   spare cells                          4,640  0.350    0.000     0.001   0.351
   ``u_retry_merge``                    153    0.191    0.000     0.000   0.191
   repair buffers                       9,645  0.034    0.066     0.022   0.123
   ``u_axi_registers``                  139    0.089    0.000     0.000   0.089
   port buffers                         7,206  0.011    0.009     0.009   0.029
   ``u_clock_control``                  5      0.009    0.002     0.000   0.010
   ==================================== ====== ======== ========= ======= =====

.. table:: ``edc_monitor`` clock buffers by tree (mW)

   ====================================== ======= =====
   Tree                                   Buffers Total
   ====================================== ======= =====
   spare branch (``clk_trunk_spare_out``) 77      0.939
   ungated tap (``clk_trunk_tap_out``)    31      0.510
   histogram gate output                  63      0.236
   ``clk_cfg`` gate output                8       0.059
   trunk cells                            11      0.17
   ====================================== ======= =====

The spare branch and its flops draw 0.95 mW (78 buffers with
``clk_trunk_spare``) and 0.35 mW (290 flops), 1.30 mW together, more than
the top's whole ungated register tree. By clock, the ungated ``clk_core``
flops (958) take 1.26 mW and the gated ones (2,204) 0.63 mW. The eight
SRAMs are the eight largest instances, 0.699 mW each; the clock trunk's
buffers follow at 0.022 to 0.026 mW.

What follows
------------

Three changes follow from the tables, each on flops that load rarely but
are clocked on every edge ("Power" in the specification): a clock gate per
hit FIFO entry, a clock gate per pin of ``phy_code``, and the spare flops
taken off every clock tree. The tap registers and the CRC pipeline load on
every ``rck`` cycle that carries a word, so gating them would save nothing
on the workload. Leakage is too small in the partition to repay a
threshold-voltage change.
