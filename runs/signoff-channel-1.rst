First whole sign-off run of the partition
=========================================

``signoff run signoff/edc_channel.toml`` on the routed partition of run R1
(commit af4df82, RTL of bdbb6eb) ended SIGNOFF FAIL with 26 checks passed,
``mutants`` open on the pending list, and ``record`` failing only because
runs/signoff.csv had no row yet. A second run with ``--record`` wrote that
row and ended SIGNOFF OPEN, with mutants as the only open check.
``frozen``, ``macros``, ``antenna``, ``rebuilt``, ``levels`` and
``faults`` had nothing to judge.

============================== =============== ==========================
Figure                         Limit           Measured
============================== =============== ==========================
Setup slack, slow (SS)         0               +19.5 ps
Hold slack, fast (FF)          0               +5.7 ps
Hold slack, typical / slow     0               +13.4 / +25.2 ps
Setup slack in shift, slow     0               +263 ps
Clock skew                     (kit rules)     17.9 ps
Port register skew             5% or 30 ps     10.7 ps
Clock latency, slow            (595 ps top)    163 ps
Clock slew                     60 ps           29 ps
Static IR drop                 1.5%            0.40% (2.8 mV)
Power, workload, typical       --              12.3 mW
Lines / branches covered       90%             100% / 98.6%
Mutants, all / control         85% / 70%       25 of 30 / 17 of 20
Cells after synthesis          48,000          25,827
Placed cells, utilization      --              35,433, 72.6%
============================== =============== ==========================

Excerpt of the report::

    PASS  gatesim      18 of 18 items passed, 291 s
    PASS  drc          3 of 3 items passed, 314 s
            note: the deck ran on 36 of the die's 96 windows; --seed draws others
            note: 12760 markers lie in 8 rules that stock blocks break too, and are not judged
    OPEN  mutants      1 of 2 items passed, 349 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  ir           2 of 2 items passed, 372 s
            note: static, with ideal supplies: VDD over its 32 pin shapes on M5; VSS over its 32 pin shapes on M5
    PASS  clocks       16 of 16 items passed, 743 s

The fast-corner hold of +5.7 ps passes here but leaves no room for the 4 to
6 ps that flat timing loses inside a block, so the next partition run raises
the hold margin. The drop figure is the partition's own, fed over its M5
pins; the top's share is judged at the top. LVS on ASAP7 traces metal and
vias to the cells' pins, with no device extraction. DRC ran on 36 of 96
windows, as the command draws them.

Not run: the top level's whole sign-off, flat timing across the hierarchy,
and the project's own clock, trunk, scan-shift and four-state scripts.
