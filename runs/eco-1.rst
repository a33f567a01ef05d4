ECO 1: SLVERR for writes to read-only registers
===============================================

Release 1.1 changes one rule of the AXI4-Lite registers: a write accepted
at a read-only address (``ID``, ``STATUS``, ``HIST_DATA``, every
``STAT_WORDS`` and ``STAT_MISSES``) answers SLVERR and still changes
nothing ("Interface and behaviour", section "AXI4-Lite registers"). The
1.0 views were already with the chip, so the change went in as an ECO on
the routed 1.0 top (``make final-eco``, ``mk/eco.mk`` and ``flow/eco/``).
The partitions, their GDS, LEF and Liberty are those of 1.0.

The RTL change is ``eco/eco1/rtl.patch``, one term in the next state of
``s_axi_bresp``. The bench change is ``eco/eco1/bench.patch`` (the test
``read_only_writes`` and the ``axi`` test's expectations) and
``eco/eco1/mutant_tests.patch`` (two tests for top mutants 3 and 103).
make applies them to a copy under ``build/eco1/src``, so the 1.0 sources
and databases stay as they were: the clean run of ``b08c273`` (S13 to S15)
built a 1.0 top ``6_final.odb`` identical to that of run S12, and an ECO
database identical to the one of an earlier build of the same inputs.

Cone
----

The changed register is ``u_axi_registers.s_axi_bresp[1]`` (bit 0 stays
0). Its fan-in in the resynthesized patched netlist, back to registers
and ports, is 34 cells with 27 sources: the write address, held or taken
from ``s_axi_awaddr``, the valid and held flags, and the register itself.

========================= =====
Cell                      Count
========================= =====
INVx1 (RVT / LVT)         10 / 7
AO32x1                    6
AND2x2, AND3x1            2, 2
OR3x1, OR4x1              2, 2
AO221x1, AO331x1, AO332x1 1, 1, 1
========================= =====

The same cone in the 1.0 netlist has 15 cells. Most of them also feed
the other write registers, so only two gates of the routed 1.0 top were
left driving nothing once the new cone took the register's D pin: the
OA332 gate ``_15421_`` and the inverter ``_15422_``. The stage removed
them.

Steps
-----

Each step writes a database (``build/flow/edc_monitor_eco1/work``). Times
are wall seconds on 8 threads (``times.tsv`` of run E1).

================================= ======== ======================================
Step                              Time (s) Result
================================= ======== ======================================
Synthesis of the patched RTL      11       11,500 cells, self-check proved
Cone (``cone.tcl``)               1        34 cells, 27 sources
Netlist edit, placement, global   1        34 added, 2 removed, 66 nets with
route (``apply.tcl``)                      other pins; 61 fillers cleared at
                                           (294.0, 111.5) um, every new cell
                                           within 2.6 um of it
Detailed route (``route.tcl``)    2        6, 1, then 0 violations; no antenna
                                           violation, no repair round
Fill and supplies (``finish.tcl``) 0       53 fillers, every supply pin joined
Final report and GDS merge        20       the flow's own step, as for 1.0
================================= ======== ======================================

The new cells sit in the north band between the AXI registers whose
outputs they read. Every other cell was locked while the detailed placer
legalized them. Only the nets whose pins changed lost their wires and were
routed again.

Bench
-----

``read_only_writes`` was written from the interface text. It brings
``STATUS`` to a non-zero value (hit drops of devices 0 and 2), trains for
four windows and stops the traffic, so that the counters are stable, then
writes each of the 11 read-only registers with strobes 1111, 0000 and 0101
and the inverse of its value, and checks SLVERR for each and every register
unchanged. It then accepts a write and a read of each read-only register
in the same cycle (SLVERR and OKAY with the old value; ``HIST_INDEX`` moves
on by exactly one for ``HIST_DATA``), checks that every read-write register
still answers OKAY with no strobe and changes nothing, and that out-of-map
writes still answer SLVERR. On the 1.0 RTL it fails at its first write::

  %Error: edc_monitor_tb.sv:263: Assertion failed in edc_monitor_tb.fail:
    [2301817] read-only write: write of 0x000 (ID) with wstrb 1111 answered 0,
    expected SLVERR (2)

The fault ``read_only_okay`` of the configuration copies the 1.0
``axi_registers.sv`` over the patched one and is caught by this test
(S15: ``faults`` 2 of 2). Five broken copies of the patched RTL, made by
hand outside the project, were each caught by the test's own checks; none
of them changed the statistics counters, so that comparison was only seen
failing on other registers. The lock check with this configuration passes
(``--only lock``, run in CI).

Frozen figures and goals
------------------------

The configuration ``signoff/edc_monitor_eco1.toml`` keeps ports, pins, pin
order, outline, placement and clock tree against the routed 1.0 top, with
the two removed gates under ``except``. Run S15 reports:

=============== ===== =====================================================
Figure          Value Goal
=============== ===== =====================================================
cells_added     34    at most 34, the patched netlist's cone
cells_removed   2     at most 15, the 1.0 netlist's cone
cells_resized   0
cells_moved     0
nets_rerouted   68    at most 95, the nets at the pins of both cones
=============== ===== =====================================================

The 68 nets are the 66 with changed pins and the two that went with the
removed gates. A DEF comparison of the 1.0 and ECO tops finds wiring
changes on exactly these nets, so the router moved no neighbour.

Timing before and after
-----------------------

==================================== ========= ========
Figure                               1.0 (S12) 1.1 (S15)
==================================== ========= ========
Setup, slow corner, worst            +67.7 ps  +67.7 ps
Hold, fast corner, worst             +15.5 ps  +15.3 ps
Setup, slow corner, ``clk_cfg``      +167.5    +167.5
Hold, fast corner, ``clk_cfg``       +14.9     +14.8
``s_axi_bresp[1]`` D, setup, slow    +593.0    +639.8
``s_axi_bresp[1]`` D, hold, fast     +28.1     +19.1
==================================== ========= ========

The first two rows are the sign-off command's. The others come from the
flow's final report and one path report at each corner, with the
extracted parasitics of each layout.

Metal-only and spare cells
--------------------------

This change could not have been metal-only, since the 1.0 layout has no
spare cells and the new logic took 34 cells in rows that held fillers.
With spares, the decode itself is small: the read-only words are 0, 2, 7
and 8 to 15, which about six two- and three-input gates make from the
write address bits, plus one gate into the response. We copy whole cones
because no tool here computes a minimal patch. For changes of this size the
next base layout should hold, in each of the top's three north-band
regions (west of the clock hub, at it, and east of it) and in the PHY strip
under each partition, 4 NAND2, 4 NOR2, 2 AOI21, 2 OAI21, 2 AOI22, 2 OAI22,
4 inverters and 2 MUX2 with their inputs tied, and two free flops per
region, which the tree builder then clocks.

Trunk, IR and flat timing
-------------------------

The own checks on the 1.1 top (C4) against those on 1.0 (C3):

=============================================== ============ ============
Figure (limit)                                  1.0 (C3)     1.1 (C4)
=============================================== ============ ============
``clk_core`` insertion (595 ps)                 331.6        331.6
``clk_core`` skew, overall (100 ps)             65.1         65.1
``clk_cfg`` skew to its core partners (80 ps)   66.2         66.2
Flops behind a regional gate (70%)              82.9%        82.9%
Flat setup, all paths, slow (0)                 +49.6        +49.6
Flat hold, all paths, fast (0)                  +13.9        +13.9
Flat hold, scheduler and AXI ports, fast (0)    +13.9        +13.9
IR drop, sign-off, top (1.5%)                   0.74% (S12)  0.74% (S15)
IR drop, own check, VDD / VSS (1.5%)            0.828/0.557% 0.828/0.557%
IR drop, 30 um chip grid, VDD / VSS (1.5%)      1.245/1.109% 1.246/1.109%
                                                (G2)         (G3)
=============================================== ============ ============

Unchecked
---------

- The sign-off DRC ran on 164 of the die's 816 windows. The ECO region was
  not picked for it on purpose, and the router's own check found no
  violation.
- The ECO copies the cone as synthesis made it. The gates that it shares in
  function with the 1.0 logic stay duplicated.
