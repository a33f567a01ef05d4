SRAM clock feed and trunk margins (run T1)
==========================================

After run C1 the ``clk_core`` skew over all flops and SRAMs stood at
97.5 ps against its 100 ps limit, and the ``clk_cfg`` skew to its core
partners at 74.3 of 80 ps. Both were set by the histogram gate's tree.
Its SRAMs arrived last (362.4 ps) and its latest leaf (353.6 ps) was the
one that shared its net with two SRAM feeds. The earliest sinks were the
flops of ``u_channel3`` (264.9 ps early).

Cause
-----

Tracing the routed tree showed that the SRAMs and the bank flops were both
three buffers behind the gate. Each SRAM's pin buffer was fed from the net
of the nearest leaf buffer, so that net carried a wire of up to 90 um out
to the SRAM's clock pin at its west edge. The slow edge at the end of that
wire cost the pin buffer 42 to 45 ps (315 ps in, 359 ps out for SRAM 0),
and the added load slowed the leaves on the same nets (leaf 0: 20 flops,
351.4 ps mean, against 342 ps or less elsewhere).

Fix
---

``flow/edc_monitor/cts_post.tcl`` now feeds the SRAMs one level earlier.
Two feed buffers, one for each side of the gate, sit beside the tree's
first buffer and take its output net. Each drives the pin buffers of its
four SRAMs, which stay beside the pins. An SRAM is then still three buffers
behind the gate, but no leaf net carries an SRAM wire. Before the layout
run we compared seven feeds on the placed tree with placement parasitics
(a buffer at the leaf, a feed from the gate's output, one or four feeds
from the first net, with or without pin buffers). This one gave the
lowest latest arrival, and the only one with a lower figure loaded the
gate's own output and made every flop 17 ps later.

The delay chain at the hub was left at six cells. After the fix the top's
flops average 333.3 ps against 323.0 to 328.3 ps for the partitions. One
cell less on the histogram branch would move it by about 22 ps (each
BUFx2 stage adds 22 ps at the slow corner), which would make the
histogram's earliest flop (279.0 ps early) the earliest sink at about
258 ps and leave the overall skew where it is.

Results
-------

Both runs are flat with the routed netlists and SPEF of both levels, at
the slow corner with 5% OCV (``make clock-report`` and ``make
flat-timing``). C1 is the layout of ``a51a93c``. T1 is the top rebuilt
from the clock tree on, at ``ab266be``, with the partition unchanged.

============================================== ======== ======= =======
Figure                                         Limit    C1      T1
============================================== ======== ======= =======
``clk_core`` insertion, port to flops, SRAMs   595 ps   362.4   345.4
``clk_core`` skew, overall                     100 ps   97.5    76.8
``clk_core`` skew, worst partition             80 ps    62.0    61.5
``clk_cfg`` insertion                          420 ps   334.7   335.8
``clk_cfg`` skew to its 632 core partners      80 ps    74.3    63.3
SRAMs, mean / latest arrival                   --       351.4 / 362.4   340.8 / 345.4
Histogram gate: sink skew / late spread        --       86.2 / 33.8     66.5 / 13.4
``rck`` skew, worst device                     80 ps    35.8    35.8
Flops behind a regional gate                   70%      82.9%   82.9%
Worst setup, flat, every group (SS)            0        +26.5   +19.5
Worst hold, flat, every group (FF)             0        +12.5   +12.6
Hold inside the partitions, flat (FF)          0        +14.6   +14.9
============================================== ======== ======= =======

In the trunk report the partitions' gates moved by 1.3 to 4.8 ps of
insertion (the east pair later, so the four now lie within 5.3 ps instead
of 10.9), and every gate enable still meets setup and hold in both modes
at both corners (worst hold 254.6 ps at SS and 126.4 ps at FF, both at the
``clk_cfg`` divider). The partition's own worst port path (``scan_in[2]``,
hold +5.7 ps at FF against its budget) is unchanged, because the partition
was not rebuilt. Flat, the group of scan and reset ports holds +28.0 ps at
FF.

The top's own worst setup path lost 7 ps (+26.5 to +19.5 ps, a
``clk_core`` path inside the top). It is the one figure that got worse,
and it stays positive.
