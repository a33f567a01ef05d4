PHY clock latency measured from the top's ports (runs S10 and C2)
==================================================================

Each device's PHY ports are timed at the top against a virtual clock
``rckN_phy``, because the port registers sit inside the partition's timing
view. Until commit ``86c2b92`` that clock's source latency was the
partition's mean ``rck`` arrival at its registers counted from its own
``rck`` pin. The top's ``rckN`` port driver and wire up to
``u_channelN/rck`` were left out, so the top's constraints, which are also
hand-off views, were kind to PHY input setup and PHY output hold by the
part that was left out. When the partition's file was missing, the SDC
used 0 without a word.

Fix
---

``make phy-latency`` now loads both routed netlists with their SPEF, one
session a corner, and writes for each device the mean arrival at the
partition's ``rck`` registers from the top's ``rckN`` port. The sign-off
SDC of both modes reads that file and stops with an error when it is
missing. ``make handoff-sdc`` writes the figures into the hand-off SDC, so
that it reads no file. Only CI's early run of the top, which has no
layout, takes a stated estimate and prints it as an estimate. The flow SDC
adds the top's part, read from the live tree, to the partition's own
figure.

Results
-------

Mean ``rck`` arrival at the 4,555 ``rck`` registers of each partition, no
derate (``build/phy/latency_*.rpt``, run C2, layout of ``8ec3ca3``):

====== ============== ================ ============ ==============
Corner From the pin   From the port    Difference   Flow SDC
       (used before)  (used now)                    at its end
====== ============== ================ ============ ==============
SS     131.7          145.2 to 145.3   13.5 to 13.6 139.0
TT     99.2           107.6 to 107.7   8.4 to 8.5   --
FF     81.5           87.4             5.9          85.2
====== ============== ================ ============ ==============

The range is over the four devices. Each register's arrival lies within
about 6 ps of the mean (139.6 to 148.8 ps at SS). Moving a virtual clock's
latency moves its ports' slack by the same amount, so PHY input setup and
output hold now read 13.5 ps less at SS and 5.9 ps less at FF than the
earlier figure gave, and input hold and output setup that much more.

The flow SDC's figure lies 6.2 ps (SS) and 2.2 ps (FF) below the flat
measurement, because the partition's part of it was taken with an ideal
``rck`` edge at its pin. It guides repair only; sign-off and the hand-off
use the flat file.

Sign-off against flat timing
----------------------------

Worst PHY port slack in ``func`` (ps). Sign-off is the sign-off command's
timing of the top with the partition's Liberty views (run S10); flat is
``make flat-timing`` with both routed netlists and the real port registers
(run C2).

============================ ========== ======= ======= ======
Group                        Corner     S10     C2      Gap
============================ ========== ======= ======= ======
PHY inputs, setup            SS         103.5   103.1   0.4
PHY inputs, hold             SS         94.1    94.7    -0.6
PHY outputs, setup           SS         67.7    68.1    -0.4
PHY outputs, hold            SS         145.5   145.3   0.2
PHY inputs, setup            FF         216.4   216.0   0.4
PHY inputs, hold             FF         37.7    38.2    -0.5
PHY outputs, setup           FF         194.2   195.0   -0.8
PHY outputs, hold            FF         72.2    72.0    0.2
============================ ========== ======= ======= ======

``make handoff-check`` compares the same boundary per partition, pin class,
mode and corner with our own timing of the top on the hand-off Liberty: the
PHY classes differ by -0.9 to +0.4 ps (limit 5 ps optimistic, 10 ps
pessimistic). ``make handoff-sdc-check`` times both levels in both modes at
SS and FF with the source SDC and with the hand-off copy run from an empty
folder; every endpoint's slack is the same to 0.0001 ps. TT was not
compared.

Checks of the checks
--------------------

- ``make flat-timing-test``, case ``no_latency``: the top's SDC pointed at
  a latency file that does not exist stops with
  ``the SDC stops: ... rck_phy_latency_absent.tcl is missing``.
- ``make handoff-sdc-check-test``: the hand-off SDC with one device's
  latency changed by 5 ps fails with
  ``edc_monitor_func_SS: setup slack differs by 5.0001 ps at
  u_channel2/phy_tap_data[643] (rck2)``.
