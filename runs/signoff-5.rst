Clean sign-off of release 1.1 (runs S13, S14, E1, S15, C4 and G3)
=================================================================

``make signoff THREADS=8`` ran from a clean clone of commit ``b08c273``
with an empty home folder. It rebuilt both levels of 1.0 from RTL to GDS,
applied ECO 1 to the routed 1.0 top (E1, record "ECO 1"), ran the sign-off
command on the partition (S13), on the 1.0 top (S14) and on the 1.1 top
(S15), each after ``make handoff`` of its release, and then the own checks
with their bad-input tests on the 1.1 top (C4). The whole target took 98
minutes, and ended::

  Every step passed or is open on signoff/pending

``make power-ir-grid`` ran after it in the same clone (G3).
``runs/signoff.csv`` is this run's ``--record`` output (commit
``0be7db0``); the partition's and the 1.0 top's rows came out unchanged.

Verdicts
--------

::

  SIGNOFF PASS edc_channel: 27 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels, record
  SIGNOFF OPEN edc_monitor (not signed off): 28 passed; open: gatesim; not
    applicable: lock, frozen, antenna, rebuilt, record
  SIGNOFF OPEN edc_monitor-eco1 (not signed off): 29 passed; open: gatesim;
    not applicable: lock, antenna, rebuilt, record

``lock`` is not applicable in a clone, which has no lock folder beside it;
CI compares it. Both tops are open on the ``tool:`` row of their gate-level
simulation alone, which fails on the same line as in S10 (record "Top
gate-level simulation in the sign-off command")::

  OPEN  gatesim      22 of 24 items passed, 205 s
        fail final/test=rck_late: fails from seed2: ... [66341] device 0:
          retry request with sequence 238 and no outstanding miss

The ECO top's own items::

  PASS  frozen       7 of 7 items passed, 133 s
        note: placement: frozen.except allows 2 changes
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       2 of 2 items passed, 84 s

Figures
-------

The partition and the 1.0 top are those of S11 and S12, figure for figure,
and the 1.0 top's final database is identical to S12's. The 1.1 top:

============================================ ============== ============== ==============
Figure                                       Limit          1.0 (S14/C3)   1.1 (S15/C4)
============================================ ============== ============== ==============
Setup, top (sign-off)                        0              +67.7          +67.7
Hold, top (sign-off)                         0              +15.5          +15.3
Flat setup / hold, every group, both modes   0              +49.6 / +13.9  +49.6 / +13.9
``clk_core`` insertion / skew                595 / 100      331.6 / 65.1   331.6 / 65.1
SLVT share, top                              25%            8.5%           8.4%
Cells after synthesis, top                   28,000         11,529         11,488
IR drop, top (sign-off, workload)            1.5%           0.74%          0.74%
Power, top on the workload (typical, mW)                    57.6           57.6
Lines / branches, top                        90%            100% / 97.8%   100% / 98.6%
Mutants, all / control, with every bench     85% / 70%      86.7% / 85%    90% / 90%
cells_added / cells_removed / nets_rerouted  34 / 15 / 95   --             34 / 2 / 68
============================================ ============== ============== ==============

The synthesized cell count differs because the ECO's equivalence
reference is the whole patched RTL resynthesized; the layout takes only
the cone from it. The 1.1 bench catches top mutants 3 and 103
(``core_reset_at_start`` and ``record_hold``); 1, 2, 5, 102 and 104
survive. The reasons for those that release 2.2 still lists are in
"Release notes", section "Release 2.2".

Own checks (C4)
---------------

Every step of the list passed on the 1.1 top: scan shift through every
chain (``SCAN SHIFT PASS``), four-state reset runs on the patched RTL and
both netlists (``RESET X PASS``), the clock checks (39 passed), flat
timing, power and IR (VDD 0.828%, VSS 0.557%), gate-level runs of all
twelve 1.1 tests four-state on both netlists (``12 passed, 0 failed``),
the hand-off SDC check and the view check (``PASS manifest: release 1.1,
commit b08c273..., 21 files as listed, 16 of them copies of the current
layout``), and each one's bad-input test.

Not run
-------

Scan capture, power in ``shift``, the typical corner in flat timing and in
the hand-off SDC check, as before. The sign-off DRC ran on 164 of the top's
816 windows.
