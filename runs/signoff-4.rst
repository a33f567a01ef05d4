Clean sign-off after closure (runs S9, S10, C2 and G2)
======================================================

``make signoff THREADS=8`` ran from a clean clone of commit ``8ec3ca3``
with an empty home folder. It rebuilt both levels from RTL to GDS, ran the
sign-off command on the partition (S9) and, after ``make handoff``, on the
top (S10), and then the project's own checks with their bad-input tests
(C2). The whole target took 55 minutes. ``runs/signoff.csv`` is this run's
``--record`` output (commit ``230790c``).

Verdicts
--------

::

  SIGNOFF PASS edc_channel: 27 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels, record
  SIGNOFF OPEN edc_monitor (not signed off): 28 passed; open: gatesim; not
    applicable: lock, frozen, antenna, rebuilt, record

``lock`` is not applicable in a clone, which has no lock folder beside it;
CI compares it. ``record`` wrote the figures instead of comparing them,
because the run was made with ``--record``. The top's one open item is the
``tool:`` row of its gate-level simulation (record "Top gate-level simulation in the sign-off command").

Two of the sixteen own-check steps failed: ``clock-report-test`` and
``flat-timing-test``. Both failed on their own bad inputs, which no longer
broke this layout for the reason they expect:

- ``late_enable`` scaled the histogram gate's enable net by 60, and the
  enable then still had +333 ps (+533 ps unscaled), so the trunk check
  passed on it.
- ``tight_clock`` ran ``clk_core`` at 880 ps and expected violators in the
  top's own paths, which now hold +66.6 ps; only the partitions' paths
  failed.

Commit ``ae62d67`` scales the enable net by 200 (-659.3 ps) and runs the
clock at 850 ps with violators expected in any group. Both tests then
passed on this layout (``tight_clock: caught, FAIL: all paths: 189 setup
violators, worst -41.4 ps``); every other step passed in the run itself.

Figures
-------

Timing in ps, slow corner for setup and fast for hold, from the sign-off
command (S9, S10) and flat timing of both routed netlists (C2).

============================================ ============== ============== ==============
Figure                                       Limit          S8/C1          S9/S10/C2
============================================ ============== ============== ==============
Setup, partition / top (sign-off)            0              +19.5 / +29.7  +19.5 / +67.7
Hold, partition / top (sign-off)             0              +5.7 / +16.7   +5.7 / +15.5
Flat setup, every group, both modes          0              +26.5          +49.6
Flat hold, every group, both modes           0              +12.5          +13.9
Hold inside the partitions, flat             0              +14.6          +14.8
``clk_core`` insertion, port to flops, SRAMs 595            362.4          331.6
``clk_core`` skew, overall                   100            97.5           65.1
``clk_core`` skew, worst partition           80             62.0           61.1
``clk_cfg`` insertion                        420            334.7          333.1
``clk_cfg`` skew to its 632 core partners    80             74.3           66.2
``rck`` insertion from the partition pin     350            162.9          162.7
``rck`` skew, worst device                   80             35.8           35.7
Flops behind a regional gate                 70%            82.9%          82.9%
Die area, partition / top (um2)              8,000 / 77,500 7,937 / 76,765 7,937 / 76,791
Cells after synthesis, top                   28,000         11,323         11,529
Cells of all levels after synthesis                         114,585        114,791
IR drop, top (sign-off, workload)            1.5%           0.41%          0.74%
IR drop, top VDD (``make power-ir``)         1.5%           0.467%         0.828%
Power, top on the workload (typical, mW)                    57.6           57.6
============================================ ============== ============== ==============

The partition was rebuilt to the same figures as S7. The top's setup
gained 38 ps and its flat setup 23 ps, and both skew figures came well
inside their limits, from the SRAM clock feed of ``ab266be`` (record
"SRAM clock feed and trunk margins") and the measured PHY latency. The top's worst hold is a
scheduler port at the fast corner (+15.5 ps; +13.9 ps flat). Synthesis of
the top gave 11,529 cells against 11,323 in S8; we did not trace the
difference.

The top's IR drop rose from 0.41% to 0.74% (0.467% to 0.828% with the
default activity) and stays under the limit. Its worst point is now
``clkbuf_1_4__f_clk_trunk_tap_out``, a BUFx12f buffer of the ``clk_core``
tree at (402.84, 80.19) um. We have not looked further into the rise.

The chip-grid estimate of the top (``make power-ir-grid``, sources where a
30 um grid's straps cross the block's M7 pins; record "Top IR drop fed from the chip grid's straps")
was repeated on this layout as run G2: 1.245% on VDD and 1.109% on VSS
(1.195% and 1.047% in G1), at a leaf buffer of the histogram gate's tree.

The PHY latency and the agreement of sign-off and flat timing on the PHY
ports are in record "PHY clock latency measured from the top's ports". The hand-off checks passed: both LEFs
match their routed databases (offset 0.000 um, 1,929 and 7,267 pins), the
top with the partition's Liberty views agrees with flat timing within
-4.7 to +1.8 ps across every pin class, mode and corner (scan inputs
widest), and the hand-off SDC gives every endpoint the slack of its source.

Not run
-------

The sign-off command was run without ``--release`` here (see
"Release runs"). Flat timing covers the slow and fast corners only, and
the hand-off SDC check covers SS and FF. Power in ``shift`` and scan
capture were not run.

Repeat at the release (runs S11, S12, C3)
-----------------------------------------

``make signoff THREADS=8`` ran again from a clean clone of ``bab3795``,
which holds release 1.0 (``8b0dcdd``) and the README. The partition ended
SIGNOFF PASS and the top SIGNOFF OPEN on the gate-level ``tool:`` row
alone, every own check and its bad-input test passed (``Every step passed
or is open on signoff/pending``), and the recorded figures came out
identical to ``runs/signoff.csv``.
