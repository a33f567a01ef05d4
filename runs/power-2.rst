Power of the 3.0 base (runs B1 to B3, W2)
=========================================

Release 3.0 makes the three changes of the power plan ("Power" in the
specification) on a new base of both levels: a clock gate per hit FIFO
entry (P1), a clock gate per ``phy_code`` pin (P2) and spare flops with
tied clock pins (P3). Run W2 is the power of the sign-off command's runs of
the routed B3 layouts, on the same workload, corner, mode, SRAM model and
macro figures as release 2.1 (33,127.5 ns of the testbench's sustained
workload, typical corner, ``func``), split by ``scripts/power_breakdown.py``
as in run W1.

Layout runs
-----------

B1 was the first layout of the gated RTL on the 2.1 outlines. The partition
then started at 50.1% utilization (3,762.8 um2 of cells, against 4,072.8 in
2.1, because the 1,600 feedback muxes of the hit FIFO went), below the
specification's 54% within a point, so B2 took new outlines from the 3.0
netlists: 172 rows in the partition (53.9%) and 394 rows at the top
(52.0%), with the heights chosen so that the partition's north pins stay
on the top's M4 and M6 tracks and the top's M6 pairs clear them.

B2's partition run of the sign-off command ended in an error of its RTL
check: the hit FIFO's storage, an array written from eight gated clocks,
was read as a memory cell that the check cannot map
(``these cells are in no Liberty file ... $mem_v2``). B3 gives each entry
a word register of its own and passes that check (6 of 6). B2 and B3 have
the same layout apart from those registers' names.

.. table:: Flow report of the B3 layouts (slow corner setup, fast hold, ps)

   ========== ======== ======= ===== ============= ====================
   Level      Setup    TNS     Hold  Utilization   Note
   ========== ======== ======= ===== ============= ====================
   partition  -12.6    -1076.7 +16.5 53.9% / 76.4% scan_en paths of the flow's constraints only
   top        +43.8    0       +14.8 52.0% / 55.5%
   ========== ======== ======= ===== ============= ====================

Global routing left 2 overflowing gcell edges in the partition and 39 at
the top (M2 to M7, 6.5% of the top's resource used); the detailed router
finished both with no violation, and the sign-off DRC and routing checks
pass. The partition's flow figure is the scan enable's budget of the flow
constraints (``scan_en`` to the lanes' SE pins, 900 ps); the sign-off
command's timing of both modes gives +40.0 ps setup and +14.5 ps hold.

Power
-----

.. table:: Release 2.1 against 3.0 on the workload (mW)

   ================================ ======== ======== ========
   Part                             2.1      3.0      Change
   ================================ ======== ======== ========
   Each partition                   12.831   9.401    -3.430
   Four partitions                  51.32    37.60    -13.72
   Eight SRAMs                      5.590    5.590    0
   Top's own cells                  4.016    2.685    -1.331
   Block (``power_mw``)             60.93    45.88    -15.05
   ================================ ======== ======== ========

The block draws 24.7% less than release 2.1, within the 54.8 mW goal.

.. table:: Partition by unit (mW)

   ================================ ======== ======== ========
   Unit                             2.1      3.0      Change
   ================================ ======== ======== ========
   ``u_hit_fifo``                   2.011    0.103    -1.908
   ``rck`` tree                     2.247    1.595    -0.652
   ``u_code_output``                0.557    0.014    -0.543
   ``u_tap_capture``                2.944    2.780    -0.164
   ``u_crc_check``                  1.498    1.370    -0.128
   logic without a unit name        2.005    1.980    -0.025
   ``clk_core`` tree                0.272    0.286    +0.014
   other units                      1.297    1.273    -0.024
   Partition                        12.831   9.401    -3.430
   ================================ ======== ======== ========

.. table:: Partition by kind, as the sign-off command gives it (mW)

   ============= ======= =======
   Kind          2.1     3.0
   ============= ======= =======
   sequential    8.205   5.377
   clock         2.534   1.913
   combinational 2.093   2.111
   internal      9.130   6.310
   switching     3.650   3.041
   leakage       0.051   0.050
   ============= ======= =======

The 2,048 flops behind the 40 new gates draw 0.072 mW, and the gates
themselves 0.014 mW. Each hit FIFO gate's tree of eight buffers rounds to
0.000 mW, because the workload trains only part of the time. The
``rck`` tree has 106 buffers for 2,547 ungated sinks and 40 gates (2.1:
115 for 4,583 sinks). Tap capture and the CRC pipeline fall a little
because their share of the tree's wire is shorter in the lower outline.

.. table:: Top by part (mW)

   ================================ ======== ======== ========
   Part                             2.1      3.0      Change
   ================================ ======== ======== ========
   spare branch buffers             0.950    0        -0.950
   spare flops                      0.351    0.001    -0.350
   ungated tap tree                 0.510    0.484    -0.026
   histogram gate tree              0.236    0.235    -0.001
   other flops and logic            1.969    1.965    -0.004
   top's own cells                  4.016    2.685    -1.331
   ================================ ======== ======== ========

P1 and P2 together saved 3.10 mW per partition (hit FIFO -1.91, code
output -0.54, ``rck`` tree -0.65) against the 3.27 mW predicted. Shared out
by sinks, the tree's part gives P1 about 2.42 and P2 about 0.68 mW. P3 saved
1.33 mW at the top against 1.30 predicted, and the 44 partition spares
drew 0.04 mW before as predicted. The other 0.33 mW per partition came from
the tap capture and the CRC pipeline, whose share of the shorter tree is
less. Altogether the block came in 0.5 mW under the prediction (46.4 mW).

The spare-cost check on workload activity gives 0.000 mW of spare clock
power in the partition and 0.001 mW at the top (limit 0.2 mW each), and no
spare flop on any clock net.

Own power and IR check
----------------------

``make power-ir`` now runs both levels on the workload's training window
(540 to 840 ns, the steady part at full rate) and in ``shift`` on the scan
shift bench's activity, both on the routed netlists. It is a higher load
than the whole workload, which is what an IR check wants.

.. table:: ``make power-ir`` on the B3 layouts (typical corner)

   =========== ===== ======== ============ =============
   Level       Mode  Power    Drop VDD     Drop VSS
   =========== ===== ======== ============ =============
   partition   func  16.34 mW 0.499%       0.421%
   top         func  93.82 mW 0.495%       0.490%
   partition   shift 1.74 mW  0.045%       0.069%
   top         shift 19.92 mW 0.063%       0.064%
   =========== ===== ======== ============ =============

On the 2.1 layouts the same windows give 19.36 mW in the partition and
107.25 mW at the top in ``func``, and 1.69 and 19.80 mW in ``shift``. The
shift activity is light: register outputs toggle 0.144 (partition) and
0.113 (top) times a shift cycle, against about 0.5 for random scan fill,
and scan capture is not covered.

Not checked
-----------

The whole-workload dump of the gate-level simulation ran past an hour and
was not used; the own check's window covers 300 ns of it. Power at the
slow and fast corners was not analysed.
