# edc_monitor: GDDR7 PAM3 read-eye and EDC monitor

`edc_monitor` watches the read data of four GDDR7 x32 devices, one quarter of
a 512-bit GPU memory bus. For each device it registers every burst word that
the PHY taps off, checks it against the EDC CRC-16, asks the memory scheduler
for a retry when the check fails and drives an alternate reference offset for
the retried burst. It also tracks the two PAM3 slicer thresholds of each pin
from the PHY's shadow samplers, returns 64 seven-bit threshold codes per
device, and counts shadow hits into a 32-bin histogram per pin and threshold,
held in eight SRAMs and read over AXI4-Lite.

The block is built on the ASAP7 kit at 1.0625 GHz (941 ps) for `clk_core`,
with four copies of the hardened partition `edc_channel` (one per device,
each on its own 1 GHz `rck`) and the top `edc_monitor` around them. Release
3.0 is a new base layout of both levels of the sixteen-lane design, made to
draw at most 54.8 mW on the testbench's sustained workload, 10% below
release 2.1 ("Specification and physical plan", section "Power").

![Routed top level of release 3.0](doc/images/edc_monitor_routed.png)

*The routed top of release 3.0 (run S33's layout, drawn by `flow/view.tcl`
from the final DEF and scaled to 1,400 pixels). The four partitions stand
in a row along the south edge, and the eight SRAMs stand in mirrored pairs
above them with the histogram, arbiter and register logic among them.*

## Status

Release 3.0 is commit `81c1eae`. One clean clone of it, with an empty
HOME and 8 threads, ran `make signoff` and then the release runs of both
configurations (record [Release 3.0: clean sign-off of the new
base](runs/signoff-11.rst)). Only SIGNOFF PASS is signed off: the
partition is, and the top is open on its gate-level `tool:` row alone,
whose stand-in passes. Of the own checks, every one passed in that run
but the bad-input test of `make gate-sim`: the 3.0 netlist simulates too
slowly for the bench's 200 us watchdog to end the broken netlist's run
within the test's limit (runs C11, C12). The test sets a 20 us watchdog
from the next commit on and passes in the working folder (run C13), which
no clean run has repeated yet.

| Configuration | What it judges | Run: verdict |
|---|---|---|
| `signoff/edc_channel.toml` | the 3.0 partition | S32: SIGNOFF PASS, release run Q13: SIGNOFF PASS |
| `signoff/edc_monitor.toml` | the 3.0 top | S33: SIGNOFF OPEN (gate-level `tool:` row), release run Q14: SIGNOFF FAIL (that row alone) |
| `signoff/edc_channel_l8.toml` | the eight-lane derivative's partition (release 2.2, commit `4cded0a`) | S27: SIGNOFF PASS, release run Q11: SIGNOFF PASS |
| `signoff/edc_monitor_l8.toml` | the eight-lane derivative's top (release 2.2, commit `4cded0a`) | S28: SIGNOFF OPEN (gate-level `tool:` row), release run Q12: SIGNOFF FAIL (that row alone) |

The eight-lane derivative was judged by the sign-off command at `4cded0a`
(record [Release 2.2: clean sign-off of both designs](runs/signoff-10.rst)).
This commit still builds it (`make LANES=8`), and CI keeps its lock, design
and bench groups, but it is not signed off here. What each earlier release
holds, with its verdicts and figures, is in [Release notes](doc/releases.rst).

## Targets

Each limit is the specification's. The 2.1 figures come from the clean run
of `4cded0a` (partition S29, ECO top S31, own checks C10), which rebuilt
release 2.1's layouts byte for byte, so they equal those of release 2.1's
own run (S20 to S22, C7).

| Target | Limit | 3.0 | 2.1 | 2.1 source |
|---|---|---|---|---|
| Histogram updates per 1,000 core cycles | at least 3,000 | 3,240 (S33) | 3,240 | bench `workload`, S31 |
| CRC words per 1,000 `rck` cycles | at least 1,000 | 1,000 (S33) | 1,000 | bench `workload`, S31 |
| Retry request after the last EDC beat | at most 14 core cycles | 9.56 (S33) | 9.56 | bench `retries`, S31 |
| Alternate code after the last EDC beat | at most 22 ns | 11.35 ns (S33) | 11.35 ns | bench `retries`, S31 |
| `STATUS[17]` `retry_stall`: set by a stall, seen from the read after its edge, held through an `rck` and an AXI reset, cleared by the core reset | as the interface gives it | pass; the fault that undoes ECO 2 fails it (S33) | pass; fails on the 2.0 RTL (16 errors) | bench `retry_stall`, S31 |
| Read-only write answers SLVERR, nothing changes | every read-only register, all 16 strobe patterns, W before, with and after AW | pass (S33) | pass; fails on the 1.0 RTL | bench `read_only_writes`, S31 |
| Setup, slow corner, partition / top | no negative slack | +40.0 / +30.4 ps (S32, S33) | +41.0 / +43.4 ps | S29, S31 |
| Hold, fast corner, partition / top | no negative slack | +14.5 / +13.0 ps (S32, S33) | +17.1 / +15.8 ps | S29, S31 |
| Flat timing across both levels, both modes, slow and fast | no negative slack | setup +30.3 ps, hold +13.1 ps; typical, recorded: +130.4 / +18.6 ps (C11) | setup +40.3 ps, hold +18.1 ps | C10 |
| PHY clock latency in the hand-off SDC against flat timing | within 2 ps | 0.0 ps at every partition, mode and corner (C11) | 0.0 ps at every partition, mode and corner | C10 |
| `clk_core` insertion, top port to any register or SRAM pin | at most 595 ps | 329.9 ps; no spare flop on a tree (C11) | 349.5 ps; remote spare flops 439.3 ps | C10 |
| `clk_core` skew, overall / within a partition | 100 / 80 ps | 69.8 / 59.4 ps (C11) | 83.1 / 56.2 ps (latest late against earliest early; remote spare flops left out) | C10 |
| `clk_cfg` insertion; skew to its core partners | 420 ps; 80 ps | 317.1 ps; 56.7 ps (C11) | 342.0 ps; 61.3 ps | C10 |
| `rck` insertion from the partition pin; skew | 350 ps; 80 ps | 186.1 ps; 49.3 ps, the 40 new gates counted (C11) | 154.0 ps; 32.3 ps | C10 |
| `clk_core` flops behind a regional gate, spare flops counted | at least 70% | 82.9% (C11) | 81.2% | C10 |
| SLVT share of cells, partition / top / all | at most 25% | 3.9% / 10.9% / 5.4% (C11) | 3.8% / 8.3% / 4.6% | C10 |
| Starting utilization, partition / top | 54% / 52% | 53.9% / 52.0% (C11) | 54.3% / 52.0% | C10 |
| Die area, partition / top | at most 8,000 / 77,500 um2 | 7,411 / 72,804 um2, outlines from the 3.0 netlists (S32, S33) | 7,937 / 76,791 um2 (outline of 1.1) | S29, S31 |
| Channels between partitions | at most 12 um | 8.37 um (C11) | 8.37 um | C10 |
| Static IR drop, partition / top grid | 1.5% each | 0.44% / 0.42% (workload, S32, S33); training window 0.50% / 0.50%, shift 0.07% / 0.06% (C11) | 0.33% / 0.40% (workload, sign-off) | S29, S31 |
| Each SRAM in the IR analysis | at least 1.5 mW | 1.5 mW floor in the training window and in shift (C11) | 3.0 mW | C10 |
| Cells after synthesis, partition / top (planned 24,000 / 14,000) | 48,000 / 28,000 | 22,017 / 10,857 (S32, S33) | 25,827 / 11,260 (patched RTL; 2.0: 11,303) | S29, S31 |
| Spare cells within reach of every cell, each kind | at most 22 um | 16.23 / 18.90 um (C11) | 17.82 / 18.25 um (top: unused spares only) | C10 |
| Lines / branches covered, partition; top | 90% | 100% / 98.6%; 100% / 99.3% (S32, S33) | 100% / 98.6%; 100% / 99.3% | S29, S31 |
| Mutants caught, partition, all / control | 85% / 70% | 93.3% / 100% (28 of 30, 20 of 20); by the design bench alone 86.7% / 90% (S32, Q13) | 93.3% / 100% (28 of 30, 20 of 20); by the design bench alone 86.7% / 90% | S29 |
| Mutants caught, top, all / control | 85% / 70% | 96.7% / 100% (29 of 30, 20 of 20); by the design bench alone 96.7% / 90% (S33, Q14) | 93.3% / 100% (28 of 30, 20 of 20); by the design bench alone 93.3% / 90% | S31 |
| Fault tests, partition / top | each caught | 11 of 11 / 5 of 5 (S32, S33) | 11 of 11 / 3 of 3 (a review fix undone; the read-only rule undone; ECO 2 undone) | S29, S31 |
| Block power on the workload (typical) | at most 54.8 mW | 45.88 mW, 24.7% below 2.1 (S33) | 60.93 mW | S31 |
| Partition power on the workload (typical) | recorded, no limit | 9.40 mW (S32) | 12.83 mW | S29 |
| DRC, LVS, equivalence, RTL comparison, crossings, both levels | clean | pass (DRC on 36 of 80 and 150 of 748 windows) (S32, S33) | pass (DRC on 36 of 96 and 164 of 816 windows) | S29, S31 |
| Gate-level simulation, partition / top | every run | pass / open on the `tool:` row; `make gate-sim` 12 of 12 on both netlists (S32, S33, C11) | pass / open on the `tool:` row; `make gate-sim` 12 of 12 on both netlists | S29, S31, C10 |
| Scan shift through every chain | every bit | pass (8 + 36 chains, longest 1,125 flops; C11) | pass (8 + 36 chains; chain 33 now 715 flops) | C10 |
| No unknown control output after reset, four-state | none | none (RTL and netlists, three sequences each; C11) | none (RTL and netlists) | C10 |
| Hand-off views against the layout: partition views across its pins / the top's view at its ports | within 5 ps optimistic | pass; +0.5 / +1.6 ps at most (C11) | pass; +1.0 / +3.1 ps at most | C10 |

## Building and testing

The test command is `make ci` (what `.ci/run` runs). In a clean clone of
`8706005` with an empty HOME and 4 threads it passed in 994 s (17 minutes).
It runs:

- `signoff run ... --only lock,design,bench,mutants,coverage` at both
  levels, and `--only lock,design,bench` of
  both levels of the eight-lane derivative
- the partition through global placement, its checks (unconstrained
  endpoints, constraints that match nothing, illegal macros, unconnected
  supplies) and the equivalence proof of that netlist against the RTL
  (`make ci-flow`)
- `signoff run ... --early` on the placed partition and on the top's
  synthesized netlist
- `scripts/check_floorplan` on the placed partition
- the crossing unit testbench (`tests/run_crossings.sh`)

`make signoff` rebuilds both levels to GDS, writes the hand-off views of
release 3.0 (`make handoff`, with top constraints that read the measured
PHY clock latency), runs the sign-off command on the partition and on the
top, and then the project's own checks below, each followed by its
bad-input test (`NAME-test`). It lists every step that failed. In the clean
clone of `81c1eae` on 8 threads it took 136 minutes (runs S32, S33, C11). A release is judged with
`signoff run signoff/NAME.toml --release --out build/release/NAME` after
`make signoff`.

| Own check | What it checks |
|---|---|
| `scan-shift` | shift through every scan chain |
| `reset-x` | no unknown control output after reset, four-state, RTL and netlists |
| `clock-report` | clock, trunk and cell targets of the routed design |
| `flat-timing` | both levels timed flat, both modes, slow and fast corners (typical recorded) |
| `power-ir` | power and static IR drop of both levels on the workload's training window and in `shift` |
| `gate-sim` | every run of the bench on both netlists of the top, four-state |
| `handoff-sdc-check` | the PHY clock latency in the hand-off SDC against flat timing |
| `handoff-check` | the top timed with the partition's Liberty view across the partition pins, against flat timing |
| `handoff-check-top` | a shell around the top's own Liberty view at every port, against flat timing |
| `spare-check` | the reach of every spare kind from every cell, and every spare input tied |
| `spare-cost` | the spare flops' clock power on the workload (at most 0.2 mW per level), none on a clock net |
| `sync-pairs` | every synchronizer pair of both routed levels, as many as the RTL implies: stages within the layout's limit of each other, joined by one net with no other cell or load |

`make handoff` builds both levels to GDS where needed, measures the PHY
clock latency, and writes the views into `build/views/`: GDS, LEF, Liberty
for the slow, typical and fast corners, netlist, SPEF per corner, the SDC of
each mode with its figures written in, the trunk report, and `MANIFEST.tsv`,
which names each file with its level, corner, mode, checksum and commit.
`make handoff-check handoff-check-top handoff-sdc-check` then compares them
with the layout.

Any target takes `LANES=8` to work on the eight-lane derivative under
`build/l8` (`make LANES=8 final-edc_monitor`, `make LANES=8 clock-report`,
and so on), and `make signoff-l8` runs its whole sign-off. Other targets are `make synth-LEVEL`,
`place-LEVEL`, `cts-LEVEL`, `global-route-LEVEL`, `route-LEVEL`,
`final-LEVEL` and `views-LEVEL` (the placed picture) for `LEVEL` =
`edc_channel` or `edc_monitor`, and `make phy-latency` (the PHY clock
latency alone), `make power-ir-grid` (the top's IR drop from an assumed chip
grid), `make lanes` (the 8- and 32-lane builds, outside sign-off and CI) and
`make model` (the protocol models, outside CI, about seven minutes, needs the
`rumur` package). `make ir-trace` (the top's IR drop traced from a sign-off
run's output), `make skew-trace` and `make mutant-proof` are reports
outside the sign-off list. The ECO stages (`make final-eco ECO=NAME`) are
described in "Integration notes", section "Running an ECO";
`make final-eco ECO=spare_clock` shows on a copy of the routed top how a
spare flop takes a clock.

Earlier releases build from their own commits with their own make targets,
as releases 1.0 (`8b0dcdd`) and 1.1 (`ef68003`) do. Release 2.2 is built by
`make signoff-l8` at `4cded0a`. Release 2.1, which is release 2.0's routed
top with ECO 2, is built by `make signoff` at `5c17ce8`, and release 2.0 by
`make signoff` at `3940f4f`. [Release notes](doc/releases.rst) gives the details.

## Open items

Each stands in `signoff/pending` with its cause, and the full history is in
[Release notes](doc/releases.rst).

- The top ends SIGNOFF OPEN on its gate-level `tool:` row, as every top
  since 2.0 does. `rck_late` fails from one random two-state start (seed 2)
  that hardware cannot reach, and `make gate-sim` (four-state, every run on
  both netlists) stands in and passes (record [Top gate-level simulation in
  the sign-off command](runs/gatesim-1.rst)). A release run admits nothing
  open, so the top's release run fails on that row.
- Mutants that no test catches: in the partition 12 (the clock of one
  `phy_code` gate inverted), 18 and 97 (a record's bin reloaded on a
  dropped window), 103 (the hit limit taken on every training cycle), all
  new with the 3.0 RTL, and 9 and 26 as in 2.1; at the top 5, and control
  103 and 105, which only hold a regional gate open. The bench is locked
  for this release, so their tests come after it.
- `retry_stall`'s exact-edge steps wait for a random miss, and `record_hold`
  depends on a load tuned by probe and fails at 32 lanes (review row V6).
- The lanes stand in the middle of the partition, not over their own pin
  slices, since fences cost timing and routing (runs K2 to K7).
- The top's global route leaves 39 overflowing gcell edges, which the
  detailed router clears (run B2).
- The own shift activity is light (about one toggle in seven shift cycles),
  scan capture is not analysed, and power is analysed at the typical corner
  alone.
- Main's eight-lane build is not signed off; its release stays 2.2.

## Tools and folders

Everything that names the synthesis, layout, simulation and equivalence
tools is kept in [`tools/`](tools/README.rst), whose page "Tools" gives each
tool's version and the steps it runs.

Tools needed: the sign-off command `signoff`, the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst)
(with their versions and which step each runs), OpenROAD and its flow scripts
(`$FLOW_HOME`), Verilator, Python 3, and the ASAP7 kit of
`$FLOW_HOME/platforms/asap7`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `edc_pkg.sv` takes `TRACKING_LANES` from `EDC_TRACKING_LANES` (16 without it) |
| `tb/`, `model/` | Self-checking testbench, reference model, SRAM model, Murphi models |
| `tests/` | Crossing unit testbench, scan and reset benches, bad inputs of the project's own checks |
| `constraints/` | SDC by level and mode (`func`, `shift`, and the flow's) |
| `flow/` | Floorplan, pins, power grid, scan, spare cells, synchronizer pairs, clock tree and routing scripts and settings; `flow/eco/` the ECO stage |
| `eco/` | ECO patches; `eco/eco2/` holds ECO 2's two bench patches, part of `tb/` since they applied to release 3.0 |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations, the specification's limits, open items |
| `designs/` | Design descriptions for sign-off |
| `doc/` | Specification, interface, design review, integration notes, release notes |
| `runs/` | Run table and records |
| `scripts/` | The project's own checks (clock targets, flat timing, power and IR, scan shift, reset, gate-level runs, spare cells, synchronizer pairs), the IR trace and the power breakdown |
| `mk/` | Make targets of the project's own checks |
