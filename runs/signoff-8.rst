Release 2.1 sign-off (runs E3, E4, S20, S21, S22, C7)
=====================================================

We ran ``make signoff`` once on 8 threads in a clean clone of ``69a4d45``
with an empty home folder (6,897 s, 11:55 to 13:50). It rebuilt both levels
to GDS and ECO 2 on the routed 2.0 top, wrote the hand-off views of 2.1,
ran the sign-off command on the partition (S20), the 2.0 top (S21) and the
ECO top (S22), and then our own checks on the ECO top (C7). It ended
"Every step passed or is open on signoff/pending". The ECO itself and its
development runs E3 and E4 are in record "ECO 2".

The routed 2.0 top of the clean run equals the one of release 2.0 byte for
byte (``6_final.odb``, ``6_final.v`` and ``6_final.spef``), and so do the
partition's netlist, DEF, LEF and slow Liberty view; the GDS differ in
their header dates. The ECO top of the clean run equals that of run E4
(``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef``).

Verdicts
--------

=== ================================= ==========================================
Run Configuration                     Verdict
=== ================================= ==========================================
S20 ``signoff/edc_channel.toml``      SIGNOFF PASS, 27 passed
S21 ``signoff/edc_monitor.toml``      SIGNOFF OPEN, 28 passed, open: gatesim
S22 ``signoff/edc_monitor_eco2.toml`` SIGNOFF OPEN, 29 passed, open: gatesim
C7  own checks on the ECO top         every step and every bad-input test passed
=== ================================= ==========================================

The open row at both tops is the gate-level ``tool:`` row (record "Top
gate-level simulation in the sign-off command"): ``rck_late`` from the
random start seed2 on both netlists, at the same line on the ECO top
(66,341 ps). ``make gate-sim`` stands in and passed all twelve runs of the
2.1 bench on both netlists of the ECO top. The lock check reads N/A in a
clone outside the project's own folder, as in every clean run.

From S22::

   PASS  frozen       17 of 17 items passed, 202 s
   PASS  goals        ... cells_added 0, cells_removed 0, cells_moved 0,
                      cells_resized 0, nets_rerouted 16 (at most 25)
   PASS  faults       retry_stall_undone, read_only_okay, divider_on_core_reset
   OPEN  gatesim      fail synth/test=rck_late, final/test=rck_late: fails from seed2

Figures against release 2.0
---------------------------

============================================= ============== ============== ==============
Figure                                        2.0 (S18, S19) 2.0 top (S21)  2.1 top (S22)
============================================= ============== ============== ==============
Setup, slow, func (ps)                        +43.4          +43.4          +43.4
Hold, fast, func (ps)                         +15.8          +15.8          +15.8
Hold, slow, func (ps)                         +34.5          +34.5          +34.5
Static IR drop, top grid                      0.40%          0.40%          0.40%
Power on the workload (mW)                    60.9           60.9           60.9
Cells after synthesis (patched RTL for 2.1)   11,303         11,303         11,260
Mutants, all / control                        90% / 90%      90% / 90%      93.3% / 100%
Lines / branches                              100% / 99.3%   100% / 99.3%   100% / 99.3%
DRC (windows drawn)                           0 (164 of 816) 0 (164 of 816) 0 (164 of 816)
============================================= ============== ============== ==============

The partition (S20) gives what S18 gave: setup +41.0 ps, hold +17.1 ps, IR
0.33%, 12.8 mW. Its mutants rose from 27 to 28 of 30 (control 20 of 20),
since the partition bench now catches 14; survivors 9 (proved equal at
window level only, record "ECO 2") and 26. At the ECO top the mutants are
28 of 30 and control 20 of 20, with the extra bench's gate watcher
catching 102 and 104 (by the design's own bench alone, which is what binds
at a release, 93.3% and 90%); survivors 2 and 5. Mutant 1 is caught by the
exact end of a clear sweep.

Own checks (C7)
---------------

Flat timing of the ECO top with its four partitions: setup +40.3 ps, hold
+18.1 ps, as in C6. The PHY clock latency of the SDC equals the flat middle
arrival of the port registers to 0.0 ps at every partition, mode and
corner (SS 138.6 to 138.8 ps, FF 84.0 ps). The partition views read
within -4.9 and +1.0 ps of flat across the partition pins; the top's own
view reads within -4.6 and +3.1 ps of flat at the top's ports (worst
optimistic: hold at a scan output; scan inputs -1.4 to +1.0 ps). The
manifest names release 2.1 and commit ``69a4d45`` with no ``-dirty``.
Scan shift passed on every chain (chain 33 now 715 flops), the reset runs
found no unknown control output, and the spare check passed on the ECO
top with the four used spares listed and every kind within 18.25 um of
every cell. Clock figures are those of C6 (``clk_core`` insertion 349.5
ps, remote spare flops 439.3 ps, skew 83.1 ps, ``clk_cfg`` skew 61.3 ps).

Not checked
-----------

The top's chip-grid IR estimate, scan capture, power in ``shift``, the
typical corner in flat timing, and the 8 and 32 lane builds were not run
on 2.1. The sign-off DRC covered 164 of the top's 816 windows. The
partition-level proof of mutant 9 was undecided twice and is not part of
``make signoff``.
