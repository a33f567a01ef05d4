Design review
=============

The plan was reviewed twice before design work, each time against concrete
failing cases, and the layout's closure added findings of its own. The
tables below keep the result. A test named ``+test=NAME`` is a run of the
top testbench ``edc_monitor_tb``, ``crossing_tb`` is the crossing unit
testbench run by ``tests/run_crossings.sh``, and the protocol models are run
by ``make model``. A row that no run checks yet says so and names the run
that will.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix in this design
     - Test or run
   * - R1
     - PHY budgets at the top counted from the ``rck`` port: codes miss their output delay by 20 to 45 ps and taps miss hold by about 200 ps.
     - serious
     - The top times each device's PHY ports against a virtual clock whose latency is the mean ``rck`` arrival at the partition's ``rck`` registers, counted from the top's ``rckN`` port and measured flat on the routed layout of both levels per corner and device (``make phy-latency``, review row V1).
     - Sign-off timing of ``edc_monitor`` in both modes at every corner (run S10), and ``make flat-timing`` against the real port registers (run C2).
   * - R2
     - Lane maps held only at 16 lanes: at 8 lanes half the pins are never tracked, at 12 some macros are overloaded.
     - serious
     - ``TRACKING_LANES`` in ``edc_pkg``, 8, 16 or 32 only, read by both levels; lane ``l`` serves ``P`` neighbouring pins; macro = lane mod 8.
     - Elaboration assertion; every run of the bench at 16 and 8 lanes (the derivative's sign-off), and eleven of twelve at 32 (``make lanes``, run L2).
   * - R3
     - A reset of one side of a crossing clears its pointer while the other side samples it, so a slot is popped twice or a FIFO overflows.
     - serious
     - Crossing state is cleared only by the crossing-initialization handshake, with both sides in reset.
     - ``reset_init.m``; ``crossing_tb``, each side reset alone in every cycle of a transfer; ``+test=reset_sweep``.
   * - R4
     - With the tracking gate closed an ``rck`` reset leaves the core side unclocked, so codes are not sent again.
     - serious
     - Gate enables also open for work from the far side of a crossing; the synchronizers sit on the ungated branch; full resend of the codes.
     - ``+test=training``, reset of device 0's ``rck`` just after a window ends, with training stopped and the gate closed; all 64 codes must come again within 80 cycles. Fault ``gate_ignores_resend`` fails it.
   * - R5
     - Reset synchronizers with synchronous assertion never assert while their clock is stopped, so the ``rck`` side stays unknown.
     - serious
     - ``reset_sync`` asserts asynchronously and releases after two edges; minimum reset lengths are specified.
     - ``+test=storm`` (fault ``reset_assert_on_edge`` fails it there); ``make reset-x``, four-state from X with ``rck`` started after the core reset (run C2). ``+test=rck_late`` passes with the fix undone in the two-state RTL run, so it is not the test of this row.
   * - R6
     - ``clk_cfg`` declared divide-by-2 in shift, where it runs at the ``clk_core`` rate.
     - serious
     - Shift constraints declare ``clk_cfg`` with a division of 1.
     - Early sign-off run and ``make ci-flow``; shift timing after routing in the whole sign-off runs (S7, S8) and flat (C1).
   * - R7
     - Windows ignore the PHY latency, so about 10 of 36 samples count under the wrong bin.
     - serious
     - ``window_control`` on ``rck`` marks each window's first sample 8 cycles after the change; a code entry carries both codes.
     - ``+test=workload`` and ``+test=training``, PHY model with latency 8, compared with the reference model (fault ``marks_without_latency`` fails ``+test=workload``).
   * - R8
     - A core reset stops ``clk_cfg`` or runs it at the core rate with the AXI port live.
     - serious
     - The divider belongs to the AXI domain and is held open while ``cfg_rst_n`` is asserted.
     - ``+test=axi``, first access in the first ``clk_cfg`` cycle after reset; ``+test=resets``, AXI reset alone with a write in progress and a ``HIST_DATA`` read across a core reset; a check in every run that ``cfg_phase`` alternates through core resets and stays high while the AXI reset holds the divider (fault ``divider_on_core_reset`` fails ``+test=resets``); ``make reset-x``, both resets together at minimum length, four-state (run C2).
   * - R9
     - Two misses one ``rck`` cycle apart cross as toggles that merge or cancel.
     - serious
     - Misses go through a Gray-pointer FIFO with their sequence numbers; issues return as a Gray count.
     - ``retry.m``; ``+test=retries``, two corrupted words in a row with the ``rck`` phase swept.
   * - R10
     - A held ``sched_retry_ready`` delays another device's alternate code to about 45 ns.
     - moderate
     - Each request enters its device's pending place at once; that is the issue.
     - ``retry.m``; ``+test=retries``, scheduler held for 40 ns with misses on two devices 1 ns apart.
   * - R11
     - The IR analysis counted each SRAM at 1.5 mW on top of its own 3 mW.
     - moderate
     - No addition while the workload keeps the SRAM busy; each SRAM is checked at 1.5 mW or more.
     - ``make power-ir`` fails when an SRAM counts with less than 1.5 mW; each counts with 3.0 mW (run C1). Sign-off IR drop of the top on the workload, 0.41% (run S8).
   * - R12
     - The size table did not add up.
     - moderate
     - Table corrected; port buffers counted apart.
     - First synthesis run of each level (Size in the design specification). The count of all levels after routing is not covered yet.
   * - R13
     - The latency table left out the pin-to-capture time and the registers carrying the issue back.
     - moderate
     - Recounted register by register: 10.6 of 14 core cycles and 14.9 of 22 ns.
     - ``+test=retries``, single misses at swept phases.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix in this design
     - Test or run
   * - S1
     - The pin rotation and the bin sweep advanced together, so each pin saw only half the bins.
     - serious
     - The bin advances once every ``P`` windows, so every pin sees every bin in ``32 P`` windows.
     - ``+test=training``, every bin of every pin and threshold of device 0 (fault ``bin_every_window`` fails it); ``+test=workload``.
   * - S2
     - Misses were lost while the scheduler stalled.
     - serious
     - 32-entry miss FIFO, a stated limit of 32 unaccepted misses per device, ``miss_drop`` status when it is broken.
     - ``retry.m``; ``+test=retries``, scheduler held; ``+test=storm``, a run beyond the limit that sets ``miss_drop`` (fault ``short_miss_fifo`` fails it).
   * - S3
     - Nothing tied the alternate offset to the retried burst.
     - serious
     - Input ``phy_tap_retry``; ``phy_alt_valid`` stays high until every issued retry has returned.
     - ``retry.m``; ``+test=retries``, including a tagged word with nothing outstanding (faults ``untagged_returns`` and ``offset_follows_register`` fail it).
   * - S4
     - A reset of ``rck`` alone discarded code updates that were never sent again.
     - serious
     - All 64 codes are sent again after a reset of ``rck`` alone, as after a core reset.
     - ``+test=resets``, codes moved just before an ``rck`` reset reach ``phy_code`` after it (fault ``no_resend_after_rck_reset`` fails it); ``+test=training``.
   * - S5
     - An asynchronous reset assertion could corrupt crossing state.
     - serious
     - Assertion is synchronized as well, by two more flops in ``reset_sync``.
     - ``crossing_tb``; ``+test=reset_sweep`` (fault ``reset_assert_unsynchronized`` fails it).
   * - S6
     - Closely spaced resets initialized one side only.
     - serious
     - Crossing-initialization handshake.
     - ``reset_init.m``; ``crossing_tb``, resets back to back; ``+test=reset_sweep`` (fault ``clear_by_own_reset`` fails it).
   * - S7
     - At 8 lanes the aligned windows give each arbiter queue more than one record per cycle. With the earlier shared queues a queue model dropped records at any depth.
     - serious
     - The arbiter has a queue per device and macro, two records deep. At 8 lanes each queue receives the upper and lower record of one lane at a window end and has drained them before the next (see the specification, section "Eight-lane derivative"). No design change.
     - ``+test=training`` ends with all four devices' windows aligned at the shortest window (18 cycles at 8 lanes) for ``32 P`` windows, and checks every histogram field against the model with no record dropped (run L2); fault ``arbiter_queue_shallow`` (queues one record shallower) fails it in the derivative's sign-off.

Protocol models
---------------

These cases came out of the Murphi models (``make model``), or were
reproduced by them for the rules that the release 3.0 RTL followed. Each is
a test case for the testbench, given cycle by cycle below. A name such as
``reset_init_old_join`` is a changed copy of a model in
``model/murphi/run.sh``, and the text in quotes is the check that must fail
on it. The results are those of run H2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix in this design
     - Test or run
   * - M1
     - After power-up an echo already on its way is taken as the answer to a new command, so one side clears its pointers and the other does not.
     - serious
     - The core side raises a command only while it sees no echo, the command is raised from any state while both reset windows are open, and the echo is held low while the ``rck`` reset port is asserted. The models pass from any start value of the handshake flops.
     - ``reset_init_echo_not_held`` (echo not held) fails on "write pointer cleared, read pointer not"; ``crossing_tb``, power-up with both resets asserted (without the echo's clear it ends with no initialization at power-up, four-state). No two-state bench run depends on the clear, so the fault ``echo_not_held_in_reset`` left the sign-off fault list in 3.1.
   * - M2
     - After a reset of ``rck`` alone, a retried word of a cancelled retry comes back tagged and is counted as the return of a later retry, so ``phy_alt_valid`` falls before that retry's burst returns.
     - serious
     - Settled in the interface as a rule for the controller and PHY.
     - ``retry_stale_tags`` fails on "phy_alt_valid high while a live retry is out"; ``+test=resets``, a cancelled burst returned without ``phy_tap_retry``.
   * - M3
     - A retried word that returns before the issue count has crossed back finds ``phy_alt_valid`` low. After an ``rck`` reset the first acceptance that the scheduler's gap allows can come up to about 1.5 ns before ``phy_alt_valid`` rises again.
     - moderate
     - Settled in the interface as a rule for the controller and PHY. The models assume that a retried burst returns once ``phy_alt_valid`` has been high with its issue counted, which every memory read outlasts after an acceptance.
     - ``retry_early_return`` fails on "retried word returned while phy_alt_valid is low"; ``+test=retries``.
   * - M4
     - The core side clears the code FIFO's write pointer on the edge where it drops the command. When the ``rck`` side's pointer synchronizer resolves one edge later than its command synchronizer, a clear that ends with ``command_seen`` ends before the cleared pointer arrives, and the code reader pops an entry that was never written.
     - serious
     - ``rck_clear`` is ``joined | clear_hold``: ``joined`` falls one ``rck`` edge after ``command_seen`` and ``clear_hold`` adds one more. A copy of ``reset_init_code`` without ``clear_hold`` passes (run by hand, 1,889,628 states), so the hold is a spare edge.
     - ``reset_init_code`` passes; ``reset_init_code_early_end`` (clear ends with ``command_seen``) fails on "code read from an empty FIFO". No simulation catches the hold's removal: every bench run and ``crossing_tb`` pass without it, because the case needs two synchronizers to resolve on different edges, which a zero-delay run cannot produce.
   * - M5
     - The rule at the ports needs a port to stay released between two of its resets. With 5 released cycles an ``rck`` reset comes while the core side still holds a command that the ``rck`` side did not join, and the ``rck`` side joins it in its new window for one edge and clears alone.
     - minor
     - No design change: the interface asks for 16 released cycles. With the real clocks and the ports apart (below, M8) 6 to 8 released cycles pass every check (copies run by hand). ``reset_init_fast_rck``, with either clock up to twice as fast as the other, passes, and so does a copy without FIFO entries with ``rck`` up to three times as fast, from one power-up state (run by hand).
     - ``reset_init_real_apart`` and ``reset_init_fast_rck`` pass; ``reset_init_short_gap`` (5 released cycles) fails on "write pointer cleared, read pointer not".
   * - M6
     - The release 3.0 ``rck`` side joined every command it saw. A core reset alone that follows an ``rck`` reset alone within about one cycle initializes the crossing and holds the ``rck`` side in reset past the edge at which the PHY may send its first word, so sequence numbers shift.
     - serious
     - The ``rck`` side joins only inside its own reset window, and the core side withdraws a command that is not joined when the window flag falls.
     - ``reset_init_old_join`` (3.0 join rule, free clocks) fails on "rck side re-enters reset", and ``reset_init_old_join_real`` (real clocks) on "no initialization without overlap"; ``crossing_tb``, the two ports' resets in turn with gaps of 0 to 13 cycles.
   * - M7
     - The release 3.0 cancel set the returned count to the issue count. A request issued before or during an ``rck`` reset and accepted after it counts as returned, so ``phy_alt_valid`` falls while its burst or a later one is out.
     - serious
     - The returned count takes the accept count, for four ``rck`` edges past the ``rck`` reset, and the scheduler accepts no request of the device in the 8 ``clk_core`` cycles after ``rckN_rst_n`` rises. Copies of ``retry_resets`` (run by hand) pass with a gap of 7 cycles and with a cancel of 1, 2 or 3 edges past the reset.
     - ``retry_resets`` passes; ``retry_old_cancel`` (3.0 rule) and ``retry_early_accept`` (gap of 6 cycles) fail on "phy_alt_valid high while a live retry is out"; ``retry_short_cancel`` (cancel ending with the reset) fails on "cancelled retry left outstanding"; ``+test=retry_cancel``.
   * - M8
     - Resets that do not overlap initialize. ``rckN_rst_n`` falls after ``core_rst_n`` has risen but before the next ``clk_core`` edge, and that edge takes the core port's release late. The ``rck`` window flag, set at once by the port, is then seen by the core side while its window is still open, the core side commands, and the ``rck`` side joins in its new window. Both sides clear, but the core side stays in reset until the handshake ends, after ``rckN_rst_n`` rises, instead of leaving it at the fourth edge after its port rose.
     - moderate
     - No design change: two port changes that close cannot be ordered by synchronizers, so the interface counts an ``rckN_rst_n`` that falls less than one ``clk_core`` cycle after ``core_rst_n`` rises as an overlap of 1 to 15 cycles (either outcome, both sides alike), with the core side's release bound counted from the later port rise. Both sides clear in this case, so the crossing state stays consistent.
     - ``reset_init_real`` passes with that band (run H3); ``reset_init_no_band``, which counts the band as apart, fails on "no initialization without overlap"; ``reset_init_real_apart`` passes. ``crossing_tb`` cannot produce the case, since its synchronizer stand-in delays the ``sync_2ff`` instances but not the release flops of ``reset_sync``, and the bench's ``reset_pairs`` at gap 0 with the core reset first, inside the band, gives resets alone in a simulation where no flop resolves late.

Test cases from the models
~~~~~~~~~~~~~~~~~~~~~~~~~~

M1 with the echo not held low (``reset_init_echo_not_held``), from power-up
with both reset ports asserted.

======= ===================================================================
Step    What happens
======= ===================================================================
1       The ``rck`` side joins on its command synchronizer's start value,
        and the core side raises a command. Not held low, the echo rises
        although ``rckN_rst_n`` is still asserted.
2       The core side clears, drops the command, sees the echo fall and
        raises a new command at once, since both windows are still open.
3       The ``rck`` side's command synchronizer resolves late, so it sees
        the first command end and the second begin one edge apart, and
        echoes again. The core side takes that echo as the answer to its
        second command, clears and leaves reset when ``core_rst_n`` rises.
4       The ``rck`` side joins once more and clears its write pointer after
        the core side's last clear.
======= ===================================================================

M4 without the extra edges (``reset_init_code_early_end``), with every
reset at its minimum length.

======= ===================================================================
Step    What happens
======= ===================================================================
1       Both sides initialize at power-up. The core side writes one entry
        into the code FIFO, which the ``rck`` side reads.
2       Both resets overlap again and the ``rck`` side joins. ``rckN_rst_n``
        rises, the echo rises, and the core side passes CLEAR into RELEASE,
        clearing the code FIFO's write pointer and dropping the command on
        the same edge.
3       The ``rck`` side's synchronizer of the write pointer resolves late,
        that of the command on time.
4       The clear ends when ``command_seen`` falls, one edge before the
        cleared pointer arrives, and the code reader pops from an empty
        FIFO.
======= ===================================================================

M5 with 5 released cycles (``reset_init_short_gap``, real clocks).

======= ===================================================================
Step    What happens
======= ===================================================================
1       Both sides initialize at power-up. ``rckN_rst_n`` is asserted again
        5 ``rck`` cycles after it rose, alone.
2       ``core_rst_n`` falls and ``rckN_rst_n`` rises about two ``rck``
        cycles later. The core side commands, but the command reaches the
        ``rck`` side one edge after its window has closed, so it is not
        joined and the window flag falls.
3       ``rckN_rst_n`` falls again 5 ``rck`` cycles after it rose, and the
        flag is set at once. The core side's synchronizer takes the new
        flag one edge late, so the core side withdraws the command and
        raises a new one two edges later.
4       The ``rck`` side, now in its new window, still sees the withdrawn
        command and joins it for one edge. It clears its write pointer
        while the core side has not cleared.
======= ===================================================================

M6 with the release 3.0 join rule (``reset_init_old_join_real``, real
clocks).

======= ===================================================================
Step    What happens
======= ===================================================================
1       ``rckN_rst_n`` is asserted alone and rises.
2       ``core_rst_n`` falls just after it, so the ports do not overlap.
        The core side's window opens at its second edge and, still seeing
        the ``rck`` window flag, it raises a command at its third.
3       The command reaches ``command_seen`` at the third ``rck`` edge
        after the rise, one edge after the ``rck`` window closed.
4       Under the 3.0 rule the ``rck`` side joins at the fourth edge, where
        its internal reset ends, and stays in reset. With the window rule
        it does not join, and the core side withdraws the command.
======= ===================================================================

M2, device 0 (``retry_stale_tags``):

======= ===================================================================
Step    What happens
======= ===================================================================
1       ``rck0_rst_n`` falls, and ``rck0`` registers a missed word (A) at
        its second edge, before the internal reset.
2       A is issued and accepted while ``rck0_rst_n`` is asserted, so it
        is cancelled.
3       ``rck0_rst_n`` rises. The accept count crosses and the cancel sets
        the returned count to it.
4       A second missed word (B) is issued and accepted at the ninth
        ``clk_core`` edge after the rise, and ``phy_alt_valid`` rises.
5       The PHY returns A's burst with ``phy_tap_retry`` set. It is counted
        as B's return, and ``phy_alt_valid`` falls while B's burst is out.
======= ===================================================================

``+test=resets`` checks the rule's other side: a cancelled burst is
returned untagged and ``phy_alt_valid`` stays low.

M3 needs no stimulus of its own: it is the retry latency test run with a
PHY model that returns the retried burst earlier than the rule allows, which
must fail.

M7, device 0, with the release 3.0 cancel (``retry_old_cancel``):

======= ===================================================================
Step    What happens
======= ===================================================================
1       ``rck0_rst_n`` falls, and ``rck0`` registers a missed word (A) at
        its second edge, before the internal reset. ``rck0_rst_n`` rises.
2       A is issued at the third ``clk_core`` edge after the rise. Its
        issue reaches the ``rck`` side during the cancel, and the 3.0 rule
        sets the returned count to the issue count.
3       ``rck0`` registers a second missed word (B) after its internal
        reset, and B is issued.
4       The scheduler accepts A at the ninth and B at the tenth ``clk_core``
        edge after the rise. ``phy_alt_valid`` rises with one retry
        outstanding.
5       A's burst returns with ``phy_tap_retry``, the returned count
        reaches the issue count, and ``phy_alt_valid`` falls while B's
        burst is out. Under the acceptance rule the returned count takes
        the accept count, so both stay outstanding.
======= ===================================================================

M8 (``reset_init_real`` of run H2, one thread, the shortest case). Times
are from the first ``rck`` edge, with ``rck`` at 1,000 ps and ``clk_core`` at
941 ps.

======= ===================================================================
Time    What happens
======= ===================================================================
0       Both ports are asserted from power-up. The core side commands at
        ``clk_core`` edge 3, the ``rck`` side joins at ``rck`` edge 6.
15.0    ``rckN_rst_n`` rises after ``rck`` edge 16. The echo rises at
        18.0 ns, the core side passes CLEAR and RELEASE, and the handshake
        ends with the core side in IDLE at 27.294 ns. ``core_rst_n`` is
        still asserted.
31.0    ``core_rst_n`` rises. Just after ``rck`` edge 32 (31.000 ns),
        16 ``rck`` cycles after its last rise, ``rckN_rst_n`` falls, and
        ``rck_rst_async`` sets the window flag at once. The ports do not
        overlap.
31.059  ``clk_core`` edge 33 takes the flag into its synchronizer, but its
        first release flop resolves late and stays low.
32.000  ``clk_core`` edge 34: the release flop goes high and the flag is
        seen. The core window is still open.
32.941  ``clk_core`` edge 35: the core side raises a command, and
        ``reset_hold`` releases, closing the window.
33.000  ``rck`` edge 34: ``rck_rst`` is asserted, and the ``rck`` window
        opens.
34.824  ``clk_core`` edge 37 ends the core side's internal reset, but the
        command holds it in reset until the echo, after ``rckN_rst_n``
        rises at least 16 ``rck`` cycles later.
35.000  ``rck`` edge 36: ``command_seen`` is high inside the window, and the
        ``rck`` side joins.
======= ===================================================================

The model lets ``clk_core`` edge 33 take the rise late because no ``rck``
edge more than one time unit (59 ps) ahead of it has settled the rise. The
same case arises with both port changes inside the last 59 ps before that
edge, in the same order.

Closure findings
----------------

These came out of the layout, the views and the release runs after RTL
freeze. None needed an RTL change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix in this design
     - Test or run
   * - V1
     - The top's PHY virtual clocks took the partition's mean ``rck`` arrival from its own ``rck`` pin and left out the top's ``rckN`` port driver and wire, so the top's constraints, which are also hand-off views, were kind to PHY input setup and output hold: the mean arrival is 145.3 ps from the port at the slow corner against the 131.7 ps used (87.4 against 81.5 at the fast one). The 27.3 ps first quoted for this gap compared late arrivals.
     - serious
     - ``make phy-latency`` measures the mean arrival at the partition's ``rck`` registers from the top's ``rckN`` port, flat on the routed layout of both levels, per device and corner; the sign-off SDC reads it, the hand-off SDC holds it written in.
     - ``make flat-timing`` compares the PHY groups with the virtual clocks against the real registers; ``make handoff-sdc-check`` (runs C2, S10; record "PHY clock latency measured from the top's ports").
   * - V2
     - With the latency file missing the top's SDC used a latency of 0 without a word, so a build in the wrong order passed with the PHY budgets 145 ps off.
     - serious
     - The SDC stops with an error when the file is missing. Only CI's early run of the top, which has no layout, takes a stated estimate and prints it as such.
     - ``make flat-timing-test`` (case ``no_latency`` must stop with the missing file named); run C2.
   * - V3
     - ``clk_core`` skew stood at 97.5 of 100 ps: the SRAM clock pins hung one buffer behind the bank flops, on leaf nets that carried 90 um wires out to them.
     - serious
     - Two feed buffers beside the histogram tree's first buffer drive the SRAMs' pin buffers, so no leaf net carries an SRAM wire.
     - ``make clock-report`` (run T1: 97.5 to 76.8 ps; run C2: 65.1 ps).
   * - V4
     - At a release the partition's mutants count by its design bench alone, which caught 25 of 30 (26 needed).
     - serious
     - The design bench checks the windows of a storm that overflows the miss FIFO, which catches the 26th mutant; design and draw unchanged.
     - ``signoff run --release`` on both levels (record "Release runs").
   * - V5
     - The reset ports' 900 ps bound ignored clock latency, and the partitions' timing views carry their own latency in the reset pins' arcs, so the top with the views read the bound up to 151 ps better than the layout did.
     - serious
     - The bound counts the clock latency at the synchronizers.
     - ``make handoff-check``, boundary paths of the top with the partition's views against flat timing (run C2).
   * - V6
     - At 32 lanes one pin per lane leaves the threshold-code deadline unmet in the interface's rules, the training window differs (36 against 72 cycles) and the storm run's overload wraps 32 bins.
     - moderate
     - The interface gives the 32-lane rule (codes at ``phy_code`` within 48 ``rck`` cycles of the window's last sample), and the model follows it. Nothing is built at 32 lanes.
     - ``make lanes`` (run L2): eleven of the twelve runs pass at 32 lanes; ``record_hold`` fails because its load, tuned for 8 and 16 lanes, no longer holds the link back to lane 7; the same in run L3 after the bench change, whose new session on the last lane's macro passes at 32 lanes. Open.
   * - V7
     - The flat-timing check lists constraint warnings from ``check_setup`` only, so warnings raised while the SDC is read (unmatched objects) do not fail it; its annotation check stops on nets of cells that have only a Liberty view.
     - minor
     - From release 3.0 the check reads each SDC file on its own and fails a session on any warning raised while it is read, and its annotation check counts the drivers on cells with only a Liberty view and fails such a cell's loaded net without parasitics. Register clock pins that a tie holds (the spare flops) are listed and pass; any other unclocked pin still fails.
     - ``make flat-timing-test``: ``unmatched_object`` (a load on a port name that matches nothing) fails on the warning, ``sram_net`` (an SRAM output net dropped from the SPEF) fails the annotation check, ``spare_untied`` (a spare flop's clock pin on the scan enable) fails as a constraint gap (run C11).
   * - V8
     - The flow SDC takes the top's part of the PHY latency from the live tree and the partition's part from a figure taken with an ideal ``rck`` edge at its pin, so its latency lies 6.2 ps (SS) and 2.2 ps (FF) below the flat measurement.
     - minor
     - None: the flow's figure only guides repair, and sign-off and the hand-off SDC use the flat measurement.
     - ``make phy-latency`` prints both (record "PHY clock latency measured from the top's ports").

Eight-lane derivative
---------------------

The derivative's plan was reviewed against three failing cases before its
layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix in this design
     - Test or run
   * - D1
     - The plan said a held ``retry_ready`` delays no device's alternate code. Two misses on one device 1 ns apart, with ``retry_ready`` low from 9 to 40 ns, were worked as the second miss issued only after 40 ns, 46 ns after its beat against the 22 ns bound, and an unbounded stall overflows any miss buffer.
     - moderate
     - The plan now states what the interface gives: two places per device in ``retry_merge`` (offered and pending), so the second miss issues at once, and a third waits in the miss FIFO while ``phy_alt_valid`` is already high until every issued retry has returned. The retry bound holds for a device with no earlier request waiting, and a miss into a full miss FIFO is dropped and reported. No design change.
     - ``+test=retries`` at 8 and 16 lanes: ``sched_retry_ready`` low for 40 ns over three misses on each device, ``phy_alt_valid`` high from the first miss's bound until the last retried word returns, requests in miss order (fault ``issue_at_acceptance`` fails it); ``+test=storm`` fills the miss FIFO to a dropped miss with ``miss_drop`` set (run L2).
   * - D2
     - With the bin stepped every window and each lane rotating over four pins, pin 5 is tracked only in windows 1, 5, 9 and so on, so 24 of its 32 bins never get a record at 8 lanes (16 of 32 at 16 lanes).
     - moderate
     - The interface's rule: the sweep bin advances once every ``32 / TRACKING_LANES`` windows, so every pin is served under every bin once in 128 windows at 8 lanes.
     - ``+test=training`` at 8 lanes trains 128 windows and reads back every field of every device: each pin and threshold holds exactly one record in each of the 32 bins (run L2).
   * - D3
     - The top's height was taken as 107 um (71,600 um2), which starts at 51.1%, below the required 52%, by the same rule that gave the 16-lane top its 416 rows.
     - minor
     - The top takes 381 rows (102.87 um) at 52.1% from the measured partition outline (7,147.5 um2), a die of 671.15 x 104.967 um and 70,450 um2; the limit is 71,500 um2.
     - ``make clock-report LANES=8``: starting utilization 52.2% of the top (run C8); ``die_area_um2`` 70,448.6 um2 in the derivative's sign-off (run S24); the floorplan check on the placed top.


Release 3.0 power changes
-------------------------

The power plan ("Power" in the specification) was reviewed against concrete
cases before its RTL, with the requirements and the plan alone. Three
faults were raised. One was withdrawn on the measured activity, and eleven
points that the plan had to state were answered in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix in this design
     - Test or run
   * - X1
     - The 2,067 partition flops behind the regional gate read 0.03 mW, which at 1.2 uW per clocked flop suggests that the power run loses the activity behind clock gates, so that newly gated flops would read as free whatever their gates pass.
     - none
     - Withdrawn. The workload trains only part of the time: in run S29's activity ``track_enable`` is high 0.93% of the time, and the regional gate's output toggles at 2.54e7 per second against 2.13e9 at ``clk_core`` (1.2%), which is exactly what its 17 nW flops draw. The power run takes each gate output's toggles from the simulated netlist.
     - Run W2 reports the gated sub-trees by gate, so a gate whose enable stays on shows at full clock power.
   * - X2
     - The predicted savings count the gated storage as never clocked, and P2's figure exceeds what its flops and tree share draw (0.76 mW), before the cost of the new gates.
     - minor
     - The plan's table now gives each change at most, with the gates' own cost: P1 about -2.6 mW per partition, P2 about -0.67 mW, 3.0 about 46.6 mW. In training each hit FIFO gate passes one pulse in eight, outside training none.
     - Power of the 3.0 runs by unit and gate (run W2).
   * - X3
     - A top spare cluster ties 72 inputs on six ties of 12, so tying the two flop clock pins makes 74.
     - minor
     - The clustering script opens a new tie whenever one reaches ``SPARE_TIE_LOAD`` (12), so every top cluster gets a seventh tie; no tie drives more than 12 pins.
     - ``make spare-check``: contents and ties of every cluster on both routed levels.


Repairs after release 3.0
-------------------------

The repairs of release 3.1 change four parts of the architecture: the
crossing-initialization handshake, the retry cancel rule, the configuration
crossing and the histogram's slot priority (with training held over the
sweep after a core reset). The changed plan was reviewed with the
requirements and the plan alone, before the bench followed it. Three faults
were raised, and nine points that a reader would have had to guess are now
stated in "Interface and behaviour".

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix in this design
     - Test or run
   * - Y1
     - Issue count 3, accept count 1 and returned count 1 at an ``rck`` reset arise both from two live unaccepted requests and from a request discarded by an earlier core reset, so no rule on those counts cancels the right retries. An acceptance in the first two core cycles after ``core_rst_n`` falls is also lost to the top's reset accept register.
     - moderate
     - The partition's accept count means accepted or discarded: during every core reset it steps up to the issue count, one Gray step a cycle, which also covers the acceptance lost at the reset. An ``rck`` reset then sets the returned count to the accept count; a legal controller never returns more tagged bursts than it accepted, so the returned count never moves back. The interface's cancel table says so.
     - ``+test=retry_cancel`` (both cases); ``retry.m`` with the accept count.
   * - Y2
     - Read literally, the core side re-raises its command while its window is open and the ``rck`` side is still joined, so with ``core_rst_n`` released 1 us after ``rckN_rst_n`` the ``rck`` side would stay in reset until the core port rises.
     - moderate as read; not in the design
     - The core side raises a command only while no echo is seen, and after clearing it waits with the command down until the echo has fallen, by which time the ``rck`` side has seen the command fall and left the handshake; a closed window never joins again. The specification now says so.
     - ``tests/run_crossings.sh``: ports released 1 us apart in both orders, ``rck`` side out by edge 12; ``reset_init.m``.
   * - Y3
     - A stop of training undone within one transfer of the configuration handshake (``CONTROL`` 0 then 1 within about 5 ns) never reaches the ``rck`` side, while the core side sees it and takes its hit limit again.
     - minor
     - A rule for software: ``track_enable`` stays 0 for at least 16 ``clk_cfg`` cycles between a stop and the next start ("Training"). No design change.
     - Not tested; the bench keeps the rule.
