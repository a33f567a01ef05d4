Design review
=============

The plan was reviewed twice before design work, each time against concrete
failing cases. The tables below keep the result. A test named ``+test=NAME``
is a run of the top testbench ``edc_monitor_tb``; where it is marked planned,
the testbench does not have it yet. The protocol models are run by
``make model``.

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
     - The top times each device's PHY ports against a virtual clock whose latency is the mean ``rck`` arrival at the port registers, written per corner by the partition's build.
     - Sign-off timing of ``edc_monitor`` in ``func`` at both corners; the flat timing script on the same ports (planned).
   * - R2
     - Lane maps held only at 16 lanes: at 8 lanes half the pins are never tracked, at 12 some macros are overloaded.
     - serious
     - ``TRACKING_LANES`` in ``edc_pkg``, 8, 16 or 32 only, read by both levels; lane ``l`` serves ``P`` neighbouring pins; macro = lane mod 8.
     - Elaboration assertion; ``+test=workload`` (planned), ``bench_hist_updates_per_kcycle`` of at least 3,000.
   * - R3
     - A reset of one side of a crossing clears its pointer while the other side samples it, so a slot is popped twice or a FIFO overflows.
     - serious
     - Crossing state is cleared only by the crossing-initialization handshake, with both sides in reset.
     - ``reset_init.m``; ``+test=reset_crossing`` (planned), each side reset alone in every cycle of a transfer.
   * - R4
     - With the tracking gate closed an ``rck`` reset leaves the core side unclocked, so codes are not sent again.
     - serious
     - Gate enables also open for work from the far side of a crossing; the synchronizers sit on the ungated branch; full resend of the codes.
     - ``+test=rck_reset_gate_closed`` (planned).
   * - R5
     - Reset synchronizers with synchronous assertion never assert while their clock is stopped, so the ``rck`` side stays unknown.
     - serious
     - ``reset_sync`` asserts asynchronously and releases after two edges; minimum reset lengths are specified.
     - ``+test=reset_rck_late_start`` (planned), four-state, ``rck`` started after the core reset ends.
   * - R6
     - ``clk_cfg`` declared divide-by-2 in shift, where it runs at the ``clk_core`` rate.
     - serious
     - Shift constraints declare ``clk_cfg`` with a division of 1.
     - Early sign-off run and shift timing of ``edc_monitor``.
   * - R7
     - Windows ignore the PHY latency, so about 10 of 36 samples count under the wrong bin.
     - serious
     - ``window_control`` on ``rck`` marks each window's first sample 8 cycles after the change; a code entry carries both codes.
     - ``+test=phy_latency_windows`` (planned), PHY model with latency 8, compared with the reference model word by word.
   * - R8
     - A core reset stops ``clk_cfg`` or runs it at the core rate with the AXI port live.
     - serious
     - The divider belongs to the AXI domain and is held open while ``cfg_rst_n`` is asserted.
     - ``+test=core_reset_during_axi`` (planned), access in the first cycle after the reset.
   * - R9
     - Two misses one ``rck`` cycle apart cross as toggles that merge or cancel.
     - serious
     - Misses go through a Gray-pointer FIFO with their sequence numbers; issues return as a Gray count.
     - ``retry.m``; ``+test=double_miss_phase_sweep`` (planned).
   * - R10
     - A held ``sched_retry_ready`` delays another device's alternate code to about 45 ns.
     - moderate
     - Each request enters its device's pending place at once; that is the issue.
     - ``retry.m``; ``+test=retry_ready_held`` (planned), ``bench_alt_code_latency_ns``.
   * - R11
     - The IR analysis counted each SRAM at 1.5 mW on top of its own 3 mW.
     - moderate
     - No addition while the workload keeps the SRAM busy; each SRAM is checked at 1.5 mW or more.
     - The layout run's power per SRAM and ``ir_drop_pct`` (planned).
   * - R12
     - The size table did not add up.
     - moderate
     - Table corrected; port buffers counted apart.
     - First synthesis count per level and ``all_levels_cells`` (planned).
   * - R13
     - The latency table left out the pin-to-capture time and the registers carrying the issue back.
     - moderate
     - Recounted register by register: 10.6 of 14      ` core cycles and 14.9 of 22 ns.
     - `+test=retry_latency_phase_sweep`` (planned), ``bench_retry_latency_cycles`` and ``bench_alt_code_latency_ns``.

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
     - ``+test=workload`` (planned), histogram compared with the reference model.
   * - S2
     - Misses were lost while the scheduler stalled.
     - serious
     - 32-entry miss FIFO, a stated limit of 32 unaccepted misses per device, ``miss_drop`` status when it is broken.
     - ``retry.m``; ``+test=retry_ready_held`` (planned), with a run beyond the limit that sets ``miss_drop``.
   * - S3
     - Nothing tied the alternate offset to the retried burst.
     - serious
     - Input ``phy_tap_retry``; ``phy_alt_valid`` stays high until every issued retry has returned.
     - ``retry.m``; ``+test=double_miss_phase_sweep`` (planned).
   * - S4
     - A reset of ``rck`` alone discarded code updates that were never sent again.
     - serious
     - All 64 codes are sent again after a reset of ``rck`` alone, as after a core reset.
     - ``+test=rck_reset_gate_closed`` (planned).
   * - S5
     - An asynchronous reset assertion could corrupt crossing state.
     - serious
     - Assertion is synchronized as well, by two more flops in ``reset_sync``.
     - ``+test=reset_crossing`` (planned).
   * - S6
     - Closely spaced resets initialized one side only.
     - serious
     - Crossing-initialization handshake.
     - ``reset_init.m``; ``+test=reset_back_to_back`` (planned).

Protocol models
---------------

These cases came out of the Murphi models (``make model``). Each is a test
case for the testbench, given cycle by cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix in this design
     - Test or run
   * - M1
     - After power-up an echo already on its way is taken as the answer to a new command, so the core side clears its read pointer and leaves reset before the ``rck`` side has cleared.
     - serious
     - The core side ignores the echo for 8 core cycles after raising the command, and the ``rck`` side clears in every cycle in which it sees the command.
     - ``reset_init.m``; ``+test=reset_random_start`` (planned).
   * - M2
     - After a reset of ``rck`` alone, a retried word of a cancelled retry comes back tagged and is counted as the return of a later retry, so ``phy_alt_valid`` falls before that retry's burst returns.
     - serious
     - None in the block. Rule for the memory controller: a retried burst whose issue was cancelled by an ``rck`` or core reset returns without ``phy_tap_retry``.
     - ``retry.m`` with stale tags allowed fails; ``+test=rck_reset_stale_retry`` (planned) checks the rule's other side.
   * - M3
     - A retried word that returns before the issue count has crossed back finds ``phy_alt_valid`` low.
     - moderate
     - None in the block. Rule for the memory controller and PHY: the retried burst reaches the tap at least 31 ns after the missed beat.
     - ``retry.m`` without the round-trip assumption fails; ``+test=retry_latency_phase_sweep`` (planned).

Test cases from the models
~~~~~~~~~~~~~~~~~~~~~~~~~~

M1, from the start state. Both resets are asserted from time 0 with both
clocks running. The handshake registers start at: core side idle, command
low, echo register high, the ``rck`` side's command synchronizer high in both
stages, the core's echo synchronizer low.

======= ============= ===================================================
Step    Edge          What happens
======= ============= ===================================================
1       ``rck``       Echo falls; the stale command sample leaves stage 1.
2       ``clk_core``  The core sees ``rck`` in reset and raises the command.
3       ``clk_core``  The stale echo reaches the core's synchronizer.
4       ``rck``       The ``rck`` side samples the new command.
5       ``clk_core``  Without the fix the core takes the stale echo,
                      clears its read pointer and drops the command.
6       ``rck``       The ``rck`` side sees the command and clears its
                      write pointer after the core has finished.
======= ============= ===================================================

The testbench takes this as a random start of the handshake registers,
repeated over seeds, with both resets held for their minimum length. It
checks that the miss, hit and code FIFOs are empty on both sides when each
side leaves reset.

M2, device 0, with ``sched_retry_ready`` high:

======= ===================================================================
Step    Inputs
======= ===================================================================
1       ``rck0``: a good word, then a missed word, then another missed word.
2       ``clk_core``: both requests are issued and accepted (cycles 4 to 7).
3       ``rck0``: the first issue reaches the ``rck`` side; ``phy_alt_valid``
        rises.
4       ``rck0_rst_n`` is asserted for 16 ``rck0`` cycles. The first retry is
        cancelled; the second issue arrives during the reset or just after.
5       After the reset the PHY returns the first (cancelled) retried word
        with ``phy_tap_retry`` set, then the second.
6       Without the rule the second retried word finds ``phy_alt_valid`` low.
======= ===================================================================

The planned test checks the rule's other side: with the cancelled burst
returned untagged, ``phy_alt_valid`` stays high until the second retried
word returns.

M3 needs no stimulus of its own: it is the retry latency test run with a
PHY model that returns the retried burst earlier than the rule allows, which
must fail.
