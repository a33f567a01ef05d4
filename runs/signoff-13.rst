Release 3.1: a partition outline from the repaired netlist, and a clean sign-off
===============================================================================

The first layout of release 3.1 (``f3487b2``, runs S34 and S35) kept
release 3.0's partition outline. The repaired netlist starts at 54.6% of
that core, and CI's floorplan check failed on it: the placed partition
stood at 66.4% after global placement, over the plan's 54% plus 12 (run
C16). This record covers the new outline, both levels laid out again in
it, the bench and model work that came with it, and the clean sign-off of
the result.

Outline
-------

The partition keeps its width of 152.331 um, set by the south pins, and
takes 176 rows in place of 172. The core is 47.52 um high, which gives the
3.1 netlist (3,810.5 um2 at its floorplan) 53.4% starting utilization.
Scan flops, taps, port buffers and repair then add 11.5 points by the end
of global placement:

.. table:: Floorplan check of the placed partition

   ======================== ==================== ====================
   Figure                   3.0 outline (C16)    3.1 outline (N3)
   ======================== ==================== ====================
   Rows, core height        172, 46.44 um        176, 47.52 um
   Die                      152.331 x 48.649 um  152.331 x 49.801 um
   Starting utilization     54.6%                53.4%
   Placed utilization       66.4% (FAIL)         64.9% (pass)
   ======================== ==================== ====================

The die is 1.152 um taller, six times the 0.192 um common pitch of the
top's M4 and M6 tracks, so the north pins still land on those tracks. At
the top the outline, the partition places and every pin stay as they were;
the SRAMs stand 1.08 um higher, and the M6 strap pairs follow the
partitions' north edge (``PDN_M6_OFFSET`` 3.609 um).

N3 is both levels laid out in the working folder at ``9f88db5``: the
router reported no violation at either level, the partition's global route
had no overflow (S34: 1 edge) and the top's 27 edges (S35: 24), and the
sign-off command's slack group read +30.5 / +15.6 ps at the partition and
+52.5 / +15.7 ps at the top. ``make signoff`` then passed in that folder
at every step but the top's gate-level ``tool:`` row.

Bench and models
----------------

The bench was strengthened where the partition's design bench let mutants
through (record "Mutants that survived the 3.1 design bench"): every
``phy_code`` change is timed to its ``rck`` edge, ``record_hold`` reads back
every lane of device 0 and holds lane 0's records at a busy link,
``resets`` adds a core reset with ``clk_core`` stopped, ``training`` writes
``HIT_LIMIT`` before a stop at a window end, and the partition's design
bench runs ``record_hold`` too (11 of its 12 runs). The first clean run of
these (at ``e525817``) was stopped before its own checks when the bench fix
``3cf214b`` came, so its figures are not used here.

The reset model with real clocks found that an ``rckN_rst_n`` falling
before the first ``clk_core`` edge after ``core_rst_n`` rises can give an
initialization when the core release flop resolves late (design review row
M8, run H2). No pair of synchronizers can order two changes that close, so
the interface now counts such a fall as an overlap of 1 to 15 cycles,
either outcome with both sides alike. With that band, ``make model`` passes
every run, and the copy without the band fails on "no initialization
without overlap" (run H3, 46 min 34 s on three threads, model files of
``c43311b``).

Gate-level simulation of the top
--------------------------------

The top's gate-level group still fails ``rck_late`` from the random starts
seed2 and seed3. At the top the sign-off command simulates the hardened
partition from its RTL, where a two-state flop with an asynchronous set or
clear acts only on an edge. In the failing starts ``u_rck_reset.reset_hold``
starts at 1, so the port's fall gives ``rck_rst_async`` no edge, and the
echo (start 1) or the window flag (start 0) keeps its random value while
``rck`` is stopped. The core side then never commands the initialization,
and a stale miss entry is offered to the scheduler::

   [66341] device 2: retry request with sequence 204 and no outstanding miss
   [67282] device 0: retry request with sequence 126 and no outstanding miss

G4 rebuilt that simulation from the S35 command line in a scratch folder.
From seeds 1 to 12 it failed from ten; with those flops given their reset
level at time 0, wherever ``reset_hold`` started at 1, it passed from all
twelve. Silicon acts on the level, as do the partition's own netlist runs
and the four-state ``make gate-sim``.

Clean sign-off
--------------

S36, S37 and C17 are ``make signoff`` in one clean clone of ``3cf214b``
with an empty HOME and 8 threads (101 minutes). C19 is CI in another
clean clone of the same commit with 4 threads (1,004 s, pass);
C18 ran CI on ``e525817`` before the bench fix (1,119 s, pass).

.. table:: Sign-off of the two 3.1 layouts

   ================================== ======================= =======================
   Figure                             3.0 outline (S34, S35,  3.1 outline (S36, S37,
                                      C14)                    C17)
   ================================== ======================= =======================
   Partition verdict                  SIGNOFF PASS            SIGNOFF PASS
   Top verdict                        OPEN, gate-level row    OPEN, gate-level row
   Setup, partition / top             +22.7 / +43.9 ps        +30.5 / +52.5 ps
   Hold, partition / top              +13.5 / +16.0 ps        +15.6 / +15.7 ps
   Flat setup / hold                  +14.1 / +13.9 ps        +23.8 / +15.3 ps
   Partition / block power, workload  9.66 / 46.92 mW         9.59 / 46.65 mW
   IR drop on the workload, part./top 0.50% / 0.44%           0.26% / 0.41%
   Cells after synthesis, part./top   22,380 / 11,013         22,380 / 11,441
   Top global-route overflow          24 edges                27 edges
   ``clk_core`` insertion / skew      336.3 / 71.8 ps         326.5 / 66.5 ps
   Partition mutants, design bench    83.3% / 80.0%           93.3% / 100%
   alone (all / control)
   ================================== ======================= =======================

The top's synthesis reads the partition's timing view, so the new
partition layout changed the top's netlist too (11,441 cells, 3.8% more).
Every own check and its bad-input test passed in C17: gate-level runs
17 of 17 on both netlists, synchronizer pairs 119 / 3 at most 1.22 / 0.27 um
apart with no cell between, spare reach 17.04 / 18.23 um, the views at
most +1.1 / +3.7 ps optimistic, and the PHY clock latency 0.0 ps off flat
timing. The run took 101 minutes, longer than S34's 68, as the release
runs and CI shared the machine for part of it.

The release runs, in the clone of S36 and S37, give SIGNOFF PASS for the
partition (Q15; its mutants 93.3% and 100% by the design bench alone, with
mutant 10 a survivor there as its proof ran out of time) and SIGNOFF FAIL for
the top (Q16), which fails on the gate-level row because a release run
admits no open item.

Not run or not met
------------------

* The top is SIGNOFF OPEN on its gate-level ``tool:`` row. The row's text
  in ``signoff/pending`` still names release 3.0's case and an older cause;
  that list is locked for this release.
* The eight-lane derivative was not laid out again; main's ``LANES=8``
  build passes the design and bench groups of both its levels in CI.
* Partition mutant 28 and top mutant 5 are status counter bits that need
  2^23 misses and 2^31 words, beyond any run.
* In the simulator of ``make gate-sim``, ``resets`` at 8 lanes fails from
  some bench seeds (3, 6, 9 and 10 of 1 to 11), where the bench times its
  check of the codes after an ``rck`` reset on device 0's windows alone
  (record "Mutants that survived the 3.1 design bench"). The sign-off runs
  and ``make gate-sim`` use seed 1, which passes.
