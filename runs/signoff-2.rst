Whole sign-off runs from a clean checkout
=========================================

``make signoff`` in a fresh clone of commit b2cdc97, with its own empty
build folder and an empty HOME. The layout of both levels had been built in
that clone from commit a51a93c (run R2) and no input of a layout stage has
changed since, so ``make`` went straight to the sign-off runs. R2's final
netlists are byte for byte those of run R1. The clone holds no copy of the
locked limits beside it, so ``lock`` had nothing to compare there; the
working checkout compares it in CI.

Partition (run S3): SIGNOFF PASS
--------------------------------

Every check passes, the mutant check for the first time (26 of 30 over all
modules and 20 of 20 in control logic, with the partition bench added as an
extra bench). This is the first signed-off level.

============================== =============== ==========================
Figure                         Limit           Measured
============================== =============== ==========================
Setup slack, slow (SS)         0               +19.5 ps
Hold slack, fast (FF)          0               +5.7 ps (``scan_in[2]`` port)
Removal slack, fast            0               +20.0 ps
Static IR drop, VDD / VSS      1.5%            0.26% / 0.40%
Power, workload, typical       --              12.3 mW
Lines / branches covered       90%             100% / 98.6%
Mutants, all / control         85% / 70%       86.7% / 100%
============================== =============== ==========================

Excerpt::

    PASS  gatesim      18 of 18 items passed, 395 s
    PASS  mutants      2 of 2 items passed, 453 s
    PASS  ir           2 of 2 items passed, 504 s
    PASS  clocks       16 of 16 items passed, 858 s
    SIGNOFF PASS edc_channel: 26 passed; not applicable: lock, frozen, macros,
      antenna, rebuilt, levels, faults, record

The mutant figure over all modules counts the partition bench; by the
design's own bench alone it is 83.3%, which is what a release run counts.

Top (run S4): SIGNOFF OPEN
--------------------------

24 checks pass, among them crossings (with the new entry for the resets into
the partitions), structure, levels (the partition's run above), slack in
both modes at every corner, clocks, DRC and LVS. Open, each on a pending row
with a ``tool:`` reason: gatesim, mutants, power and IR.

============================== =============== ==========================
Figure                         Limit           Measured
============================== =============== ==========================
Setup slack, slow (SS)         0               +29.7 ps (SRAM read to write data)
Hold slack, fast (FF)          0               +16.7 ps (``scan_in[32]`` port)
Output hold, fast              0               +49.2 ps (``sched_retry_sequence``)
Lines / branches covered       90%             100% / 97.8%
Cells after synthesis          28,000          11,323
============================== =============== ==========================

Excerpt::

    PASS  crossings    4 of 4 items passed, 66 s
    OPEN  power        0 of 1 items passed, 108 s
    OPEN  gatesim      0 of 18 items passed, 111 s
    OPEN  mutants      0 of 1 items passed, 135 s
    PASS  drc          3 of 3 items passed, 1151 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN edc_monitor (not signed off): 24 passed; open: mutants,
      gatesim, power, ir; not applicable: lock, frozen, antenna, rebuilt,
      faults, record

Every gate-level run failed in the command's Verilator build of the flat
netlists. A look at that build (its generated code and a waveform of the
``axi`` test) showed that Verilator evaluates the decode of the AXI inputs,
which the bench drove from inside a class task, only after ``clk_cfg``
edges, so the ``clk_cfg`` registers take each AXI request one cycle late.
The RTL hides it, because all of its registers see the same late inputs;
the flat netlist splits the decode over many nets that refresh at
different times. The same netlists pass all nine tests four-state in the
simulator (``make gate-sim``). The bench now drives its AXI inputs from a
module-level process, which the next run takes up.

The own checks that ``make signoff`` ran after the command (scan shift,
reset, clock targets, flat timing, power and IR, each with its bad inputs)
all passed, with the figures of runs/checks-1.rst.
