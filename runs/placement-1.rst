First placement of both levels
==============================

The partition was synthesized to 25,764 cells (6,927 registers) and placed
at 54% starting utilization in a core of 150.3 x 50.0 um. With scan flops,
the scan-enable tree and repair it ends at 28,919 cells and 64%. The top
was synthesized to 8,562 cells with the partition as a timing view written
from the placed partition, and placed in a core of 667.2 x 113.8 um at 52%
counting the partitions and SRAMs.

Worst setup slack after detailed placement, slow corner, ideal clocks:

========= ========= =========== =========== ===========
Level     Clock     P1 (ps)     P2 (ps)     P3 (ps)
========= ========= =========== =========== ===========
partition clk_core  +78.6       (same run)  (same run)
partition rck       +79.2       (same run)  (same run)
top       clk_core  -133.9      +66.0       +21.4
top       clk_cfg   +148.5      +146.0      +188.4
top       rck0..3   -950..-1116 +65.9       +6.1
top       rckN_phy  +199..+218  +207..+218  +193..+199
========= ========= =========== =========== ===========

Top, P1
-------

Every failing top path started at ``scan_en``. The flow's constraints leave
``scan_en`` free so that repair also covers shift paths, and gave it 470 ps
against ``clk_core``. It fans out to the partitions' ``rck`` registers,
whose edges have no fixed phase to ``clk_core``, so the timer found
alignments of a few picoseconds. The same input also drives a tree of
about 200 buffers at the top and another in each partition, which does not
fit in the 471 ps left by the 470 ps budget. Synthesis of the top saw the
same paths and relaxed the clock (its message FLOW-040).

We bounded ``scan_en`` into the ``rck`` domains with a 900 ps maximum delay,
as any other crossing, and gave it 150 ps outside. ``scan_en`` changes only
between shift and capture, with the clocks stopped, so this bounds the
paths without hiding a functional one. The shift mode's own constraints
time the same paths at 10 ns.

The post-placement check also listed eight unconstrained endpoints, the
partitions' reset pins. Their timing view gives each a check against the
partition's clock pin, and an unclocked reset input leaves that check
unconstrained although the 900 ps maximum delay covers the path. Each reset
port is now launched by its own clock, and the same bound still applies.

Top, earlier trial
------------------

Before P1, with the SRAM pairs placed above each partition, the SRAM
read-modify-write path measured -190 ps: the adder sat beside the count
arbiter, 135 um from the macro. With the pairs moved to the middle of the
SRAM band around the arbiter, that path is +26.8 ps and no longer the
worst. The path is still the top's tightest in logic depth (SRAM
clock-to-output of 240 ps, field select, 16-bit add, saturation and write
merge), so the bank's adder is being reworked to take the select off the
front.

Top, P3
-------

P3 is the top after the count arbiter got a queue per device and macro
(synthesis 12,713 cells, up from 8,562). The worst ``rck`` path at the top
is now a PHY tap input against the partition's timing view, at +6.1 ps:
the virtual clock ``rck0_phy`` carries 129.8 ps of latency, the port
register's setup in the view is 44 ps, and the top adds one port buffer.
This path is the plan's first risk (the tap lands with 35% of the cycle
left), so it is watched through the clock tree. ``clk_core`` is at +21.4 ps
on the SRAM read-modify-write path.

Not checked
-----------

No clock tree, routing, hold or parasitic extraction was run. The scan
chains were stitched but not simulated. The partition's timing views used
at the top rest on a trial clock tree, so the rck port latency at the top
(150.8 ps slow, 93.0 ps fast) is an estimate.
