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
in brackets, so that it can be refreshed from the final run. Release 2.1's
figures come from the clean sign-off run of commit ``69a4d45``: the
partition's sign-off (run S20), the 2.0 top's (run S21), the ECO top's (run
S22) and our own checks on the ECO top (run C7). A table or line that names
runs S18, S19 or C6 gives a figure of the 2.0 layout that release 2.1 keeps
(the partition, the base layers and every cell of the top), and one that
names S9, S10, C2 or G2 a figure of 1.0 and 1.1 that was not refreshed.

Release 3.1
-----------

Release 3.1 repairs six faults of release 3.0 on a new layout of both
levels ("Release notes"). Its ports, pin places, clocks, modes and
registers are those of 3.0, and the top's outline is unchanged. For the
chip, against 3.0:

* The reset rules: resets of ``core_rst_n`` and ``rckN_rst_n`` initialize
  partition N's crossing as "Resets" below gives it, and after resets that
  are not apart the PHY sends no valid word before the 16th ``rck`` edge.
* The scheduler accepts no retry request of device N in the 8 ``clk_core``
  cycles after ``rckN_rst_n`` rises, and a reset of ``rckN_rst_n`` cancels
  only the retries accepted before it rose ("PHY, controller and scheduler"
  below).
* A ``HIST_DATA`` read may hold ``rvalid`` low for up to 24 ``clk_cfg``
  cycles (3.0: normally 12), and training restarts after a core reset only
  when the clear sweep is over.
* The partitions are 152.331 x 49.801 um (3.0: 48.649 um high) and the
  SRAMs stand 1.08 um higher; nothing of either shows outside the block.
* The block draws 46.65 mW on the testbench's sustained workload (3.0:
  45.88 mW), 9.59 mW in each partition (3.0: 9.40 mW), run S37.
* ``clk_core`` loads its pin with 4.89 fF in the slow view (3.0: 5.18 fF),
  each ``rckN`` with 6.84 to 6.86 fF (3.0: 3.37 to 3.42 fF). The partition's
  ``rck`` pin drives two clock buffers of its tree directly.
* The clock insertion at the top is 326.5 ps to the latest ``clk_core``
  register or SRAM pin, with 66.5 ps skew (3.0: 329.9 and 69.8 ps), run
  C17.
* The views are the same set, written from the 3.1 layouts.

Release 3.0
-----------

Release 3.0 is a new base layout of both levels of the 16-lane block, with
ECO 2 (``STATUS[17]``) in the RTL and three power changes ("Specification
and physical plan", section "Power"). Its function, ports, pin order,
clocks, modes and registers are those of release 2.1, cycle by cycle. For
the chip, against 2.1:

* The outlines are lower. The partition is 152.331 x 48.649 um (2.1:
  52.105 um high) and the top 671.15 x 108.477 um (2.1: 114.417 um). Every
  pin keeps its x position and edge; the north pins of the top stand
  5.94 um lower with the edge.
* The block draws 45.88 mW on the testbench's sustained workload (2.1:
  60.93 mW), 9.40 mW in each partition (2.1: 12.83 mW).
  Power by rail and mode is in "Power" below.
* ``clk_core`` loads its pin with 5.18 fF in the slow view (2.1: 5.17 fF),
  each ``rckN`` with 3.37 to 3.42 fF (2.1: 4.53 to 4.55 fF).
* The clock insertion at the top is shorter: 329.9 ps to the latest
  ``clk_core`` register or SRAM pin (2.1: 349.5 ps), with 69.8 ps skew
  (2.1: 83.1 ps), run C11.
* The spare flops hold their clock pins on ties and are sinks of no clock
  tree, so the spare branch of 2.x and its 439 ps insertion are gone. A
  change that puts a spare flop to use cuts the tie of its clock pin and
  joins the pin to the clock net of the register beside its new logic, in
  the same metal change as its data wires. That net is an ungated or gated
  leaf of the clock the logic needs: the register that the new logic joins
  tells which, and a gated leaf of another group must not be taken (the
  timer sees every ``rck`` leaf as ``rck``). ``flow/eco/spares.tcl`` does
  this from the mapping's anchor register. ``make final-eco
  ECO=spare_clock`` shows it once on a copy of the routed 3.0 top: the
  flop ``spare117_SDFH_1``, 5.72 um from the retry merge's
  ``retry_stall`` register, moves its clock pin from its tie net
  ``spare117_lo5`` onto that register's leaf
  ``clknet_leaf_10_clk_trunk_tap_out``. Two nets change, the router
  reports no violation, and the flow's timing of the copy equals that of
  the base (+43.8 ps setup at the slow and +14.8 ps hold at the fast
  corner). The picture ``doc/images/spare_clock_eco.png`` (written by
  ``make eco-view ECO=spare_clock``) shows the flop and the rerouted leaf.
* The views are the same set, written from the 3.0 layouts.

Release 2.2: the eight-lane derivative
--------------------------------------

Release 2.2 adds a derivative of the block with eight tracking lanes, for
parts whose training accepts each pin's thresholds updating every fourth
window. It is a block of its own, laid out afresh, beside the 16-lane block
of release 2.1, which stays as it was. Its function is that of 2.1 at 8
lanes (``STATUS[17]`` included), and its ports, pin order, clocks, modes,
resets, register map and port budgets are those of 2.1. The cells keep their
names (``edc_monitor``, ``edc_channel``), so a chip that places both must
rename one of them. For the chip, against 2.1:

.. table:: The derivative against release 2.1

   ======================= ======================================================
   Item                    In the derivative
   ======================= ======================================================
   Outline                 671.150 x 104.967 um (2.1: 114.417 um high); the
                           partitions are 152.331 x 46.921 um (52.105 um)
   Placement               Partitions at x = 18.576, 179.280, 339.984 and
                           500.688 um, 3.24 um above the south edge, as in
                           2.1; SRAMs from y = 60.240 um
   Pins                    Every pin at the x of 2.1, on the same layer and
                           edge; the north pins stand on the lower north edge
   Views                   ``build/l8/views``: ``edc_channel_l8/`` and
                           ``edc_monitor_l8/``, each file named with ``_l8``
                           (``edc_monitor_l8.gds``, ``edc_monitor_l8_slow.lib``
                           and so on), and a manifest of release 2.2
   PHY clock latency       SS 144.3 to 144.4 ps, FF 87.0 ps (2.1: 138.6 to
                           138.8 and 84.0 ps), written into the hand-off SDC
   ``WINDOW`` reset value  18 ``rck`` cycles, the shortest window at 8 lanes
                           (2.1: 36); writes below 18 are taken as 18
   Tracking                Lane ``l`` serves pins ``4l`` to ``4l + 3``, so a
                           pin's codes move at most every fourth window and
                           every pin is served under every bin once in 128
                           windows (2.1: every second window, 64)
   Supply grid             The top's M6 pairs stand 0.216 um higher, so that
                           they clear the partitions' north pins
   ======================= ======================================================

Throughput, record rates and the code deadline are as in 2.1: the offered
load is 3.35 records per core cycle at the shortest window, and codes reach
``phy_code`` before the pin's next window starts. The derivative's sign-off
figures, power included, are in "Release notes", section "Release 2.2".

Release 2.1
-----------

Release 2.1 is the routed 2.0 top with ECO 2, a change in metal only: the
read-only bit ``STATUS[17]`` ``retry_stall`` ("Interface and behaviour",
section "AXI4-Lite registers") is built from four spare cells of the 2.0
top (one SDFHx1, one AOI21, one INV and one AO32), and every cell of 2.0
stays as and where it was. The wires and vias of M1 to M5 change (16 nets,
nine masks: M1 to M5 and V1 to V4); V0 and everything from V5 up are those
of 2.0. The partition is that of 2.0 in every view. For the chip, view by
view against 2.0:

.. table:: Views of 2.1 against 2.0

   ======================= ======================================================
   View                    In 2.1
   ======================= ======================================================
   Partition, every view   Identical to 2.0.
   Top LEF                 Identical to 2.0.
   Top Liberty, each       The same pins and arcs. At 20 ps and 11.52 fF, 15
   corner                  arcs move by more than 0.5 ps at the slow corner
                           and 13 at the fast one, all on the ECO's nets:
                           ``s_axi_araddr[2]``, ``[3]`` and ``[5]`` setup by up
                           to +29.7 ps (slow) and hold of ``[3]`` by -16.1 ps,
                           ``sched_retry_device[3]`` clock to output by +17.7
                           ps, ``sched_retry_sequence[9]`` by +7.7 ps, and
                           ``sched_retry_ready`` setup +5.6 and hold -5.6 ps.
                           Every budget is met in sign-off (S22).
   Top netlist and SPEF    The same cells; four spares (``spare088_SDFH_1``,
                           ``spare088_AOI21_0``, ``spare118_AO32_0``,
                           ``spare050_INV_3``) now drive logic, and 16 nets
                           change, four of them new (``eco2_*``).
   Top GDS                 The same cells and fill; M1 to M5 and V1 to V4
                           change.
   SDC, each mode          The same constraints. The PHY clock latency now
                           counts the port registers at the middle of their
                           early and late arrival (SS 138.6 to 138.8, TT 102.9
                           to 103.0, FF 84.0 ps against 138.0 to 138.1, 102.5
                           and 83.6 in 2.0), which is what flat timing gives.
   Scan                    Chain 33 (``scan_in[33]`` to ``scan_out[33]``) is
                           one flop longer (715) and has one more inversion;
                           the new flop stands just ahead of
                           ``sched_retry_valid``.
   ======================= ======================================================

Release 2.0
-----------

Release 2.0 (commit ``3940f4f``) is a new base layout of both levels with the function of
release 1.1: a write accepted at a read-only register (``ID``, ``STATUS``,
``HIST_DATA``, every ``STAT_WORDS`` and ``STAT_MISSES``) answers SLVERR (2)
and changes nothing ("Interface and behaviour", section "AXI4-Lite
registers"), as in 1.1 and unlike 1.0. Both levels hold spare cells for
later metal-only fixes. For the chip, view by view against 1.1 (compared
file by file on the views of runs S18 and S19 and of 1.1's clean run):

.. table:: Views of 2.0 against 1.1

   ======================= ======================================================
   View                    In 2.0
   ======================= ======================================================
   LEF, both levels        Identical to 1.1: outline (671.150 x 114.417 um and
                           152.331 x 52.105 um), every signal pin's name,
                           direction, layer and rectangle, the supply pins
                           (M7 x 62 and M5 x 32 per net) and the blockages.
   Liberty, both levels,   The same pins and arcs. Values move with the new
   each corner             layout: at 20 ps transitions and 11.52 fF (slow
                           corner), setup and hold arcs by up to +142 / -83 ps
                           at the top (``s_axi_awaddr[5]`` setup,
                           ``scan_en`` setup to ``rck1``) and +134 / -118 ps
                           in the partition (``scan_in[3]``, whose buffer now
                           stands at its pin, so that the path to its first
                           flop lies inside the view); clock-to-output by up
                           to +129 ps on ``sched_retry_sequence[4]`` and
                           -133 ps on the partition's ``scan_out[0]``. The
                           top's ``clk_core`` maximum clock-tree path is
                           428.2 ps (319.4 in 1.1), set by the remote spare
                           flops; the minimum is 272.0 ps. Area grows with the
                           spares (top 31,377.6 against 30,542.1 um2). Every
                           arc's budget is met in sign-off (S18, S19).
   Netlist and SPEF        New, with the spare cells and ties (``spare*``); the
                           port lists are identical. Cells: partition 35,271,
                           top 33,155 (1.1: 35,433 and 28,714).
   GDS                     New, same top cell and bounding box.
   SDC, each mode          The same constraints; only the measured figures
                           move: the PHY clock latency per device (SS 138.0
                           to 138.1, TT 102.5, FF 83.6 ps against 145.2,
                           107.6, 87.4)
                           and the reference registers of each clock.
   Supplies                The same pins; inside, short M5 straps feed the
                           rail ends beside the SRAMs and partitions ("Supply
                           grid").
   ======================= ======================================================

Spare cells stand in clusters on a 17 um grid over every row of both
levels, so that every cell has each kind of spare within 22 um; the
contents and the derivation are in "Specification and physical plan",
section "Spare cells". Their names are ``spareNNN_KIND_i`` (``NNN`` the
cluster) with ties ``spareNNN_tieJ`` driving nets ``spareNNN_loJ``; each
level's report (``make spare-check``, ``build/spare/LEVEL.rpt``) lists
every cluster's place and contents. Spare inputs are tied low, outputs
open, gates and ties ``dont_touch``. At the top, spare flops with no
register within 17 um hang on a clock branch of their own
(``clk_trunk_spare``) whose arrival is not balanced with the registers'; a
fix that uses one moves its clock pin onto a nearby leaf.

Release 1.1 (commit ``ef68003``) was the routed 1.0 top with ECO 1; its
views were those of 1.0 but for the top's GDS, netlist, SPEF and Liberty.

Running an ECO
--------------

An ECO lives in ``eco/NAME/``: patches to the RTL, model and bench, applied
in name order to a copy under ``build/NAME/src``, and its settings. The
sources of the release stay untouched, so make still builds the routed base
top byte for byte. ``make final-eco ECO=NAME`` synthesizes the patched RTL
with the release's synthesis script (the netlist that the ECO's
equivalence check compares with) and then runs one of two stages of
``mk/eco.mk`` on the routed base top.

A metal-only ECO has ``mapping.tcl``. We map the change by hand onto spare
kinds and write which kinds, how they connect, and to which existing nets
(by name, each with the function we took from it). ``flow/eco/spares.tcl``
then works on the routed database with plain database and router
commands:

#. It starts an incremental global route, so that the router follows every
   edit.
#. The spare flop is the nearest unused one to its anchor register whose
   clock pin is on the anchor's clock tree (traced up to the tree's root
   net). If none is within the spare reach, the nearest is taken and its
   clock pin moves onto the anchor's leaf.
#. Each mapped gate takes the nearest unused spare of its kind to the pins
   it joins. An input leaves its tie net and joins its net, an output gets
   a new net (``NAME_signal``), and the existing pins named in the mapping
   move to the new nets. Used spares keep their instance names.
#. The flop joins the anchor's scan chain just ahead of the anchor (its SI
   on the anchor's old scan input, its SE on the anchor's scan enable, its
   output on the anchor's SI).
#. The wires of every touched net are destroyed and the global route ends.
   ``flow/eco/route.tcl`` then runs the detailed router on the mapping's
   layers with every other net held as fixed wiring, so the nets rerouted
   are exactly the mapping's. No diode is inserted: the antenna check only
   reports.
#. The routed database is the fill stage's database of the flow variant
   ``NAME`` (no cell moved, so the fill stays), and the flow's final report
   and GDS merge run on it.

Each step writes a database under ``build/flow/edc_monitor_NAME/work``
(``7_1_eco_netlist.odb``, ``7_3_eco_grt.odb``, ``7_4_eco_route.odb``), and
``eco_spares.rpt`` lists each role with the spare it took, its distance and
the nets changed. The spare check reads that list on the ECO top.

The other stage, for a change that adds cells in the base layers, has
``eco.tcl`` in place of ``mapping.tcl``, which names the registers whose
next state changes. ``flow/eco/cone.tcl`` takes their fan-in cone from the
patched netlist, ``flow/eco/apply.tcl`` copies it into the routed database,
removes the gates that then drive nothing and places the new cells in
cleared filler space, and ``flow/eco/finish.tcl`` refills the gaps (release
1.1's ECO 1 on 1.0 was of this kind).

The sign-off configuration of an ECO is a copy of the top's with the
patched sources, a ``[frozen]`` table that starts from the routed base DEF,
goals on the figures of that table, and a fault that undoes the RTL change
in the patched copy. For a metal-only change (release 2.1's ``signoff/edc_monitor_eco2.toml``)
it keeps ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline``
and ``clock_tree``, and names in ``layers`` the layers that must stay as
they were. Note that the check holds the named layers unchanged, so the
changed ones are those left out. Goals hold ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0 and
``nets_rerouted`` to the count derived from the mapping.

Views
-----

``make handoff`` writes every view from the routed layout into
``build/views/edc_monitor`` and ``build/views/edc_channel``. The manifest
``build/views/MANIFEST.tsv`` names each file with its level, kind, corner,
mode, size in bytes, SHA-256 and the commit it was built from (marked
``-dirty`` when the tree had uncommitted changes).

.. table::

   ============================ ====================================================
   View                         Contents
   ============================ ====================================================
   GDS                          ``edc_monitor`` with the four ``edc_channel``
                                copies and the eight SRAMs merged in, and
                                ``edc_channel`` alone.
   LEF                          Abstract of each level: outline, pins, supply
                                pins, and a blockage over the whole outline on
                                M1 to M7 (``edc_monitor``) or M1 to M5
                                (``edc_channel``).
   Liberty                      Timing view of each level for the slow, typical
                                and fast corners, each written with that corner
                                alone loaded and from constraints without a
                                driving cell on the inputs.
   Netlist                      Verilog of both levels after routing.
   SPEF                         Parasitics of both levels for the slow and fast
                                corners. The kit has one set of extraction rules,
                                so the two files hold the same values apart from
                                rounding. The typical corner takes the slow file.
   SDC                          One file per mode (``func`` and ``shift``) for
                                each level, written by ``make handoff`` with the
                                figures of the routed layout in it, among them
                                the PHY clock latency per corner and device. It
                                reads no other file. The Tcl variable ``corner``
                                selects the figures (``SS``, ``TT`` or ``FF``, and
                                ``SS`` if it is unset).
   Trunk report                 ``edc_monitor/edc_monitor_trunk.rpt`` (``make
                                handoff-trunk``): each regional clock gate's cell,
                                place, flops and SRAMs, insertion delay and sink
                                arrival and skew, at the slow corner in ``func``.
   ============================ ====================================================

Outline and pins
----------------

The outline is 671.150 x 108.477 um with its origin at the south-west
corner. The partitions (152.331 x 49.801 um each) are placed at x = 18.576,
179.280, 339.984 and 500.688 um, 3.24 um above the south edge, and the SRAMs
start at y = 61.584 um (release 3.1, run S37). Every signal pin is on the die edge, on M3 (18 x
38 nm) or M5 (24 x 84 nm), the two layers alternating along the edge.

.. table:: Pins by interface (LEF view of the layout of runs S9 and S10)

   ======================== ===================================== ====== ================ =====
   Interface                Ports                                 Edge   x (um)           Pins
   ======================== ===================================== ====== ================ =====
   PHY, device 0            ``phy0_*``, ``rck0``, ``rck0_rst_n``  south  19.9 to 169.6    1,761
   PHY, device 1            ``phy1_*``, ``rck1``, ``rck1_rst_n``  south  180.6 to 330.3   1,761
   PHY, device 2            ``phy2_*``, ``rck2``, ``rck2_rst_n``  south  341.4 to 491.0   1,761
   PHY, device 3            ``phy3_*``, ``rck3``, ``rck3_rst_n``  south  502.1 to 651.7   1,761
   Scan in, partition N     ``scan_in[8N+7:8N]``                  north  20.2 to 24.8,    32
                                                                         160.7 um per N
   Scan out, partition N    ``scan_out[8N+7:8N]``                 north  158.0 to 167.6,  32
                                                                         160.7 um per N
   AXI4-Lite                ``s_axi_*``                           north  275.8 to 334.3   106
   Clock, resets, phase     ``clk_core``, ``cfg_phase``,          north  335.6 to 340.5   4
                            ``cfg_rst_n``, ``core_rst_n``
   Scan, top                ``scan_en``, ``scan_in[35:32]``,      north  342.1 to 354.7   9
                            ``scan_out[35:32]``
   Scheduler                ``sched_retry_*``                     north  356.3 to 414.8   38
   Supply                   ``VDD``, ``VSS``                      M7     whole outline    124
   ======================== ===================================== ====== ================ =====

A device's PHY pins lie under its own partition. The data, shadow and code
pins of pin 0 are at the west end, in 32 slices of about 4.6 um, and the
shared pins (``tap_valid``, ``tap_retry``, ``tap_edc``, ``alt_valid``,
``alt_offset``, ``scan_bin``, ``rckN`` and ``rckN_rst_n``) are at the middle
of the span, x = 92.8 to 96.7 um for device 0 and 160.704 um further east for
each next device.

Supply grid
-----------

The block has one supply, VDD and VSS. Its pins are the M7 straps, 62 of
each net, 0.544 um wide, with VDD centred at x = 3.698 + 10.8 k um and VSS
at x = 3.026 + 10.8 k um (k = 0 to 61), all running from y = 1.071 to
113.409 um (LEF view).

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

From release 2.0, short M5 straps also feed the ends of the M1 and M2
rails that run more than half a pitch past their last strap, beside the
SRAMs' and the partitions' keep-outs; without them those rail ends were fed
from one side, and the clock buffers placed there set the worst drop
(record "Release 2.0 base", run I1). Each SRAM has a grid of its own, M5 straps at 2.16 um pitch that join its M4
supply pins to the M6 straps. M8 and M9 are left to the chip. The chip grid
joins the block with M8 straps running east to west across the M7 pins, with
a V7 via at every crossing of a strap and a pin of its own net. The LEF
blocks M1 to M7 over the whole outline, so the chip's signals cross the
block on M8 and M9 only.

The sign-off IR drop of the top (run S19) and ``make power-ir`` (run C6)
feed every M7 pin shape of the block along its whole length, which is the
sign-off command's default when no power sources are given. Both figures
therefore assume that the chip grid reaches each of the 62 VDD and 62 VSS
straps and holds every point of them at the supply.

``make power-ir-grid`` estimates the drop with sources only where an
assumed chip grid would meet the block. We take M8 straps running east to
west in VDD and VSS pairs, each strap 1 um wide with 1 um between the two,
and put a source at every crossing of a strap with an M7 pin of its own
net. The chip grid's own resistance is left out.

.. table:: Top's static drop by sources, default activity, typical corner

   ============================ ================ ===================================== ======
   Sources                      Worst VDD / VSS  Worst pin (x, y in um)                Source
   ============================ ================ ===================================== ======
   Every M7 pin shape,          0.500% / 0.534%  ``clk_trunk_tap``                     C6
   2,604 sources per net                         (338.53, 85.05)
   M8 pairs at 30 um pitch,     1.245% / 1.109%  ``clkbuf_leaf_18__03800_``            G2
   VDD from y = 24 um,                           (322.65, 108.81)
   186 crossings with 62 pin
   shapes per net
   ============================ ================ ===================================== ======

The limit is 1.5% in each level, and the drops of the two levels add at the
partition's cells. With the chip-grid sources the top's grid drops up to
0.575% on VDD and 0.714% on VSS at the partitions' pins. Together with the
partition's own 0.379% and 0.420% on the same activity, the partition's
cells see up to 0.954% and 1.135% of the 3% budget (run G2).

The worst pin of the estimate is a leaf buffer of the histogram gate's clock
tree in the north band, west of the clock hub. Its current runs along the
M7 straps to the northmost crossing of each net, so the drop grows with the
distance from the north band to that crossing. On this layout only the
30 um pitch at this one offset was run. On the earlier layout a sweep of
pitch and offset (run G1) stayed within 1.5% at every offset at 30 um and
exceeded it at some offsets from 36 um on. That sweep was not repeated, so
we ask for M8 pairs of each net at most 30 um apart across the block. The
chip must also hold its own drop to the crossings within the chip's budget,
which none of these figures include.

Clocks
------

.. table:: Clock entry points (LEF and slow Liberty view, run S10)

   ============ ====== =========== ===== ============ ==================
   Port         Edge   x (um)      Layer Period       Pin capacitance
   ============ ====== =========== ===== ============ ==================
   ``clk_core`` north  335.580     M5    941 ps       5.17 fF
   ``rck0``     south  94.764      M5    1,000 ps     4.53 fF
   ``rck1``     south  255.468     M5    1,000 ps     4.55 fF
   ``rck2``     south  416.172     M5    1,000 ps     4.54 fF
   ``rck3``     south  576.876     M5    1,000 ps     4.54 fF
   ============ ====== =========== ===== ============ ==================

``clk_core`` comes from the memory-clock PLL. ``rck0`` to ``rck3`` come from
the four PHYs, one per device, and are asynchronous to ``clk_core`` and to
each other. Each clock enters at one pin. The latency below is the
clock-tree path of the Liberty views, from the port to the registers, at
20 ps input transition. The chip should balance its own trees against these
figures.

.. table:: Insertion delay from the port in ps, min to max, rising edge (Liberty views of 1.0 and 1.1, run S10; for 2.0 see "Release 2.0")

   ============ ================= ================= =================
   Clock        Slow              Typical           Fast
   ============ ================= ================= =================
   ``clk_core`` 272.0 to 307.5    195.8 to 233.5    152.5 to 195.8
   ``rckN``     126.7 to 146.7    95.6 to 112.0     77.9 to 92.3
   ============ ================= ================= =================

Flat, with the 5% derates of the constraints, the slow corner gives these
figures:

.. table:: Clock tree at the slow corner in ps (``make clock-report``, run C6)

   ============================================== ====== ========
   Figure                                         Limit  Measured
   ============================================== ====== ========
   ``clk_core`` insertion, latest flop or SRAM    595    349.5
   ``clk_core`` insertion, remote spare flops     595    439.2
   ``clk_core`` skew, overall (registers)         100    83.1
   ``clk_core`` skew, worst partition             80     56.2
   ``clk_cfg`` insertion                          420    341.9
   ``clk_cfg`` skew to its 632 ``clk_core``       80     61.3
   partners
   ``rck`` insertion from the partition's pin     350    154.0
   ``rck`` skew, worst device                     80     32.3
   ============================================== ====== ========

The block makes ``clk_cfg`` itself as every second ``clk_core`` pulse, so
the AXI master runs on ``clk_core`` and uses ``cfg_phase`` to know which
edges are ``clk_cfg`` edges. It samples and drives the AXI port only on an
edge that follows a cycle with ``cfg_phase`` high.

In the SDC each device's PHY ports are timed against a virtual clock
``rckN_phy``. Its latency is the mean ``rck`` arrival at the partition's
``rck`` registers, counted from the top's ``rckN`` port and measured flat
for each device and corner (run C2):

.. table:: Latency of the virtual clocks ``rckN_phy`` in ps, over the four devices

   ====== ================
   Corner Latency
   ====== ================
   SS     145.2 to 145.3
   TT     107.6 to 107.7
   FF     87.4
   ====== ================

Sign-off timing of the top (run S10) and flat timing of both routed
netlists (run C2) agree on the worst slack of every PHY port group within
0.8 ps (record "PHY clock latency measured from the top's ports"). In the
Liberty views the PHY pins' setup, hold and output arcs refer to the
device's ``rckN`` pin, so they include the block's own clock path.

Inside the block ``clk_core`` runs from its port to a hub in the SRAM band at
(335.1, 84.8) um. From there an H-tree reaches the four partitions, and the
hub drives the histogram gate, the ``clk_cfg`` divider gate and the ungated
top registers. Each gate's enable is a register placed beside it. The chip
drives none of the enables, and ``scan_en`` opens every gate.

.. table:: Regional clock gates (trunk reports of run C2; insertion slow / fast)

   ===================================== ================ ========================= ================ ==============
   Gate                                  Place (um)       On while                  Sinks            Insertion (ps)
   ===================================== ================ ========================= ================ ==============
   ``u_channelN/u_core_gate``            (94.55, 54.00)   core reset, training on,  2,055 flops      185.7 to 187.6
                                         and 160.7 per N  hits waiting, codes to                     / 115.1 to 116.5
                                                          send, lane work
   ``u_clock_control.u_hist_gate``       (334.04, 84.24)  core reset, records       2,027 flops,     206.8 / 108.3
                                                          waiting, an AXI access,   8 SRAMs
                                                          a clear sweep, a bank
                                                          slot in use
   ``u_clock_control.u_cfg_gate``        (336.04, 84.24)  every second cycle, every 143 flops        235.2 / 123.5
                                                          cycle in ``cfg_rst_n``
   ===================================== ================ ========================= ================ ==============

The slow figures are those of the trunk report in the views, and the fast
ones come from the clock checks' fast report. Of the ``clk_core`` flops,
81.2% are behind a regional gate in 2.0, the spare flops counted (run C6;
82.9% in 1.1). In ``shift`` every clock root
takes the 100 MHz scan clock.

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

Between two of its resets, each port stays released for at least 16 cycles
of its clock. ``rckN`` keeps running for at least 8 cycles after
``rckN_rst_n`` rises.

All resets are active low with asynchronous assertion and may be driven
straight from the chip's reset logic. At power-up the chip should:

#. Start ``clk_core`` and, where they are ready, the four ``rck`` clocks.
#. Assert ``core_rst_n``, ``cfg_rst_n`` and all four ``rckN_rst_n``
   together.
#. Hold them together until every clock has run for 16 of its cycles, so
   that each partition's crossing state is initialized. An ``rck`` that
   starts late needs only its ``rckN_rst_n`` held until it has run 16
   cycles; that partition's core side waits in reset for it. 32 ns is enough for every
   port, even with ``clk_cfg`` at half rate.
#. Release them, and wait 64 ``clk_core`` cycles after the last one rises
   before relying on any output. The first AXI transfer may come in the
   first ``clk_cfg`` cycle after the AXI reset ends.

A PHY may reset its own ``rck`` domain alone, for example after retraining.
The block then keeps ``phy_code``, sends all 64 codes again, and cancels the
device's retries that the scheduler accepted before ``rckN_rst_n`` rose.
``core_rst_n`` and ``rckN_rst_n`` that overlap at the ports by 16 cycles of
the slower clock or more initialize partition N's crossing. Resets apart at
the ports are resets of each side alone, where apart means that
``core_rst_n`` falls after ``rckN_rst_n`` rises, or ``rckN_rst_n`` falls one
``clk_core`` cycle or more after ``core_rst_n`` rises. An overlap of 1 to 15
cycles, or an ``rckN_rst_n`` that falls less than one ``clk_core`` cycle
after ``core_rst_n`` rises, may give either, both sides alike. After resets
that are not apart, the PHY sends no valid word before the 16th rising
``rck`` edge after ``rckN_rst_n`` rises. The rule and
the effect of each reset alone are given in "Interface and behaviour",
sections "Crossing initialization" and "Reset of one domain alone".

Scan
----

The top has ``scan_en``, ``scan_in[35:0]`` and ``scan_out[35:0]``. Bits 0 to
31 are the partitions' chains (partition N's chain k on bit 8N + k), and bits
32 to 35 the top's own ``clk_core`` chains, which the ``clk_cfg`` flops join.
Each chain keeps to one clock domain, and no synchronizer or reset
synchronizer flop is on a chain.

.. table:: Chains (``make scan-shift`` on the routed netlists, run C2)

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
* A retried burst reaches the tap at least 31 ns and at least 31 ``rck``
  cycles after the EDC beat of the miss that it retries, and a burst whose
  retry a reset cancelled comes back without ``phy_tap_retry`` ("PHY
  latency").
* A reset of ``rckN_rst_n`` cancels the retries of device N whose requests
  the scheduler accepted before ``rckN_rst_n`` rose, and a core reset every
  retry issued before it. The scheduler accepts no request that carries
  device N in the 8 ``clk_core`` cycles after ``rckN_rst_n`` rises ("Retry
  and alternate code").
* ``rckN`` keeps running for at least 8 cycles after ``rckN_rst_n`` rises
  ("Minimum reset length").
* The memory controller numbers each device's words as the block does, from
  0 after each reset of that device's ``rck`` domain. After an ``rckN_rst_n``
  that overlapped ``core_rst_n`` the PHY sends no valid word before the 16th
  rising ``rck`` edge after ``rckN_rst_n`` rises ("Sequence numbers").
* The scheduler keeps at most 32 misses of a device unaccepted at the retry
  port, for example by holding at most 32 reads of a device in flight beyond
  its oldest unaccepted request. A miss beyond that is dropped and sets the
  device's ``miss_drop`` bit ("Retry and alternate code", "Scheduler retry
  port").
* The memory controller keeps at most 255 issued retries of a device
  outstanding (issued and not yet returned) ("Retry and alternate code").
* The AXI master has one read outstanding at a time and allows a
  ``HIST_DATA`` read to hold ``rvalid`` low for up to 24 ``clk_cfg`` cycles,
  or longer when the read waits at a core reset ("AXI4-Lite registers"). Software clears the histogram with training
  stopped ("Histogram").

The port budgets are 650 ps of input and output delay on each PHY port
(``rck``), 470 ps on the scheduler port (``clk_core``) and 847 ps on the AXI
port (``clk_cfg``), as "Specification and physical plan" derives them. The
testbench measures the retry request 9.56 ``clk_core`` cycles after the last
EDC beat (at most 14) and the alternate code 11.35 ns after it (at most
22 ns) (run S10).

Power
-----

Release 3.1's power was analysed at the typical corner (0.70 V) by the
sign-off command on the testbench's sustained workload, and by our own
check on the workload's training window (540 to 840 ns, every device at
full rate) and in ``shift`` on the scan shift bench, each on the routed
netlists. The supply has one rail pair, VDD and VSS, so power is per mode
and the static drop per rail.

.. table:: Power and static IR drop of release 3.1

   ====================== ========== ========== ================== ================== ======
   Activity               Partition  Block      Partition drop     Top drop           Source
                          (each)                VDD / VSS          VDD / VSS
   ====================== ========== ========== ================== ================== ======
   Sustained workload     9.59 mW    46.65 mW   0.265% / 0.244%    0.381% / 0.408%    S36,
                                                                                      S37
   Training window,       16.53 mW   94.24 mW   0.408% / 0.412%    0.511% / 0.481%    C17
   ``func``
   Scan shift, 100 MHz    1.78 mW    20.04 mW   0.040% / 0.035%    0.059% / 0.059%    C17
   ====================== ========== ========== ================== ================== ======

In the block figures each partition counts with its own run, and each SRAM
with its Liberty figure (0.70 mW on the workload) or, in the own check, at
least 1.5 mW. The drops of the two levels add at the partition's cells:
the worst sum is 0.565% on VSS in the training window, against 1.5% in
each level and 3% in all. The taller 3.1 partition drops less on the
workload than 3.0's (0.435% / 0.344%, run S32); we have not traced why.
Release 3.0
drew 45.88 mW on the workload and 93.82 mW in the training window. Shift
power is light, because the bench's flushes toggle a register about once
in seven shift cycles, against about one in two for random scan fill; scan
capture was not analysed.

Release 2.1's figures follow. Power was analysed in ``func`` at the typical
corner (0.70 V), on two kinds of activity.

.. table:: Power and static IR drop in ``func``

   ===================== ============= =========== ======== ========== ============= ===========
   Activity              Partition     Top cells   SRAMs    Block      Top drop      Source
                         (each)                                        VDD / VSS
   ===================== ============= =========== ======== ========== ============= ===========
   Sustained workload    12.8 mW       --          --       60.9 mW    0.33% /       S18, S19
   of the testbench                                                    0.40%
   Clocks at full rate,  16.30 mW      11.18 mW    24.0 mW  100.38 mW  0.500% /      C6
   data 0.09 a cycle                                                   0.534%
   ===================== ============= =========== ======== ========== ============= ===========

The default activity runs gated branches at full rate, so it gives 27% more
power in the partition than the workload. Each SRAM counts with its own
figure of about 3.0 mW, above the 1.5 mW floor of the analysis. In 1.1
the top dropped 0.738% / 0.487% on the workload and 0.828% / 0.557% on
the default activity, before the rail ends beside the SRAMs were fed. The
partition's own drop on the workload is 0.33% in 2.0 (run S18; 0.50% on
the first 2.0 layout, run S16); in 1.1 it
was 0.397% on VSS and 0.264% on VDD
(run S9). The drops of the two levels add at the partition's cells, and the
limit is 3% per rail, 1.5% in each level. Both top drops in the table are
fed from every M7 pin shape (see "Supply grid"). Power in ``shift`` was not
analysed for 2.1.

Known limits
------------

* Gate-level simulation of the top in the sign-off command stands open on
  a ``tool:`` row (run S37, record "Release 3.1: a new partition outline
  and a clean sign-off of both levels"). The test ``rck_late`` fails from
  the random two-state starts seed2 and seed3 on the synthesized and the
  final netlist. At the top the sign-off command simulates the hardened
  partition from its RTL, where a two-state flop with an asynchronous set
  or clear acts only on an edge. When the ``rck`` reset synchronizer's
  second stage (``reset_hold``) starts at its asserted value, the port's
  fall gives it no edge, so the crossing-initialization flops behind it
  (the echo, the window flag) keep their random start values while ``rck``
  is stopped and the core side never commands the initialization. Silicon
  acts on the level, and so do the partition's own netlist runs (S36) and
  the four-state ``make gate-sim``, which passes every run of the bench on
  both netlists (17 of 17, run C17). On the first 3.1 layout's netlist the
  same two-state build failed from 10 of the random starts seed1 to seed12,
  and passed from all 12 once those flops took the level at time 0 (run
  G4).
* The SRAM timing comes from the kit's typical-only ``fakeram_256x64`` model
  with a 10% derate, so every timing figure through an SRAM and the SRAM
  power are estimates. The kit has no layout of the SRAM, so the GDS keeps it
  as an empty cell and the chip's DRC and LVS see nothing inside it.
* The Liberty views are written from the layout's ``func`` constraints with
  ``scan_en`` free. They carry no power data, so the chip takes the block's
  power from the table above or from the netlists. The model writer leaves
  out path exceptions with ``-through`` or ``-to``, so the view may be
  tighter than the netlist.
* The top's LEF shows pins, supply straps and one blockage over the whole outline
  on each of M1 to M7 and on the kit's threshold-voltage layers, and nothing
  of the partitions or SRAMs.
* The partition's hold at its ``scan_in[2]`` port is +5.7 ps against a zero
  minimum input delay (run S9). Flat, with the top's real drivers, the
  group of scan and reset ports holds +31.3 ps at the fast corner (run C2).
* The specification accepts 8 and 32 tracking lanes, but only 16 lanes
  have passing runs. In run L1 the testbench's ``workload`` run failed at
  8 lanes and all three runs failed at 32, on the 16-lane assumptions of the
  testbench and its model, and at 32 lanes the interface's promise on code
  timing cannot hold (record "Tracking lanes at 8, 16 and 32").
* Not run: scan capture, power in ``shift``, the typical corner in flat
  timing, and slew, load and pulse width flat (run C2). The check of the
  hand-off SDC against its source (``make handoff-sdc-check``) covers SS
  and FF, and not TT.
