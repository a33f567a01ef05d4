Synchronizer pairs placed together (runs N1, N2)
================================================

Every clock-domain crossing must go through two flops with nothing between
the stages, placed together. The partition has 109 such pairs (107 bits of
``sync_2ff`` instances and the first two flops of its two ``reset_sync``),
and the top has three, all in ``reset_sync``. The sign-off command's
crossing search of N2 found no other synchronizer at either level. N1 is
the layout of ``7e3363f`` rebuilt in the working folder on 4 threads (its
flow report equals B2's to the last digit), and N2 the layout of
``7f9db91``, which rebuilds byte for byte from that commit. ``make
sync-pairs`` ran on both.

Cause
-----

The kit's plain flops have QN alone, and synthesis keeps every register in
its RTL polarity, so every pair came out of synthesis with an inverter
between its stages. Nothing in the flow held the stage net or the stages'
places either. In N1 hold repair (``HOLD_SLACK_MARGIN`` of 20 ps) had put a
buffer after the inverter on 17 pairs of the partition, and 59 pairs stood
more than 2 um apart::

   u_retry_control.u_issued_sync.sync_meta[2]: between the stages
     INVxp33_ASAP7_75t_R _34440_, BUFx2_ASAP7_75t_R hold10558
   u_code_fifo.u_fifo.u_wr_gray_sync.sync_meta[2]: stages 11.232 um apart, over 2.0 um

Fix
---

Before global placement, ``flow/sync_stages.tcl`` rebuilds each first
stage that has a twin with Q (DFFHQx4 for DFFHQN) as that twin under its
own name, so that its Q drives the second stage's D alone, and marks every
stage net dont_touch. After detailed placement, ``flow/sync_place.tcl``
moves each second stage to the free slot nearest its first stage and lets
detailed placement make room. The reset synchronizers keep their inverter,
since the kit's only flop with an asynchronous clear (DFFASRHQNx1) has QN
alone.

The equivalence proof of the placed partition (``make ci-flow``) ended
INCONCLUSIVE after 11 minutes on the rebuilt stages, because the synthesis
ladder that guides it still named QN for those 107 registers. The job now
drops such rows (``tools/``), and the proof passes in 30 s, as on N1.

Results
-------

.. table:: Synchronizer pairs (``make sync-pairs``; distance centre to centre, Manhattan, limit 2.0 um)

   ========================================= ================ ============== ========== ==========
   Figure                                    Partition N1     Partition N2   Top N1     Top N2
   ========================================= ================ ============== ========== ==========
   Pairs in the RTL / in the layout          109 / 109        109 / 109      3 / 3      3 / 3
   Farthest pair (um)                        11.232           1.215          1.566      0.378
   Pairs over 2.0 um                         59               0              0          0
   Pairs with a cell between the stages      109 (17 with a   2 (inverter)   3          3
                                             hold buffer)                    (inverter) (inverter)
   Pairs with another load on a stage net    0                0              0          0
   Verdict                                   FAIL, 168 faults FAIL, 2        FAIL, 3    FAIL, 3
   Check's run time (s)                      4.2              5.0            5.5        5.2
   ========================================= ================ ============== ========== ==========

``make sync-pairs`` took 12 to 20 s for both levels, the RTL elaboration
included, on a machine shared with other runs (4 to 10 s a level in the
check itself), and ``make sync-pairs-test`` 46 s; all nine broken copies of
the partition (eight of its layout, one of its RTL) failed with their own
fault.

.. table:: Timing (ps); flow report of each level, and the worst hold into a second stage

   ============================================= ============ ============ ========= =========
   Figure                                        Partition N1 Partition N2 Top N1    Top N2
   ============================================= ============ ============ ========= =========
   Setup, slow, ``clk_core``                     -12.6        -15.8        +43.8     +33.8
   Setup TNS, slow, ``clk_core``                 -1,076.7     -2,289.9     0         0
   Setup, slow, worst clock                      -12.6        -15.8        +25.4     +5.7
   Hold, fast, worst clock                       +15.6        +12.0        +13.1     +16.7
   Hold into a second stage, fast                +15.7        +20.5        +20.8     +20.8
   Cells (buffers)                               33,155       33,019       35,446    35,203
                                                 (9,749)      (9,759)      (19,876)  (19,487)
   ============================================= ============ ============ ========= =========

The partition's negative figures are the ``scan_en`` budget of the flow's
own constraints, as in B2; the top's worst setup in N2 is the same budget
into ``u_channel3`` (``rck3``), which moves with the partition's timing
view. The sign-off command's timing of N2 (``--only``, partial runs) gives
+45.6 ps setup and +13.8 ps hold for the partition, and +37.6 and +15.3 ps
for the top, against +40.0 and +14.5, +30.4 and +13.0 ps in S32 and S33.
The partition's partial run also passed ``equiv``, ``rtl``, ``structure``,
``crossings``, ``placement``, ``electrical`` and ``clocks``, and the top's
``crossings``. The two flow scripts take 0.04 and 0.07 s in the partition
and 0.02 and 0.04 s in the top.

Not met, and not run
--------------------

The five reset synchronizers keep an inverter between their stages, so
``make sync-pairs`` fails at both levels and stays in ``make signoff`` as a
listed miss. A first stage built with a set in place of its clear would
hold the complement of ``release_meta``, which the polarity that synthesis
and the equivalence checks keep does not allow.

The eight-lane derivative was not built. Of the other own checks only
``reset-x`` ran on N2, and passed on the RTL and on both netlists, three
sequences each; ``gate-sim``, ``scan-shift``, ``flat-timing`` and the rest
were not repeated. The sign-off command ran only the groups named above.
