Top IR drop fed from the chip grid's straps
===========================================

Run G1 repeats the static IR drop of the top with voltage sources only where
an assumed chip grid would meet the block, and compares it with the
all-straps figure of ``make power-ir`` on the same layout. Both read the
routed layout in ``build/flow``, that of run R2 (commit ``a51a93c``, R1
rebuilt byte for byte; top ``final.def`` with MD5 ``a55696b9``). The
clock-tree change of commit ``ab266be`` is not in this layout.

Sources
-------

The sign-off command's IR check (run S8, 0.41%) and ``make power-ir`` feed
every top-layer strap of the block over its whole length. That is the
command's default when no power sources are given, and it assumes that the
chip grid holds every point of the 62 VDD and 62 VSS straps on M7 at the
supply.

For the estimate we take a chip grid of M8 straps running east to west
across the block, in VDD and VSS pairs, each strap 1 um wide with 1 um
between the two, VSS 2 um north of VDD. Every crossing of a strap with an M7
pin of its own net is a 1 um source at the supply, and nothing else feeds
the block. M9 runs parallel to M7 and reaches the block only through M8, so
it adds no source. The default pitch is 30 um. A pair takes 3 um of every
30 um of M8 (10%), which we take as a plausible share for a chip's top
grid, and at that pitch each net crosses the block's 112 um straps three or
four times wherever the block lands. The chip grid's own resistance is left
out, as the chip's budget covers it.

Both runs use the default activity (clocks at full rate, data at 0.09
toggles a cycle) at the typical corner, as ``make signoff`` does:

.. code-block:: sh

   make power-ir-grid POWER_VCD=missing.vcd
   make power-ir-grid POWER_VCD=missing.vcd CHIP_GRID_PITCH=40 CHIP_GRID_OFFSET=34

``CHIP_GRID_OFFSET`` is the distance of the first VDD strap's centre from
the block's south edge. The partition's own run is unchanged, because the
top's M6 straps feed its M5 pins along their length whatever the chip does.

Result
------

========================== =========== ================================= =================================
Sources                    Per net     Worst VDD (pin, x and y in um)    Worst VSS
========================== =========== ================================= =================================
Every M7 pin, every 2.7 um 2,604       0.467%, 3.27 mV,                  0.489%, 3.42 mV,
(``make power-ir``)                    ``clkbuf_2_4__f__03800_``         same buffer (348.46, 68.04)
                                       (348.46, 68.31)
Chip grid, 30 um pitch,    186         1.195%, 8.36 mV,                  1.047%, 7.33 mV,
VDD from 24 um                         ``clkbuf_leaf_20__03800_``        ``clkbuf_leaf_18__03800_``
(``make power-ir-grid``)               (339.12, 106.11)                  (333.23, 104.22)
========================== =========== ================================= =================================

Both pass the top's limit of 1.5%. At the partitions' pins the top's grid
now drops 0.57% (VDD) and 0.71% (VSS), against 0.13% and 0.15% with every
strap fed, so with the partition's own 0.38% and 0.42% the drop at the
partition's cells comes to 0.95% and 1.13% of the 3% budget. The power is
96.9 mW in both runs (top cells 9.3 mW, SRAMs 24.0 mW, partitions
63.6 mW).

The chip's strap positions are not known, so the offset was swept over one
pitch at each of five pitches:

===== ======== ============= ======================== ======================== ============= =============
Pitch Offsets  Crossings per Worst VDD (offset)       Worst VSS (offset)       Best of the   Offsets over
(um)  (step)   net                                                             two nets      1.5%
===== ======== ============= ======================== ======================== ============= =============
30    30 (1)   3 or 4        1.195% (24)              1.171% (22)              0.753% (2)    none
36    18 (2)   3 or 4        1.613% (6)               1.593% (4)               0.897% (22)   4, 6, 8
40    20 (2)   2 or 3        2.002% (34)              1.969% (32)              1.014% (16)   0, 32 to 38
60    15 (4)   1 or 2        4.241% (56)              4.514% (52)              1.526% (20)   all
80    20 (4)   1 or 2        7.527% (36)              7.733% (32)              2.159% (4)    all
===== ======== ============= ======================== ======================== ============= =============

The worst pins of the estimate are clock buffers in the north band above
the clock hub (x 333 to 340 um, y 104 to 106 um), where the clock tree's
leaf buffers draw most, or the partition ``u_channel1`` when the south end
is far from a crossing. With sources only at the crossings, their current
runs along the M7 straps to the nearest crossing, so the drop follows the
distance from the north band to the northmost crossing of each net. We read a rule off the sweep: the crossings
of each net at most 40 um apart, the northmost at most 31 um below the north
end of the M7 straps (y 113.1 um) and the southmost at most 35 um above their
south end (y 1.1 um). Of the 103 runs, the 60 in which both nets kept it
passed and the 43 in which a net broke it failed. The rule fits these runs
only and was not tried on other placements. "Integration notes" gives it to
the chip team.

Failure cases
-------------

``make power-ir-grid-test`` runs the estimate on four bad inputs, and each
stops it::

    power-ir-grid-test: missing_layout fails as it must:
    power-ir-grid: layout .../chip_grid_test/missing.def cannot be read
    power-ir-grid-test: no_pitch fails as it must:
    power-ir-grid: no CHIP_GRID_PITCH given
    power-ir-grid-test: zero_pitch fails as it must:
    FAIL chip grid pitch must be above 0
    power-ir-grid-test: off_block fails as it must:
    FAIL VDD has no sources (chip grid at 200 um pitch from 150 um, 0 crossings with 62 pin shapes on M7)

Every run over the limit in the sweep ended with a line such as
``FAIL VDD drop 2.002% at clkbuf_leaf_20__03800_ (339.1200, 106.1100)
exceeds 1.5%`` and make's exit status 2. ``make power-ir`` gave the same
source files, pin voltages and report as before the sources option was added.

Not run
-------

The chip grid's own drop and the V7 vias at the crossings; the slow and fast
corners; the workload's activity, because the ``build/gls/workload.vcd`` now
in the build folder holds port signals only and fails the 95% annotation
check (14.8% of pins), so both runs were given a missing file and took the
default activity. Strap positions between the swept offsets were not run at
36, 40, 60 and 80 um.
