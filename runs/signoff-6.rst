Clean sign-off of release 2.0 (runs S16, S17 and C5)
====================================================

``make signoff THREADS=8`` ran from a clean clone of commit ``a39c20c``
with an empty home folder. It rebuilt both levels from RTL to GDS, ran the
sign-off command on the partition (S16) and on the top (S17), each after
``make handoff``, and then the own checks with their bad-input tests (C5).
The whole target took 105 minutes (6,286 s) and ended::

  Failed steps:
  clock-report-test
  handoff-check

``runs/signoff.csv`` is this run's ``--record`` output (commit
``e77a9e8``, without the rows of 1.1's ECO top, whose configuration is
gone). The partition's ``--record`` run rewrote that file before the top's
views were written, so the top's hand-off files name ``a39c20c-dirty``.

Verdicts
--------

::

  SIGNOFF PASS edc_channel: 27 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels, record
  SIGNOFF OPEN edc_monitor (not signed off): 28 passed; open: gatesim; not
    applicable: lock, frozen, antenna, rebuilt, record

``lock`` is not applicable in a clone, which has no lock folder beside it;
CI compares it. The top is open on the ``tool:`` row of its gate-level
simulation alone, which fails on the same seed and line as in 1.0 and
1.1 (record "Top gate-level simulation in the sign-off command")::

  OPEN  gatesim      22 of 24 items passed, 342 s
        fail synth/test=rck_late: fails from seed2: ... [66341] device 0:
          retry request with sequence 238 and no outstanding miss
        fail final/test=rck_late: (the same line)

Its stand-in, ``make gate-sim``, ran all twelve tests four-state on the
synthesized and the final netlist: ``12 passed, 0 failed`` on each.

Failed own steps
----------------

``clock-report-test``: the bad input ``late_enable`` (the histogram gate's
enable net with 200 times its resistance and capacitance) no longer made
the enable-timing check fail; on this layout the enable net is short and
the enable stayed 378.6 ps early. The check itself passed on the layout.
With the net scaled 2000 times (commit ``5f06f53``) the test fails the
check as it must (-7,837.9 ps) and the whole ``make clock-report-test``
passed in the same clone after the run (run C5b).

``handoff-check``: the partition's slow Liberty view is 5.5 to 7.4 ps
optimistic against flat timing for the hold of the scan inputs from the
top into ``u_channel0`` and ``u_channel3``, against the check's 5 ps::

  FAIL: scan, top to partition, u_channel0, hold, func slow: Liberty view
    104.2 ps, flat 98.6 ps, optimistic by 5.5 ps
  FAIL: scan, top to partition, u_channel3, hold, func slow: Liberty view
    106.5 ps, flat 99.2 ps, optimistic by 7.4 ps

(the same in ``shift``). The slack itself is about 99 ps at the slow
corner and 19 ps at the fast one, where the view agrees. Every other item
of the view check passed: the manifest (release 2.0, 21 files), the LEF
pins and outline against the routed databases, and the Liberty and flat
sessions. This stays an open item of 2.0; it was not rerun.

Figures against release 1.1
---------------------------

Release 1.1's figures are those of its clean run (S13, S15, C4; record
"Clean sign-off of release 1.1"), or, where marked (Q), of a partial
sign-off run (``--only slack,power,ir,placement,size,routing``) on a
clean rebuild of ``ef68003`` made for this comparison.

=============================================== ============== ================== ==================
Figure (limit)                                  Level          1.1                2.0
=============================================== ============== ================== ==================
Setup, slow corner, func (0)                    partition      +19.5              +30.1
                                                top            +67.7              +45.5
Setup, fast corner, func (0)                    partition      +177.1 (Q)         +188.7
                                                top            +194.2 (Q)         +186.8
Hold, slow corner (0)                           partition      +25.2 (Q)          +14.1
                                                top            +42.3 (Q)          +26.5
Hold, fast corner (0)                           partition      +5.7               +11.2
                                                top            +15.3              +17.9
Flat setup / hold, all paths, both modes (0)    both           +49.6 / +13.9      +42.4 / +16.3
``clk_core`` insertion, registers (595 ps)      both           331.6              361.4
``clk_core`` insertion, remote spare flops      top            --                 446.6 (228 flops)
``clk_core`` skew, overall (100 ps)             both           65.1               93.0
``clk_core`` skew, worst partition (80 ps)      partition      61.1               56.9
``clk_cfg`` insertion (420 ps); skew (80 ps)    top            333.1; 66.2        352.5; 62.1
``rck`` insertion (350 ps); skew (80 ps)        partition      162.7; 35.7        157.0; 32.3
``clk_core`` flops behind a regional gate (70%) both           82.9%              81.2% (10,327 of 12,716)
Static IR drop, sign-off, workload (1.5%)       partition      0.40%              0.50%
                                                top            0.74%              0.40%
IR drop, own check, VDD (1.5%)                  partition      --                 0.395%
                                                top            0.828%             0.497%
Power on the workload, typical (mW)             partition      12.34              12.62
                                                top            57.6               60.15
Cell area after routing (um2)                   partition      5,420.6            5,482.5
                                                top            3,356.1            3,900.9
Utilization after routing                       partition      72.6%              73.4%
                                                top            54.4% (Q)          55.1%
Die area (um2)                                  partition      7,937.2            7,937.2
                                                top            76,791.0           76,791.0
Cells after synthesis (48,000 / 28,000)         partition      25,827             25,827
                                                top            11,488             11,308
Placed cells                                    partition      35,433             35,294
                                                top            28,702             33,442
Wire length (um)                                partition      133,678            139,404
                                                top            242,265            252,703
Sign-off DRC violations; router violations      both           0; 0               0; 0
Antennas                                        both           not applicable     not applicable
SLVT share, partition / top                     --             5.5% / 8.4%        3.0% / 8.7%
=============================================== ============== ================== ==================

The kit has no antenna rules, so the sign-off command's antenna check is
not applicable at either level, as in 1.1. The top's cells after synthesis
fell by 180 against 1.1's ECO reference, since the folded rule is now
synthesized with the rest; the spare cells are not in that count. The top's
cell area and placed cells include the spares (456.6 + 38.1 um2, 4,640
cells). The partition's own IR drop rose from 0.40% to 0.50% (3.5 mV);
its worst pin is a register of the tap capture at the west edge, not a
spare, and it was not traced further.

Spare cells (C5, ``make spare-check``)
--------------------------------------

=========== ======== ===================== ====== ================== =========================
Level       Clusters Gates and flops       Ties   Area (um2)         Greatest distance (22 um)
=========== ======== ===================== ====== ================== =========================
partition   22       572 (44 flops)        132    71.85 + 5.77       17.82 um (XOR2)
top         145      3,770 (290 flops)     870    456.65 + 38.05     18.36 um (AO32)
=========== ======== ===================== ====== ================== =========================

Four partitions hold 2,288 spare gates and flops, so the block has 6,058
and 1,398 tie cells, 805.2 um2 in all. At the top 228 spare flops hang on
the remote branch; the other 62 and the partition's 44 are on their
registers' trees and count in every clock figure above. Both checks and
``spare-check-test`` passed.

Mutants and coverage
--------------------

Mutants caught, partition, with every bench that reaches it: 27 of 30
(90%), control 20 of 20 (100%); survivors 9, 14 and 26. By the
partition's own bench alone, which binds at a release (Q5): 26 of 30 and
18 of 20, survivors also 18 and control 97 and 103, as in 1.1. Top: 27 of
30 (90%), control 18 of 20 (90%); survivors 1, 2, 5 and control 102 and
104. The reasons for those that release 2.2 still lists are in "Release
notes", section "Release 2.2". Lines 100%, branches 98.6% (partition) and
99.3% (top).

Own checks (C5)
---------------

Scan shift through all 8 + 36 chains (``SCAN SHIFT PASS``, 7 of 7 bad
inputs rejected, the spare flop with SI on a chain net among them), the
four-state reset runs on the RTL and both netlists (``RESET X PASS``),
the clock checks (40 passed), flat timing (above), power and IR (above),
gate-level runs (12 of 12 on each netlist), the hand-off SDC check and the
spare check passed, each with its bad-input test, but for the two steps
above.

Continuous integration
----------------------

``.ci/run`` with an empty home folder in a clean clone of ``5f06f53``
failed after 903 s in ``ci-floorplan``: on the placed partition, chain 5
ended open after 121 flops and 474 scan flops stood off the chains.
Global placement's timing repair had put a rebuffer tree on a flop output
that also feeds the next flop's scan input, deeper than the check's walk
of four buffer levels, and the walk then also counted the 44 spare flops
as off the chains. With ``b3d7e2b`` (eight levels, spare flops accepted
with D, SI and SE tied low) the check passes on that layout and fails on
its bad layout, which now also moves a spare flop's SI onto a signal net.
``.ci/run`` then passed in a clean clone of ``b3d7e2b`` with an empty home
folder in 1,289 s (21 minutes), beside the release run Q6.

Not run
-------

Scan capture, power in ``shift``, the typical corner in flat timing and in
the hand-off SDC check, as before. The sign-off DRC ran on 36 of the
partition's 96 windows and 164 of the top's 816, drawn by the command.
``make power-ir-grid`` (the chip-grid estimate) was not run on 2.0.
