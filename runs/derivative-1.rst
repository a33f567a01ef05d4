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

The first outline put the die edge 1.085 um above the core (46.985 um), so
that the north pins met the top's M6 tracks as 2.0's do. The top's router
then left 15 shorts on M6 and 4 spacing faults on M5 at those pins (run K9,
below): the M4 tracks did not match. The die is now 46.921 um, which
differs from 2.0's 52.105 um by 27 times 0.192 um, the common pitch of the
top's M4 and M6 tracks. It is 7,147.5 um2 (limit 7,250).

The top keeps the width of 2.0 (671.15 um) and takes its height at 52% with
the partitions and SRAMs counted as placed area::

   (4 x 7,147.5 + 7,244.8) um2 / 0.52 / 669.114 um = 102.99 um, 381 rows = 102.87 um (52.1%)

The die is 671.15 x 104.967 um, 70,450 um2 (limit 71,500). Runs K8 to K10
used the first outlines (46.985 um and 382 rows).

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
report, and rebuilt from its settings its routed DEF came out byte for
byte the same. K11, at the final outline, placed the same way and came out
better: -11.2/-2.5 ps at global route with 4 overflowing edges, and
+18.9/+24.7 ps setup and +17.0/+16.7 ps hold after routing, with no
violation.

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

Top routing, K9, K11 and K12
----------------------------

K9 routed with 19 violations, all at the partitions' north edge: 15 shorts
on M6 and 4 spacing faults on M5, where the top's wires reach the north
pins. The partition's outline was then set on the M4 and M6 pitch (see
Outline). K11, with that partition and the 381-row top, left 19 shorts on
M6 at the same pins, now between the pins' access wires and VSS: the top's
M6 supply pairs (pitch 5.4 um) put a VSS strap over y = 50.049 to 50.337
um, across the partitions' north edge at 50.161 um. In 2.0 the pair starts
0.104 um above the edge. K12 moves the M6 pairs up by 0.216 um
(``PDN_M6_OFFSET`` = 0.729 um), which restores that clearance.

.. table:: Top runs to the routed layout (flow report, slow setup and fast hold, ps)

   ==== ================================ ======= ====== ======== ========= ============
   Run  Change                           GRT     Final  Hold     Overflow  Violations
   ==== ================================ ======= ====== ======== ========= ============
   K9   SRAM band 10 um                  +31.5   n/r    +20.0    22        19
   K11  partition 46.921 um, 381 rows    +28.9   n/r    +19.9    22        19
   K12  M6 pairs 0.216 um higher         +49.9   +52.2  +17.7    41        0
   ==== ================================ ======= ====== ======== ========= ============

Release 2.1's sources, K13 and K14
----------------------------------

Up to K12 both levels came from the committed RTL, which is that of 2.0.
The interface has ``STATUS[17]`` from release 2.1 on, so from K13 the
derivative takes 2.1's sources, the committed RTL with ECO 2's patch
(``build/eco2/src``). The partition's netlist is byte for byte the same,
so its layout stays that of K11. The top synthesizes to 11,012 cells and
2,871 registers (7,238.4 um2) with the partition as a black box, and the
outline stays at 381 rows.

K13 routed clean, but the spare check failed it: the tree builder had put
two buffers of the remote spare flops' branch, which now hangs on the
``clk_core`` port, in the row stretch west of ``u_channel0``, 34 to 36 um
from the nearest spare (reach 22 um). K14 removes the rows west and east of
the partitions (``PARTITION_BAND_SIDE_ROWS`` = 0).

.. table:: Top runs on release 2.1's sources (flow report, ps)

   ==== ================================ ======= ====== ======== ========= ============
   Run  Change                           GRT     Final  Hold     Overflow  Violations
   ==== ================================ ======= ====== ======== ========= ============
   K13  2.1 sources                      +32.1   +34.7  +18.9    24        0
   K14  no rows beside the partitions    +39.3   +48.8  +17.3    34        0
   ==== ================================ ======= ====== ======== ========= ============

K14 is the derivative's top. It has 33,287 cells, 17,352 of them buffers
(7,036 at the PHY ports), and a placed utilization of 55.6%. Its own
registers' ``clk_core`` arrivals average 298.2 ps at the slow corner,
against 329.6 ps in 2.0, with five cells in the hub's delay chain.

