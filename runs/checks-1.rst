First run of the project's own checks
=====================================

The project's own checks ran on the layouts of run R1, which a rebuild from
a clean clone of commit a51a93c reproduced exactly (run R2: the same final
netlists of both levels, byte for byte, and the same flow timing reports;
both levels reached GDS in about five minutes on 8 threads). Each check
was also run on its bad inputs and rejected every one. ``make own-checks``
took 4 minutes 46 seconds for all ten targets.

Scan shift (``make scan-shift``)
--------------------------------

Every chain was traced from its ``scan_in`` to its ``scan_out`` in the
routed netlists and then loaded with ones, zeros and a random stream, all
chains at once, with ``scan_en`` high and the resets held inactive as the
shift constraints set them.

====================== ======== ======== ======= ==========
Chains                 Clock    Length   Inverts Result
====================== ======== ======== ======= ==========
partition 0            rck      1,124    no      pass
partition 1 to 3       rck      1,125    yes     pass
partition 4 to 7       clk_core 551      yes     pass
top 32 and 34          clk_core 714      no      pass
top 33 and 35          clk_core 715      yes     pass
====================== ======== ======== ======= ==========

The top's chains 0 to 31 are the partitions' chains and pass the same way.
No synchronizer flop is on a chain, and no ``scan_out`` is driven by one.
The bad inputs (two scan inputs swapped, a scan input tied, ``scan_en``
tied, a chain ending on a synchronizer's first stage, an exclusion list
that misses the synchronizers) each fail with their own message.

Four-state reset (``make reset-x``)
-----------------------------------

The top runs from X in the simulator, on the RTL and on both routed
netlists, through three sequences at the minimum reset lengths of the
interface specification: all resets at power-up, ``rck`` started only after
the core reset is released, and core and ``rck`` resets together in
operation. Every control output (valid and ready lines, ``cfg_phase``, the
PHY controls and codes) is known from the fourth edge of reset on, and
data outputs are known while their valid is high. All pass.

The first run failed on ``s_axi_bresp`` and ``s_axi_rresp``, which were
unknown until the first write and read. They have no reset, and as in AXI
they are defined only while their valid is high, which the interface now
states; the check was changed to follow it, with no change to the RTL.

Clock and trunk targets (``make clock-report``)
-----------------------------------------------

Flat netlist with extracted parasitics, slow corner, 5% derates. Skew is
taken as the latest late arrival against the earliest early arrival, with
no credit for the shared part of the tree, so it is an upper bound.

========================================== ========== ==================
Target                                     Limit      Measured
========================================== ========== ==================
``clk_core`` insertion to flops and SRAMs  595 ps     362.4 ps
``clk_core`` skew, overall                 100 ps     97.5 ps
``clk_core`` skew, within a partition      80 ps      60.7 to 62.0 ps
``clk_cfg`` insertion                      420 ps     334.7 ps
``clk_cfg`` skew to its 632 core partners  80 ps      74.3 ps
``rck`` insertion from the pin             350 ps     162.6 to 162.9 ps
``rck`` skew                               80 ps      35.7 to 35.8 ps
``clk_core`` flops behind a regional gate  70%        82.9%
SLVT share, partition / top / all          25%        5.5% / 11.5% / 6.5%
Starting utilization, partition / top      54% / 52%  54.3% / 52.2%
Channels between partitions                12 um      8.37 um
========================================== ========== ==================

Trunk report, slow corner, ``func``:

====================================== =============== ============= ========= ======== =======
Gate                                   Place (um)      Sinks         Insertion Arrivals Skew
====================================== =============== ============= ========= ======== =======
``u_channel0/u_core_gate``             (94.12, 54.00)  2,055 flops   191.1     272-334  61.4
``u_channel1/u_core_gate``             (254.83, 54.00) 2,055 flops   193.9     275-337  62.0
``u_channel2/u_core_gate``             (415.53, 54.00) 2,055 flops   183.7     266-326  60.7
``u_channel3/u_core_gate``             (576.23, 54.00) 2,055 flops   183.0     265-326  60.7
``u_clock_control.u_hist_gate``        (333.99, 84.24) 2,027 + 8 SRAM 212.8    276-362  86.2
``u_clock_control.u_cfg_gate``         (335.99, 84.24) 143 flops     237.2     279-335  55.3
====================================== =============== ============= ========= ======== =======

Every gate enable meets setup and hold in both modes at both corners (worst
setup +512.4 ps, worst hold +125.5 ps at the fast corner, on the
``clk_cfg`` divider gate). The overall skew is set by the SRAM clock pins,
which hang one buffer behind the bank flops, against the earliest flops of
``u_channel3``; feeding them one level earlier would give most of the
margin back.

Flat timing (``make flat-timing``)
----------------------------------

Both netlists, each level's extracted parasitics (the partitions' by
instance path), one corner a session. Worst slack in ps, with no violating
endpoint in any group:

============================ ========== ========== ========= =========
Group                        Setup slow Setup fast Hold slow Hold fast
============================ ========== ========== ========= =========
inside a partition (worst)   +49.6      +462.7     +27.1     +14.6
partition to top             +102.8     +466.2     +43.1     +36.5
top to partition             +69.0      +500.6     +179.6    +65.6
top internal                 +26.5      +276.5     +48.6     +15.3
PHY inputs / outputs         +125.6 / +61.7 +224.4 / +189.2 +80.8 / +138.5 +32.1 / +69.3
scheduler and AXI ports      +57.2      +221.2     +49.2     +12.5
scan and reset ports         +78.4      +268.6     +53.5     +29.8
============================ ========== ========== ========= =========

Shift mode gives the same hold figures, and setup of +241.1 ps inside the
partitions (the 900 ps crossing bound) and over 8 ns elsewhere. Inside the
partition, hold at the fast corner is +14.6 ps flat against +15.7 ps alone.
The partition's sign-off hold of +5.7 ps is its ``scan_in[2]`` port against
a zero minimum input delay; flat, that path has +29.8 ps.

The real mean ``rck`` arrival at the PHY port registers is 159.0 ps at the
slow corner and 94.7 ps at the fast one, 27.3 and 13.2 ps later than the
virtual clocks of the top's constraints, which count from the partition's
pin and leave out the top's port driver and wire. The PHY ports pass with
either reference.

Power and IR drop (``make power-ir``)
-------------------------------------

Default activity (clocks at full rate, gated branches included; data at 0.09
toggles per cycle, the mean of the partition's sign-off workload), fed
from each level's top-layer supply pins.

=========================== ============ ============
Figure                      Partition TT Top TT
=========================== ============ ============
Own cells                   15.91 mW     9.29 mW
SRAMs                       --           8 x 3.00 mW
Partitions                  --           4 x 15.91 mW
Worst drop VDD / VSS        0.38% / 0.42% 0.47% / 0.49%
=========================== ============ ============

At the slow corner the drops are 0.37% / 0.41% and 0.45% / 0.48%. Every
SRAM counts at 3.0 mW, above the 1.5 mW floor. Against the sign-off
command's partition run (12.3 mW on the workload), the default activity
gives 29% more power, mostly from gated clock branches that it runs at full
rate.

Not run
-------

Scan capture, and any timing in the simulations (zero-delay cells). The
typical corner in flat timing; pulse width, slew and load flat. The top's
power on a simulated workload, which needs a gate-level simulation of the
top.
