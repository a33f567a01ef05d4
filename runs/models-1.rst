Protocol models on the final crossing RTL (run H2)
==================================================

H2 is ``make model THREADS=3`` in the working folder with the model files
of ``896944e``, whose RTL is that of ``5d1dd4f``. The models follow the
final ``crossing_init`` and ``reset_sync`` and keep H1's runs and its two
copies with release 3.0's rules, and they bring back the real-clock mode,
the release bounds and the changed copies of the earlier findings. The run
took 38 min 45 s. 28 of the 29 runs end as they must, and ``make model``
fails on ``reset_init_real``.

Results
-------

.. table:: make model, run H2 (states and seconds as rumur reports them)

   ============================= ==== ====== ========= ======== =================================================
   Run                           Must Result States    Time (s) Check that failed
   ============================= ==== ====== ========= ======== =================================================
   ``reset_init``                pass pass   2,980,915 169
   ``reset_init_code``           pass pass   2,017,867 113
   ``reset_init_fast_rck``       pass pass   7,051,418 419
   ``reset_init_real``           pass FAIL   939,321   50       no initialization without overlap
   ``reset_init_real_apart``     pass pass   1,600,429 84
   ``retry``                     pass pass   4,577,472 233
   ``retry_resets``              pass pass   4,387,328 299
   ``reset_init_old_join``       fail fails  1,987,849 334      rck side re-enters reset
   ``reset_init_old_join_real``  fail fails  115,357   16       no initialization without overlap
   ``reset_init_no_withdraw``    fail fails  253,582   36       core side held past its own reset without overlap
   ``reset_init_flag_gap``       fail fails  20,311    3        overlapping resets initialize
   ``reset_init_short_gap``      fail fails  391,787   53       write pointer cleared, read pointer not
   ``reset_init_echo_not_held``  fail fails  165,291   25       write pointer cleared, read pointer not
   ``reset_init_code_early_end`` fail fails  554,821   90       code read from an empty FIFO
   ``reset_init_no_join``        fail fails  2,767     1        overlapping resets initialize
   ``reset_init_rck_bound``      fail fails  4,175     1        rck side out of reset by rck edge 10
   ``reset_init_core_bound``     fail fails  6,145     1        core side out of reset by core edge 13
   ``reset_init_pop_empty``      fail fails  316,547   47       miss read from an empty FIFO
   ``reset_init_miss_full``      fail fails  29,553    5        miss written into a full FIFO
   ``reset_init_code_full``      fail fails  67,606    10       code written into a full FIFO
   ``reset_init_own_clear``      fail fails  136,723   19       write pointer cleared outside a handshake
   ``reset_init_binary``         fail fails  34,720    5        core side sees a pointer the writer held
   ``reset_init_slow_handshake`` fail fails  13,761    2        handshake does not complete
   ``retry_old_cancel``          fail fails  1,039,652 42       phy_alt_valid high while a live retry is out
   ``retry_early_accept``        fail fails  951,096   37       phy_alt_valid high while a live retry is out
   ``retry_short_cancel``        fail fails  144,721   5        cancelled retry left outstanding
   ``retry_stale_tags``          fail fails  1,562,138 69       phy_alt_valid high while a live retry is out
   ``retry_early_return``        fail fails  665       0        retried word returned while phy_alt_valid is low
   ``retry_fast_read``           fail fails  1,658     0        no miss dropped under the limit
   ============================= ==== ====== ========= ======== =================================================

A time of 0 s is under one second. Passing runs use three threads, changed
copies one. Every changed copy fails on the check that it names.

Resets that do not overlap initialize
-------------------------------------

``reset_init_real`` fails on the rule at the ports (review row M8)::

   Assertion failed: .../build/murphi/reset_init_real.m:673.7-63: no initialization without overlap
   939321 states, 2994037 rules fired in 50s.

The window flag is now set by ``rck_rst_async`` as soon as ``rckN_rst_n``
falls, where it used to rise with the ``rck`` window two edges later. When
``rckN_rst_n`` falls after ``core_rst_n`` has risen but before the next
``clk_core`` edge, and that edge takes the core port's release late, the
flag reaches the core side's state register at the last edge of its window.
The core side commands and the ``rck`` side joins in its own window, so
both sides clear after resets that do not overlap, and the core side stays
in reset until the echo after ``rckN_rst_n`` rises. The shortest case, from
the same model on one thread (1,082,864 states, 161 s), is given cycle by
cycle in "Design review". Two runs by hand bound the case. Where no
``clk_core`` edge takes the core port's release late, the run passes
(1,524,723 states). A run with ``--max-errors``, which goes on past each
failure, found only this case and its twin on "core side held past its own
reset without overlap" (1,604,476 states). The RTL is unchanged.

``reset_init_real_apart`` lets ``rckN_rst_n`` fall only while
``core_rst_n`` is asserted or from the first ``clk_core`` edge after it
rises, and passes every check of the real clocks. Copies of it run by hand
give the latest releases:

.. table:: Release bounds with the real clocks and the ports apart

   ====================== ======== ======== =================================
   Side                   Bound    Result   States
   ====================== ======== ======== =================================
   ``rck``, own edges     13       pass     1,600,429 (``reset_init_real_apart``)
   ``rck``, own edges     11       pass     1,600,429 (by hand)
   ``rck``, own edges     10       fail     ``reset_init_rck_bound``
   ``clk_core``           24       pass     1,600,429 (``reset_init_real_apart``)
   ``clk_core``           14       pass     1,600,429 (by hand)
   ``clk_core``           13       fail     ``reset_init_core_bound``
   ====================== ======== ======== =================================

Changes to the copies
---------------------

A first run of the same models, with the copies of the earlier set
unchanged, differed from H2 in four copies:

* ``reset_init_short_gap`` with 8 released cycles ended with no error
  (944,226 states, one power-up state), and so did copies with 8, 7 and 6
  released cycles from every power-up state (by hand). With 5 the copy fails, on "write pointer
  cleared, read pointer not" from one power-up state, which is H2's copy.
* ``reset_init_fast_rck`` (no FIFO entries, 765,339 states) and
  ``reset_init_fast_rck_miss`` (miss FIFO, 5,238,000 states in 876 s) ended
  with no error with ``rck`` up to twice as fast. A copy with ``rck`` up to
  three times as fast also passes (1,551,103 states, by hand). H2 runs
  ``rck`` up to twice as fast from every power-up state as a pass run, and
  ``reset_init_own_clear`` (``rck_clear`` from the ``rck`` side's own reset)
  takes over "write pointer cleared outside a handshake".
* ``reset_init_flag_gap`` failed on "overlapping resets initialize" where
  the earlier set expected "write pointer cleared, read pointer not".
  Without the join in the flag, the core side withdraws the command and
  leaves reset while the ``rck`` side still clears, and the overlap check
  sees that first.

.. table:: Protocol models before and after

   ============================== =========================== ==========================
   Figure                         H1 (``85d9df9``)            H2 (``896944e``)
   ============================== =========================== ==========================
   Runs that must pass            4                           7
   Changed copies that must fail  2                           22
   Real-clock mode                past 600 s, not counted     fails (M8); passes apart
   Latest release, ``rck``        not checked                 edge 11
   Latest release, ``clk_core``   not checked                 edge 14
   Threads, time                  4, not recorded             3, 38 min 45 s
   ============================== =========================== ==========================

Other runs by hand
------------------

With the model files of ``896944e`` and one change each: a copy of
``reset_init_code`` without ``clear_hold`` passes (1,889,628 states), and
copies of ``retry_resets`` pass with a scheduler gap of 7 cycles (4,646,544
states) and with a cancel of 1, 2 and 3 edges past the reset (3,788,176,
3,821,328 and 3,943,424 states).

Not run or unchecked
--------------------

* ``make model`` fails on ``reset_init_real`` until the RTL or the
  interface's rule at the ports changes.
* No model has an ``rck`` that starts late, which the interface allows at
  power-up, and the ports act on their flops with no wire delay.
* The copies with short gaps and fast clocks start from one power-up state,
  apart from the runs by hand named above.
* The crossing unit testbench and the top's bench were not run.
