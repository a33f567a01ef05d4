First whole sign-off run of the top
===================================

``signoff run signoff/edc_monitor.toml`` on the routed top of run R1
(commit af4df82), with the partition's routed views. Report lines as they
came in:

=========== ========================================================================
Check       Result
=========== ========================================================================
placement,  pass
size, grid,
design,
equiv,
bench,
macros,
parasitics,
electrical,
slack,
corners,
coverage,
rtl,
routing,
lvs, drc,
clocks, sdc,
constrained,
exceptions,
goals
levels      open: the partition's own run is open
record      error: no row for the top in runs/signoff.csv yet
structure   fail: 22 AXI input bits that no register reads, not listed
crossings   fail: the reset inputs reach the partitions' reset pins, which are no
            flip-flops at this level
gatesim     fail, 0 of 18: every run on the flat synthesized netlist
power, ir   error: the workload run fails on the final netlist, as in gatesim
mutants     open (tool row)
=========== ========================================================================

Excerpts::

    FAIL  structure    5 of 6 items passed, 37 s
            fail unread_input: 22 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], ...
    FAIL  crossings    2 of 3 items passed, 73 s
            fail reset/core_rst_n: core_rst_n reaches u_channel0.core_rst_n, which is no flip-flop, ...
    FAIL  gatesim      0 of 18 items passed, 125 s
            fail synth/test=axi: fails from seed1, seed2, seed3, ones: ... [94671] hist_busy not set by the sweep after reset
    PASS  drc          3 of 3 items passed, 1149 s
            note: the deck ran on 164 of the die's 816 windows; --seed draws others

The unread AXI bits are address bits 1 and 0, write data 31 to 16 and the
upper byte strobes; every writable register is at most 16 bits wide. They
are now allowed in the configuration with that reason.

The gate-level failure at 94,671 ps is the one that our own Verilator build
of the flat mutant netlist shows with tracing on, and in the mutant build
without tracing a ``clk_cfg`` rising edge at 836,080 ps clocked no register
(``s_axi_bvalid`` kept 1 with its D at 0). The ``clk_cfg`` gate's enable
toggles every core cycle, unlike the regional gates, and the partition's
gate-level runs pass. The bench passes on the RTL in Verilator and
four-state in the simulator. We list gatesim, power, IR and mutants as
faults of the command's simulation of the flat netlist, and the next step
is an own gate-level run of the top in the simulator to stand in for them.

The reset crossing into the partitions' pins needs an entry of its own
at the top; each partition's own run passes its crossings.

Clocks (16 of 16), sdc, constrained, exceptions and goals passed. levels
is open because the partition's run is open (mutants), and record failed
only because runs/signoff.csv has no row for the top yet. The verdict::

    SIGNOFF FAIL edc_monitor (not signed off): 22 passed; failed: gatesim, structure, crossings, power, ir, record; open: mutants, levels
