Release 2.0 rebuilt with partition input buffers at their pins (runs D7, S18, S19, C6)
=======================================================================================

The clean run of ``a39c20c`` (record "Clean sign-off of release 2.0", runs
S16, S17 and C5) failed one own step, ``handoff-check``: the partition's
slow Liberty view read the hold of the scan inputs of ``u_channel0`` and
``u_channel3`` 5.5 and 7.4 ps optimistic against flat timing, over the
check's 5 ps. This record traces that miss, gives the fix (``478134f``)
and the clean ``make signoff`` of that commit, which now passes every step
but the open ``tool:`` row.

Trace
-----

The worst flat path of ``u_channel0``'s scan inputs at the slow corner
runs from ``scan_in[7]`` through the top's ``input5276`` and
``rebuffer8745`` (BUFx3) to the partition pin, and inside to its input
buffer ``input1351`` and the first flop of chain 7
(``u_tracking_control.rec_data[15]``). Timed both ways on S17's layout
(the check's own sessions, paths printed in full):

============================================ =============== ===============
Point                                        Liberty view    Flat
============================================ =============== ===============
``rebuffer8745/Y``, delay and slew           44.7 ps, 48.0   37.2 ps, 53.9
Arrival at the partition pin / its buffer    387.4 ps (pin)  394.7 ps (buffer)
Slack, hold                                  106.0 ps        98.6 ps
============================================ =============== ===============

The partition's input buffer stood 96.5 um from its pin: global placement
had put it beside the chain's first flop, and nothing drew it back to the
pin. The wire from the pin to the buffer is then driven from the top. The
timing view lumps that wire into the pin's capacitance, so the top's
driver reads 7.5 ps slower into it than into the real distributed wire,
and a later arrival reads as more hold slack. Of the partition's inputs,
the scan inputs' buffers stood farthest off (``scan_in[2]`` 93.8 um,
``[7]`` 96.5, ``[3]`` 45.7, ``[6]`` 34.9, ``[5]`` 24.8), then
``phy_tap_retry`` (30.0 um) and one shadow bit (20.5 um); the PHY data
buffers stood within 16.5 um. The view was 0.3 ps optimistic at 35 um
(``scan_in[6]``) and 7.4 ps at 97 um.

Fix
---

``flow/port_buffers.tcl`` (the hook before repair) now moves any input
buffer that stands farther than ``PORT_BUFFER_REACH`` from its pin to beside
the pin, clamped into the core; detailed placement then legalizes it. The
partition sets 20 um, which leaves every buffer where the view read within
1 ps and moves the far ones. In the partition 7 buffers move
(``phy_tap_retry`` 30.0 um, ``phy_tap_shadow[98]`` 20.5 um and
``scan_in[2]``, ``[3]``, ``[5]``, ``[6]``, ``[7]``); legalization moved
cells by 2.7 um at most. The top does not set it: its input buffers
stand at most 45.3 um from their pins (scan inputs; the AXI inputs within
32 um), and at 35 um the partition's view read 0.3 ps. That rests on the
partition's figures alone, since the top's own view is checked against no
flat chip; it is listed as an open item.

Development run D7 (the fix in the working folder, ``make handoff`` in
521 s on 8 threads): ``make handoff-check`` passed, the partition signed
off (SIGNOFF PASS, setup +41.0 ps, hold +17.1 ps) and the top's timing
group passed (``--only timing``: setup +43.4 ps, hold +15.8 ps).

Clean sign-off
--------------

``make signoff THREADS=8`` ran from a clean clone of ``478134f`` with an
empty home folder. It rebuilt both levels from RTL to GDS, ran the
sign-off command on the partition (S18) and on the top (S19), each after
``make handoff``, and then the own checks with their bad-input tests (C6).
The whole target took 87 minutes (5,224 s) and ended::

  Every step passed or is open on signoff/pending

``runs/signoff.csv`` is this run's ``--record`` output (commit
``97ff3b8``). The partition's ``--record`` run rewrote that file before
the top's views were written, so the hand-off manifest names
``478134f-dirty``, as in the run before.

Verdicts::

  SIGNOFF PASS edc_channel: 27 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels, record
  SIGNOFF OPEN edc_monitor (not signed off): 28 passed; open: gatesim; not
    applicable: lock, frozen, antenna, rebuilt, record

``lock`` is not applicable in a clone, which has no lock folder beside it;
CI compares it. The top is open on the ``tool:`` row of its gate-level
simulation alone. We ran that row again here, as every ``tool:`` row is
re-tried on a new layout, and it failed on the same seed and line as in
1.0, 1.1 and S17 (``test=rck_late`` from ``seed2``, both netlists, device
0 at 66,341 ps; record "Top gate-level simulation in the sign-off
command"). Its stand-in, ``make gate-sim``, ran all twelve tests
four-state on the synthesized and the final netlist: 12 passed, 0 failed
on each.

The hand-off view check now passes (``make handoff-check``): manifest
(release 2.0, 21 files), the LEF of both levels against their routed
databases, and slack across the partition pins, Liberty view against
flat, in both modes at both corners. By class, the view reads between 4.9
ps less and 1.0 ps more slack than flat timing (scan inputs -0.3 to +0.2
ps, against +7.4 before).

Figures against release 1.1 and the first 2.0 layout
----------------------------------------------------

Release 1.1's figures are those of its clean run (S13, S15, C4), or, where
marked (Q), of a partial sign-off run on a clean rebuild of ``ef68003``
(record "Clean sign-off of release 2.0"). The middle column is the first
2.0 layout (S16, S17, C5), the last this run's.

=============================================== ========= ============== ============== ==============
Figure (limit)                                  Level     1.1            2.0, a39c20c   2.0, 478134f
=============================================== ========= ============== ============== ==============
Setup, slow corner, func (0)                    partition +19.5          +30.1          +41.0
                                                top       +67.7          +45.5          +43.4
Setup, fast corner, func (0)                    partition +177.1 (Q)     +188.7         +189.8
                                                top       +194.2 (Q)     +186.8         +198.1
Hold, slow corner (0)                           partition +25.2 (Q)      +14.1          +42.0
                                                top       +42.3 (Q)      +26.5          +34.5
Hold, fast corner (0)                           partition +5.7           +11.2          +17.1
                                                top       +15.3          +17.9          +15.8
Flat setup / hold, all paths, both modes (0)    both      +49.6 / +13.9  +42.4 / +16.3  +40.3 / +18.1
``clk_core`` insertion, registers (595 ps)      both      331.6          361.4          349.5
``clk_core`` insertion, remote spare flops      top       --             446.6 (228)    439.2 (224)
``clk_core`` skew, overall (100 ps)             both      65.1           93.0           83.1
``clk_core`` skew, worst partition (80 ps)      partition 61.1           56.9           56.2
``clk_cfg`` insertion (420 ps); skew (80 ps)    top       333.1; 66.2    352.5; 62.1    341.9; 61.3
``rck`` insertion (350 ps); skew (80 ps)        partition 162.7; 35.7    157.0; 32.3    154.0; 32.3
``clk_core`` flops behind a regional gate (70%) both      82.9%          81.2%          81.2% (10,329
                                                                                        of 12,716)
Static IR drop, sign-off, workload (1.5%)       partition 0.40%          0.50%          0.33%
                                                top       0.74%          0.40%          0.40%
IR drop, own check, VDD (1.5%)                  partition --             0.395%         0.274%
                                                top       0.828%         0.497%         0.500%
Power on the workload, typical (mW)             partition 12.34          12.62          12.83
                                                top       57.6           60.15          60.93
Cell area after routing (um2)                   partition 5,420.6        5,482.5        5,496.8
                                                top       3,356.1        3,900.9        3,886.6
Utilization after routing                       partition 72.6%          73.4%          73.6%
                                                top       54.4% (Q)      55.1%          55.1%
Die area (um2)                                  partition 7,937.2        7,937.2        7,937.2
                                                top       76,791.0       76,791.0       76,791.0
Cells after synthesis (48,000 / 28,000)         partition 25,827         25,827         25,827
                                                top       11,488         11,308         11,303
Placed cells                                    partition 35,433         35,294         35,271
                                                top       28,702         33,442         33,143
Wire length (um)                                partition 133,678        139,404        139,492
                                                top       242,265        252,703        253,510
Sign-off DRC violations; router violations      both      0; 0           0; 0           0; 0
Antennas                                        both      not applicable not applicable not applicable
SLVT share, partition / top (25%)               --        5.5% / 8.4%    3.0% / 8.7%    3.8% / 8.3%
=============================================== ========= ============== ============== ==============

The partition's layout changed only where the moved buffers and their
repair went, but the top was rebuilt against the partition's new timing
view: its synthesis reads that view, which took its cell count from
11,308 to 11,303, and its placement, tree and repair followed. The
``clk_core`` skew fell from 93.0 to 83.1 ps and the partition's sign-off
drop from 0.50% to 0.33% with the new layouts; neither was aimed at, and
neither was traced. The kit has no antenna rules, so the antenna check is
not applicable, as before.

The PHY clock latency that the hand-off SDC carries is 138.0 to 138.1 ps
(SS), 102.5 (TT) and 83.6 (FF); flat timing's mean arrival at the port
registers lies 13.5 ps (SS) and 7.3 ps (FF) above it (C5: 13.2 and 6.8).

Spare cells (C6, ``make spare-check``)
--------------------------------------

=========== ======== ===================== ====== ================== =========================
Level       Clusters Gates and flops       Ties   Area (um2)         Greatest distance (22 um)
=========== ======== ===================== ====== ================== =========================
partition   22       572 (44 flops)        132    71.85 + 5.77       17.82 um (XOR2)
top         145      3,770 (290 flops)     870    456.65 + 38.05     18.25 um (AO32)
=========== ======== ===================== ====== ================== =========================

Counts and area are as in C5: 6,058 spare gates and flops and 1,398 ties
in the block, 805.2 um2. At the top 224 spare flops hang on the remote
branch (228 in C5); the rest are on their registers' trees and count in
the clock figures above. Both checks and ``spare-check-test`` passed.

Mutants and coverage
--------------------

As in S16 and S17. Partition, with every bench that reaches it: 27 of 30
(90%), control 20 of 20; survivors 9, 14 and 26; by its own bench alone
86.7% and 90%. Top: 27 of 30 (90%), control 18 of 20 (90%); survivors 1,
2, 5 and control 102 and 104. Lines 100%, branches 98.6% (partition) and
99.3% (top).

Own checks (C6)
---------------

Every own step and its bad-input test passed: scan shift through all 8 +
36 chains (``SCAN SHIFT PASS``, 7 of 7 bad inputs rejected), the
four-state reset runs (``RESET X PASS``), the clock checks (40 passed),
flat timing (above), power and IR (``make power-ir``: partition 16.30 mW,
0.274% / 0.271%; top 100.38 mW, 0.500% / 0.534%, default activity), the
gate-level runs (12 of 12 on each netlist), the hand-off SDC check, the
hand-off view check and the spare check.

The partition's own flow report (``timing_final.rpt``, flow constraints)
shows ``rck`` at -2.2 ps, TNS -33.4 ps: the paths from ``scan_en`` to the
``SE`` pins of the CRC checker's flops (``u_crc_check.syndrome_pin[28]``
the worst), against the flow constraints' input budget. The sign-off modes
hold ``scan_en`` by case analysis, so sign-off does not time these paths,
and flat timing gives them no group of their own. In S16 the same class
read -0.7 ps on lane 7's ``SE`` pins.

Hand-off views from a clean checkout
------------------------------------

``make handoff THREADS=8`` in a fresh clone of ``2091c29`` (the README
commit after the release commit ``3940f4f``; both change documents only
since ``478134f``), with an empty home folder, took 459 s and wrote the 21
files of the manifest. Against the views of the clean run, 15 are byte for
byte the same (netlists, LEF, Liberty at every corner, SPEF). The two GDS
files differ only in the date fields of their library and structure
headers (equal once those are zeroed), and the four SDC files only in the
commit that their header names (``478134f-dirty`` against ``2091c29``).

Not run
-------

Scan capture, power in ``shift``, the typical corner in flat timing and in
the hand-off SDC check, as before. The sign-off DRC ran on 36 of the
partition's 96 windows and 164 of the top's 816, drawn by the command. ``make power-ir-grid`` (the
chip-grid estimate), the 8 and 32 lane builds and a trace of the changes
in skew and partition IR drop were not run on this layout.
