Eight-lane derivative: synthesis, outline and first layouts
===========================================================

The derivative is the block built with ``TRACKING_LANES`` = 8 (``make
LANES=8``, everything under ``build/l8``). This record covers its first
synthesis, the outline derived from it and the layout runs K1 to K10 that
decided the partition's placement and the top's SRAM band. All runs used
8 threads.

First synthesis
---------------

Both levels were synthesized from the RTL of ``a59d44a``, which reads the
lane count from the macro ``EDC_TRACKING_LANES``. The 16-lane partition
synthesized from the same commit without the macro is byte for byte the
netlist of release 2.0.

.. table:: Size after synthesis

   ============================ ======== ========= ========== ===========
   Level                        Cells    Registers Area um2   Estimate
   ============================ ======== ========= ========== ===========
   ``edc_channel``, 8 lanes     22,204   6,372     3,630.5    21,000
   ``edc_monitor``, black box   11,427   2,870     7,244.8    14,000
   ``edc_monitor``, with views  11,995   2,870     --         14,000
   ============================ ======== ========= ========== ===========

The partition lands 5.7% above its estimate and far below its ceiling of
42,000 cells. It meets both clocks in synthesis' own estimate (0 ps to spare
at ``clk_core``). The top's black-box figure is the one CI takes; the
layout flow's synthesis reads the partition's timing view, whose cells it
counts into the area, so only its cell count is given.

Outline
-------

The partition keeps the width of 2.0 (152.331 um, 33 pin slices) and its pin
order. Its core height gives 54% starting utilization::

   3,630.5 um2 / 0.54 / 150.282 um = 44.74 um, nearest 166 rows = 44.82 um (53.9%)

The die edge stands 1.085 um above the core (1.075 um in 2.0), so that the
north pins, seen from the top's partition row at y = 3.24 um, fall on the
same offset from the top's M6 tracks as 2.0's: (3.24 + 46.985 - 0.016) mod
0.064 = 0.033 um. The die is 152.331 x 46.985 um, 7,157.3 um2 (limit
7,250).

The top keeps the width of 2.0 (671.15 um) and takes its height at 52% with
the partitions and SRAMs counted as placed area::

   (4 x 7,157.3 + 7,244.8) um2 / 0.52 / 669.114 um = 103.10 um, 382 rows = 103.14 um

The die is 671.15 x 105.237 um, 70,630 um2 (limit 71,500).

Partition placement, K1 to K7
-----------------------------

The physical plan puts each tracking lane above the slices of its own
pins. K1, with the 2.0 settings, put all eight lanes in the middle: the
lanes' registers centre between x = 71.6 and 78.3 um, and at most half of a
lane's registers stand over its own slices. The placer follows the lanes'
wiring to the collector, the code FIFO and the window control in the middle,
which outweighs their wiring to the hit FIFO.

K2 to K7 fenced each lane over its slices (``flow/edc_channel/lane_regions.tcl``,
``make LANES=8 LANE_FENCES=1``). A fence holds the lane's registers and the
logic that feeds only them (566 to 599 cells a lane). The placer keeps other
cells out of a fence, so each is sized to its cells.

.. table:: Partition runs at global route (slow corner, flow constraints)

   ==== ============================================== ============ ================= ========
   Run  Lanes                                          Setup ps     TNS ns            Overflow
   ==== ============================================== ============ ================= ========
   K1   no fences                                      -17.4/-22.0  -3.1/-10.8        0
   K2   fences at 60% through the flow                 -24.8/-44.2  -7.2/-73.3        34
   K3   fences at 60%, global placement only           -37.8/-36.7  -9.0/-27.7        39
   K4   fences at 35%, global placement only           -28.3/-27.2  -11.7/-22.1       19
   K5   fences at 60% in the north half                -26.0/-28.3  -2.9/-7.4         62
   K6   as K4, placement density 0.62                  -27.3/-28.9  -9.8/-24.2        12
   K7   as K4, fences 2.5 um inside their slices       -38.2/-36.7  -19.7/-44.9       16
   ==== ============================================== ============ ================= ========

Figures are ``clk_core``/``rck``. The worst paths at this stage run from
``scan_en``, which the flow constraints leave free. With the fences, 88 to
100% of each lane's registers stood over its slices (K3), but the overflow
gathered at the middle slice and at the slice boundaries, where the wires
from the spread lanes to the middle logic cross the M5 straps, and wire
usage rose from 29.8% to 36 to 39%. Repair buffers join no fence, so K2,
which kept them through repair, was the worst on ``rck``.

The partition therefore goes without fences. K1 routed without violations
and reached +8.3/+1.8 ps setup and +7.0/+15.2 ps hold in the flow's final
report. The sign-off command's slack, electrical and clocks groups passed on
it (setup +38.7 ps, hold +9.0 ps). Rebuilt from its settings, K1's routed
DEF came out byte for byte the same.

Top SRAM band, K8 to K10
------------------------

The top's floorplan script stands the SRAMs 8.5 um above the partitions, as
in 2.0. At the derivative's height this leaves a north band of 3.4 um.

.. table:: Top runs at global route

   ==== =============== ============ ========== ========
   Run  SRAM band gap   Setup ps     Hold ps    Overflow
   ==== =============== ============ ========== ========
   K8   8.5 um          +35.9        +19.1      38
   K9   10.0 um         +31.5        +20.0      22
   K10  11.5 um         +52.4        +17.5      29
   ==== =============== ============ ========== ========

The overflow sits at the controller columns between the middle SRAM pairs
(x = 297 and 363 um) and at the arbiter, on M2, M4 and M6, where 2.0's base
top had 28 overflowing edges at global route and routed clean. K9 has the
fewest, so the derivative takes a gap of 10 um, which leaves a north band of
1.7 um; the north ports' logic stands beside the SRAM pairs.
