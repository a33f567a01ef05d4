Release 2.0 base with spare cells (runs D1 to D7, E2, I1, I2)
=============================================================

Release 2.0 is a new base layout of both levels. It has the function of
release 1.1, with ECO 1 folded into the sources, and spare cell clusters
at both levels so that the fixes after it can be made in metal alone. This
record covers the work that led to the 2.0 commit: what changed and why,
the development runs, the spare figures, the trace of the top's IR drop
and a smoke run of the ECO stage. The first clean sign-off is in record
"Clean sign-off of release 2.0" (runs S16, S17, C5); it failed the
hand-off view check, and the layout of the release is that of the fix
after it, in record "Release 2.0 rebuilt with partition input buffers at
their pins" (runs D7, S18, S19, C6), which also holds the before-and-after
table against 1.1 for that layout.

What changed
------------

Sources. The write-response rule of ECO 1 (release 1.1's change request)
moved from its patch into ``rtl/axi_registers.sv``; this is the one RTL
change of 2.0, and the RTL is frozen at ``1d83f41``. The ECO's bench and
mutant-test patches moved into ``tb/edc_monitor_tb.sv``. ``read_only_writes``
now writes each of the 11 read-only registers with all 16 strobe patterns,
with the write data one to three ``clk_cfg`` cycles ahead of the address,
in the same cycle and after it, with a decoy on each channel while its
valid is low; it checks that every such write answers SLVERR and changes
nothing, and that four read-write registers take exactly the strobed bytes
in all three orders (550 read-only, 192 read-write and 48 out-of-map
writes). On the 1.0 RTL it fails at the first write::

  [2311227] write of 0x000 (ID) with wstrb 0000, W 1 cycle ahead of AW,
  answered 0, expected SLVERR (2)

Three altered copies of the register block (strobes taken live, a byte
lane swapped, the read-only decode from the live address) fail it as
well. The fault ``read_only_okay`` undoes the rule as a patch.

Layout. Each change below has its reason in the run that showed it.

======================================== ==================================================
Change                                   Reason
======================================== ==================================================
Spare stage ``flow/spare_cells.tcl``     Release 1.1 needed 34 new base-layer cells for a
after global placement, both levels      one-term change (record "ECO 1")
Grid covers every row, with fill-in      D1, D2: cells added after the stage (hold and tree
clusters                                 buffers) lay up to 31.5 um from a spare
Repair aims 20 ps past zero at setup     D1: port paths within 5 ps in the flow's report
Spare tie nets named ``spareNNN_loJ``    D3: the sign-off command's netlist reader stopped
                                         on a tie cell and a net of one name
Top outline held at 1.1's                D3: sized afresh, the die came out 0.06 x 0.01 um
                                         smaller and every pin moved
Remote spare flops on their own branch   D3: on the tap's tree they took ``clk_core``
                                         insertion to 435.7 ps and skew to 168.9 ps; D4:
                                         hung on the nearest leaf, one trailed 272 um
Partition repair removes no buffer       D5: ``rck_rst_n`` lost its input buffer (sign-off
                                         ``electrical``)
Flat timing reads open spare outputs     D5: the annotation check stopped on them
Top grid with the rail ends fed          I1: the worst drop sat on clock buffers in one-
(``tools/pdn_rail_ends.tcl``)            sided rails beside the SRAMs
ECO sweep destroys a shared net once     E2: the stage stopped in its sweep on the 2.0 top
Partition input buffers within 20 um of  C5: the partition's slow view read scan-input hold
their pins (``flow/port_buffers.tcl``)   7.4 ps optimistic, with buffers 97 um off (record
                                         "Release 2.0 rebuilt with partition input buffers
                                         at their pins")
======================================== ==================================================

Constraints, floorplan intent, pins and the partition's outline are those
of 1.1.

Spare cells
-----------

Contents, reach and grid are derived in "Specification and physical plan",
section "Spare cells": 24 gates at regular Vt (4 NAND2, 4 NOR2, 2 AOI21,
2 OAI21, 2 AOI22, 2 OAI22, 4 INV, 2 AO22 for the MUX2 that the kit lacks,
and 2 XOR2 in the partition or 2 AO32 at the top), two SDFHx1 and six tie
cells a cluster; a reach of 22 um, which a metal-only change affords at
the slow corner (50 ps of wire at 2.2 ps per um of distance); a staggered
grid of 17 um. The stage finds free sites by query and places each cell
FIRM nearest its cluster's centre; the cells of a cluster spread about
3 um. Spare flops sit on no scan chain (the chains are stitched before the
spares exist, and a flop with no function adds a shift cycle and tests
nothing); the scan check accepts them only with D, SI and SE tied low.

In the clean run (C5, ``make spare-check``) the partition holds 22
clusters: 572 gates and flops (71.85 um2) and 132 ties (5.77 um2), and
every cell has each kind within 17.82 um (XOR2 the farthest). The top
holds 145 clusters, 98 of them on the grid: 3,770 gates and flops
(456.65 um2) and 870 ties (38.05 um2), every kind within 18.36 um (AO32).
With four partitions the block has 6,058 spare gates and flops and 1,398
ties, 805.2 um2. The spares are not in the cells after synthesis
(25,827 and 11,308). At the top 228 of the 290 spare flops stand where no
register is within 17 um and hang on the trunk's spare branch; the clock
report gives them a row of their own (insertion 446.6 ps) and leaves them
out of the skew figures.

Development runs
----------------

Each ran the flow of both levels (or the top alone) in the working folder
at the commit named, with the changes of the row before it.

=== ========= ============================ =====================================================
Run Level     Tree                         What it showed
=== ========= ============================ =====================================================
D1  both      ``54ff595`` and the stage    24 and 116 clusters, on the placed cells. Flow report:
                                           partition setup +4.6 ps (``retry_issued`` port path),
                                           top +3.4 ps (``scan_en`` into ``u_channel3``). Routed
                                           top: hold and repair buffers up to 0.8 um beyond reach
D2  both      as D1, points near cells     top 101 clusters; a tree buffer in the SRAM band's
                                           empty rows 31.5 um from any spare
D3  both      ``7032de3``                  every row covered: 22 and 146 clusters; spare check
                                           passes (17.8 and 18.3 um). Partition setup +30.6 ps,
                                           top +44.2 ps. ``clk_core`` insertion 435.7 ps, skew
                                           168.9 ps (limit 100). Sign-off ``equiv`` error on the
                                           tie names
D4  top       D3 with tie names, outline,  spare flops hung on the nearest leaf after the tree:
              leaf hanging                 insertion 496.9 ps, skew 229.7 ps
D5  both      ``7505e45``                  remote spare flops on a branch: insertion 355.8 ps,
                                           skew 90.4 ps; sign-off of the partition fails
                                           ``electrical`` on ``rck_rst_n``; flat timing stops
                                           on open spare outputs (passes once fixed)
D6  both      ``1481346``, clean clone     fed rail ends, partition keeps its buffers
D7  both      ``d6d466e`` and the buffer   7 partition input buffers moved to their pins;
              move (``478134f``)           ``make handoff-check`` passes; partition sign-off
                                           PASS (+41.0 / +17.1 ps), top ``--only timing``
                                           passes (+43.4 / +15.8 ps)
=== ========= ============================ =====================================================

Trace of the top's IR drop (run I1)
-----------------------------------

The sign-off IR check of the top rose from 0.41% (S8) to 0.74% (S10) with
the clock tree changes of 1.0 and stayed there in 1.1. It was traced on
the 2.0 layout of D3, with the sign-off command's power and IR checks
(workload activity, typical corner, every M7 pin a source) and scripts
outside the project that read its per-instance figures and the DEF.

- The worst drop, 0.623% on VDD (4.36 mV) and 0.590% on VSS, sat at the
  M1 pin of a tap-tree clock buffer (``clkbuf_3_5__f_clk_trunk_tap_out``,
  BUFx12f, 41 uA) at (317.3, 96.4) um, at the west end of the arbiter's
  row segment, beside the keep-out of SRAM ``g_bank[3]``. Every pin over
  2 mV was in the SRAM band; the strip and the partitions stayed under
  0.8 mV, the north band under 1.5 mV.
- Within 6 um the logic drew 86 uA besides the SRAM (clock buffers 55,
  flops 29, spares under 1). The SRAM draws about 1 mA but is fed through
  its own M4 pins and M5 straps, and its pins dropped 0.23 mV.
- The grid's M6 and M7 straps run unbroken over the SRAMs and the hub. The
  core's M5 straps stop at each SRAM's keep-out, so the M1 and M2 rails of
  each row segment beside an SRAM end in a stub fed from one side, up to
  5.35 um long. A clock buffer in a stub saw 105 to 283 ohm of supply
  resistance, against 37 to 85 ohm for the same buffers fed from both
  sides.
- The power did not change from S8 to S10 (57.6 mW). S10's worst pin sat
  0.6 um into such a stub; S8's sat between two straps. The ratio of the
  two drops (1.80) matches the resistance ratio, so the rise came from a
  high-current tree buffer landing in a stub, not from more current.
- Ruled out: the SRAMs' own power (0.23 to 0.28 mV at their pins), the
  SRAM clock feed's buffers (0.18 to 1.84 mV), the upper grid's vias
  (about 0.3 mV).

On a copy of the routed top, the grid rebuilt with the router's
``-feed_rail_ends`` (short M5 straps where a rail runs more than half a
pitch past its last strap; 19 strap pairs) gave 0.32% on both nets; M5
straps at half the pitch over the whole core gave 0.24% and 0.21% at
twice the M5 track share; moving the buffers out of the stubs only moved
the worst point to the next stub. 2.0 builds the grid with fed rail ends
(``tools/pdn_rail_ends.tcl``, the top's ``POST_PDN_TCL``).

In the clean run the top's sign-off drop is 0.32% on VDD and 0.40% on VSS
(2.26 and 2.77 mV, run S17), against 0.74% in 1.1; ``make power-ir`` on
the default activity gives 0.497% and 0.509% (C5) at the tap buffer by the
hub, against 0.828% and 0.557%. On D6's layout the partial sign-off run
gave 0.39% and 0.29%. ``make ir-trace`` (``scripts/ir_trace.py``) gives the
same trace from any sign-off run's output; its figures on D5's layout
matched the scratch scripts' to the figure.

``make ir-trace`` on the clean run's output (run I2) finds no rail end
left over half a strap pitch beside any SRAM or partition (the longest,
2.64 um, against 2.70). The worst VDD pin is now the hub's tap buffer
(``clk_trunk_tap``, 2.26 mV), on a rail fed from both sides 2.21 and
3.19 um away, with 148 uA of clock buffers within 6 um; the worst VSS
point is ``u_channel1``'s supply node (2.78 mV), which the solver gives
the whole partition, so the drop there is the top grid's under the
partition's current.

ECO stage on the 2.0 top (run E2)
---------------------------------

``flow/eco`` and ``mk/eco.mk`` stay for the next ECO and start from the
routed top. A scratch ECO (not committed) that undoes the read-only rule
(the patch of the fault ``read_only_okay`` and the settings of ECO 1) ran
with ``make final-eco ECO=smoke`` on the layout of D5. It first stopped in
the sweep of dead gates, where two removed gates shared an input net that
was destroyed twice; with that fixed (``7463086``) the stage ran through::

  ECO cone: 15 cells, 19 sources, 1 registers
  ECO netlist: 15 cells added, 4 removed, 44 nets changed
  ECO placement: centre (293.809, 112.043) um, 49 fillers removed, new cells within 2.118 um
  ECO detailed route: 0 antenna rounds

in 123 s, with no routing or antenna violation. The stage adds new cells;
a metal-only ECO that rewires spare cells is not written yet.

A clean checkout of ``ef68003`` (release 1.1) needs ``make final-edc_monitor``
before ``make handoff``: its ECO stage names the routed 1.0 top's database
as an input without a rule that builds it (12.8 minutes on 4 threads that
way). 2.0's ``mk/eco.mk`` builds it through the top's GDS rule. A clean
checkout of ``8b0dcdd`` (release 1.0) built its views with ``make handoff``
alone in 605 s on 4 threads.

Not run
-------

The IR what-ifs of I1 were not checked for DRC or timing; only the chosen
fix was laid out (D6 and the clean run). The chip-grid estimate (``make power-ir-grid``),
the 8- and 32-lane builds and scan capture were not run on 2.0. D2 and D4
were not judged by the sign-off command.
