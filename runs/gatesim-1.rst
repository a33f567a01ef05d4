Top gate-level simulation in the sign-off command (run S10)
============================================================

The sign-off command's gate-level check of ``edc_monitor`` passes 16 of its
18 items. Both misses are the same test from the same start, on the
synthesized and on the final netlist::

  OPEN  gatesim      16 of 18 items passed, 118 s
        fail synth/test=rck_late: fails from seed2: %Error: edc_monitor_tb.sv:263:
          Assertion failed in edc_monitor_tb.fail: [66341] device 0: retry request
          with sequence 238 and no outstanding miss
        fail final/test=rck_late: fails from seed2: (the same line)

The item stays open on ``signoff/pending`` with a reason that starts with
``tool:``. This record shows that the cause is still the one the row gives.

What the run does
-----------------

The command builds the bench with the top's netlist and the partitions from
their RTL, two-state, and starts every flop and net at a random value
(``+verilator+rand+reset+2``). ``rck_late`` holds every ``rck`` stopped
while the core reset runs, so the partition's ``rck`` side sees its reset
only as a level.

We rebuilt the command's own bench from its ``build.log.cmd`` with one
extra file, a module bound into the bench that prints the reset
synchronizer and the crossing-initialization state of ``u_channel0``, and
ran the two starts of the command's ``.cmd`` files.

Seed 2, which fails::

  PROBE 0 ps: u_channel0 state=11
  PROBE 0 ps: u_channel0 echo=1
  PROBE 0 ps: u_channel0 state=10
  PROBE 1 ps: u_channel0 rck_rst_n=0 release_sync=0 rst_async=1 echo=1 rck_in_reset=1 state=10
  PROBE 1000 ps: u_channel0 state=00
  PROBE 60000 ps: u_channel0 echo=0
  [66341] %Error: edc_monitor_tb.sv:263: Assertion failed in edc_monitor_tb.fail:
    [66341] device 0: retry request with sequence 238 and no outstanding miss

Seed 1, which passes::

  PROBE 0 ps: u_channel0 echo=1
  PROBE 0 ps: u_channel0 echo=0
  PROBE 1 ps: u_channel0 rck_rst_n=0 release_sync=0 rst_async=1 echo=0 rck_in_reset=1 state=10
  PROBE 2000 ps: u_channel0 state=01
  PROBE 81000 ps: u_channel0 echo=1
  PROBE 89000 ps: u_channel0 state=00

Cause
-----

With seed 2, ``release_sync`` of the ``rck`` reset synchronizer starts at
0, so its asynchronous clear ``rst_async`` is high from time 0. The echo
flop of ``crossing_init`` starts at 1. Its clear is that same level, but in
a two-state run a flop with an ``or posedge`` clear changes only on an
edge, and neither the clear (already high) nor ``rck`` (stopped) gives one.
The echo therefore stays at 1 for 60 ns while the reset port is asserted,
the core side takes it as the answer to a command that the ``rck`` side
never saw, and leaves reset after 1 ns without the handshake. The miss
FIFO's pointers are then not initialized together, which the bench sees
later as a retry request with nothing outstanding. With seed 1 the echo
starts cleared, the handshake runs (``01``, ``11``, ``10``, ``00``) and
the test passes.

In silicon, and in a four-state run where the clear rises from X, a flop
whose clear is held asserted is cleared. The start of seed 2 cannot occur
in hardware, which is why the row stays a ``tool:`` row.

Stand-in
--------

``make gate-sim`` runs all nine bench tests four-state on both netlists of
the top, with the partition's routed netlist in place of its RTL, and
``make gate-sim-test`` shows that it fails on a netlist with one
register's D input tied low. Both passed in this ``make signoff`` (run
C2)::

  test         result     seconds  first error
  workload     pass             8
  retries      pass             3
  storm        pass            12
  axi          pass             2
  resets       pass             8
  reset_sweep  pass             3
  rck_late     pass             1
  training     pass             8
  saturation   pass             4

Not done: the partition inside the command's top run is RTL, so this run
says nothing new about its netlist, which the partition's own sign-off
simulates (18 of 18, run S9).

Tried again at release 1.1
--------------------------

The clean run of ``b08c273`` ran the row again, with the sign-off command
at version 1.6d, on the 1.0 top (S14) and on the 1.1 top (S15), and Q4 on
the 1.1 top. Each failed on ``rck_late`` from seed 2 alone, on both
netlists, at the same line and time (66,341 ps). The row stays open for
both tops; ``make gate-sim`` passes all twelve 1.1 tests four-state on
both netlists (run C4).
