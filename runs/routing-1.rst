First routing of both levels
============================

Run R1 took both levels from placement through the clock trees, global and
detailed routing, fill and GDS, on the RTL of commit bdbb6eb (unchanged up to
af4df82). The partition was routed first and its views were written from the
routed database with each corner's SPEF, one session a corner; the top was
then built against those views with its planned trunk. The figures are the
flow's own timing with the flow constraints (``scan_en`` free), one corner
loaded at a time, and extracted parasitics at the end.

================ ========= ================= ============ ============ ===========
Level            Stage     Slow setup (ps)   Slow TNS     Fast hold    Overflow
================ ========= ================= ============ ============ ===========
partition        CTS       -13.8 / -11.1     -4110/-1875  --           --
partition        GRT       -17.1 / -12.7     -6508/-3049  19.7 / 20.0  0
partition        final     +11.7 / +13.8     0            15.7 / 8.8   --
top              CTS       +20.5 (clk_core)  0            --           --
top              GRT       +24.4             0            --           22 edges
top              final     +26.5             0            15.3         --
================ ========= ================= ============ ============ ===========

Partition figures are clk_core / rck. The detailed router reported no
violation on either level.

The partition's misses at CTS and global route were all on ``scan_en`` into
the SE pins of ``rck`` flops. Its flow constraints give ``scan_en`` 470 ps
against ``clk_core`` and bound it into ``rck`` with the 900 ps crossing
bound, which leaves about 175 ps for the scan-enable tree. Repair spent
about 1,400 buffers on those paths. The top's constraints already bound
``scan_en`` into ``rck`` with a small input delay; the partition's should do
the same before the next run.

Clocks
------

Arrivals at register clock pins at the slow corner, without derates:

========= ================== ================ ===================
Level     Clock              Insertion (ps)   Spread (ps)
========= ================== ================ ===================
partition clk_core           166 to 178       12
partition rck                144 to 154       10
top       clk_core (own)     303 to 345       42 (SRAM pins incl.)
top       clk_cfg            316 to 319       3
top       partition pins     134 to 144       10
========= ================== ================ ===================

Adding the partition's own 172 ps, its registers sit at about 306 to 316 ps
from the top's ``clk_core`` port, within about 10 ps of the top's
registers and well inside the 595 ps limit. The PHY port registers lie
within 5.8 ps of their mean on both clocks. The measured mean ``rck``
arrival at those registers (slow 129.8 ps, typical 98.0 ps, fast 80.7 ps)
now feeds the top's virtual PHY clocks.

Trunk
-----

The top's ``clk_core`` runs from the north port to a hub buffer in the SRAM
band, then through fixed buffers of an H-tree to the four partition clock
pins, about 165 um a side with the two sides within 0.3 um. The histogram and
``clk_cfg`` gates are fixed at the hub. The SRAM clock pins were disconnected
before the tree and each got its own buffer afterwards, fed from the net of
the nearest histogram leaf: on a shared leaf net the 25 fF pin gave 150 ps
of slew and a late clock. The trunk landed on M6 and M7 by routing; no
command held it there.

A first top route after the partition was rebuilt showed 16 M5 shorts at
the partition's north pins, because the rebuild had made the partition
52.138 um tall and moved those pins off the top's M6 tracks. The partition
die is now fixed at 152.331 x 52.105 um.

Sign-off, partial
-----------------

``signoff run --only`` with placement, parasitics, electrical, slack,
corners, routing and clocks (and grid and macros at the top) passed on both
levels. Partition: setup +19.5 ps (slow), hold +5.7 ps (fast), clock skew
17.9 ps, port skew 10.7 ps. Top: setup +29.7 ps, hold +16.7 ps, skew 31.5 ps.

The partition's fast-corner hold of 5.7 ps is about what flat timing loses
inside a block (4 to 6 ps), so the next run raises the hold margin or
repairs hold after routing. Flat timing, equivalence of the routed
netlists, antenna, power, IR drop, DRC and LVS were not run in R1.
