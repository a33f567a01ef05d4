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
each on its own 1 GHz `rck`) and the top `edc_monitor` around them.

![Routed top level of release 1.1: four partitions along the south edge, eight SRAMs in mirrored pairs above them](doc/images/edc_monitor_routed.png)

*The routed top of release 1.1 (run E1): the four partitions along the
south edge, the SRAM pairs and the histogram logic north of them, the clock
hub in the middle of the SRAM band. The ECO's 34 cells sit in the north
band beside the AXI registers.*

## Status

**Release 1.1 is commit `ef68003`.** It is release 1.0 (commit `8b0dcdd`) with
one change made as an ECO on the routed top: a write to a read-only
register answers SLVERR instead of OKAY ("Interface and behaviour",
section "AXI4-Lite registers"). The partition's views are those of 1.0.
All figures below come from one clean `make signoff` of commit `b08c273`
(runs S13 to S15, E1 and C4; record [Clean sign-off of release
1.1](runs/signoff-5.rst)), the chip-grid estimate G3 in the same clone,
and the release run Q4 at `0be7db0` ([Release runs](runs/release-1.rst)).
The commits from `b08c273` to `ef68003` change records and documents
only. [runs/](runs/README.rst) holds the run table and the records.

| Configuration | What it judges | Run | Verdict |
|---|---|---|---|
| `signoff/edc_channel.toml` | the partition (1.0 and 1.1) | S13 | SIGNOFF PASS |
| `signoff/edc_monitor.toml` | the 1.0 top | S14 | SIGNOFF OPEN (gate-level `tool:` row) |
| `signoff/edc_monitor_eco1.toml` | the 1.1 top (ECO 1) | S15 | SIGNOFF OPEN (gate-level `tool:` row) |
| `signoff/edc_monitor_eco1.toml --release` | the 1.1 top | Q4 | SIGNOFF FAIL (that row alone) |

The partition is signed off. Neither top is: each ends SIGNOFF OPEN on
one row of `signoff/pending`, gate-level simulation, whose reason begins
with `tool:` (one test from one random two-state start that hardware
cannot reach; record [Top gate-level simulation in the sign-off
command](runs/gatesim-1.rst)). We ran that row again with this release
and it failed on the same line. The stand-in, `make gate-sim` (all twelve
tests of the 1.1 bench, four-state, on both netlists), passes. A release
run admits nothing open, so Q4 fails on that row alone. The ECO's frozen
check (ports, pins, pin order, outline, placement and clock tree against
the routed 1.0 top) and its goals pass. Every own check of `make signoff`
passes on the 1.1 top (C4).

What changed since 1.0:

- `eco/eco1/`: the RTL patch, the bench patches and the ECO's settings.
  make applies the patches to a copy under `build/eco1/src`, so the 1.0
  databases still build byte for byte (S14 against S12).
- `make final-eco` (`mk/eco.mk`, `flow/eco/`): the ECO stage on the routed
  1.0 top. It added 34 cells, removed 2 and rerouted 68 nets (record
  [ECO 1](runs/eco-1.rst)).
- The 1.1 bench adds `read_only_writes` (every read-only register written
  with all strobes, none and some, and in the same cycle as its read),
  `core_reset_at_start` and `record_hold`, which catch top mutants 3 and
  103.
- `TOP_RELEASE` (1.1 by default, or 1.0) selects the top for the own
  checks and `make handoff`; the manifest names the release.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Histogram updates per 1,000 core cycles | at least 3,000 | 3,240 | bench `workload`, S15 |
| CRC words per 1,000 `rck` cycles | at least 1,000 | 1,000 | bench `workload`, S15 |
| Retry request after the last EDC beat | at most 14 core cycles | 9.56 | bench `retries`, S15 |
| Alternate code after the last EDC beat | at most 22 ns | 11.35 ns | bench `retries`, S15 |
| Read-only write answers SLVERR, nothing changes (1.1 rule) | every register, every strobe set | pass; fails on the 1.0 RTL | bench `read_only_writes`, S15 |
| Setup, slow corner, partition / top 1.1 (top 1.0) | no negative slack | +19.5 / +67.7 ps (+67.7) | S13, S15 (S14) |
| Hold, fast corner, partition / top 1.1 (top 1.0) | no negative slack | +5.7 / +15.3 ps (+15.5) (a scan input port; a scheduler port) | S13, S15 (S14) |
| Flat timing across both levels, both modes, slow and fast | no negative slack | setup +49.6 ps, hold +13.9 ps; partition inside +14.8 ps hold | C4 |
| PHY ports, sign-off against flat timing | within a few ps | within 0.8 ps on the 1.0 top; the ECO changes no PHY path | S10, C2 ([PHY clock latency](runs/phy-1.rst)) |
| `clk_core` insertion, top port to any flop or SRAM pin | at most 595 ps | 331.6 ps | C4 |
| `clk_core` skew, overall / within a partition | 100 / 80 ps | 65.1 / 61.1 ps (latest late against earliest early) | C4 |
| `clk_cfg` insertion; skew to its core partners | 420 ps; 80 ps | 333.1 ps; 66.2 ps | C4 |
| `rck` insertion from the partition pin; skew | 350 ps; 80 ps | 162.7 ps; 35.7 ps | C4 |
| `clk_core` flops behind a regional gate | at least 70% | 82.9% | C4 |
| SLVT share of cells, partition / top / all | at most 25% | 5.5% / 8.4% / 6.0% | C4 |
| Starting utilization, partition / top | 54% / 52% | 54.3% / 52.0% | C4 |
| Die area, partition / top | at most 8,000 / 77,500 um2 | 7,937 / 76,791 um2 | S13, S15 |
| Channels between partitions | at most 12 um | 8.37 um | C4 |
| Static IR drop, partition / top grid | 1.5% each | 0.40% / 0.74% (workload, sign-off) | S13, S15 |
| Top IR drop with a 30 um chip grid (estimate) | 1.5% | 1.246% VDD, 1.109% VSS | G3 |
| Each SRAM in the IR analysis | at least 1.5 mW | 3.0 mW | C4 |
| Cells after synthesis, partition / top 1.1 (planned 24,000 / 14,000) | 48,000 / 28,000 | 25,827 / 11,488 | S13, S15 |
| ECO cells added / removed, nets rerouted | at most 34 / 15 / 95 (from the cones) | 34 / 2 / 68 | S15 |
| ECO frozen: ports, pins, pin order, outline, placement, clock tree | unchanged | pass (two removed gates excepted) | S15 |
| Lines / branches covered, partition; top 1.1 | 90% | 100% / 98.6%; 100% / 98.6% | S13, S15 |
| Mutants caught by the design bench alone, partition, all / control | 85% / 70% | 86.7% / 90% (26 of 30, 18 of 20) | Q2 (partition unchanged since) |
| Mutants caught by the design bench alone, top 1.1, all / control | 85% / 70% | 90% / 90% (27 of 30; 18 of 20, two of them by a hang) | S15, Q4 |
| Fault tests, partition / top 1.1 | each caught | 11 of 11 / 2 of 2 (a review fix undone; the ECO undone) | S13, S15 |
| Power on the workload, partition / top (typical) | | 12.3 / 57.6 mW | S13, S15 |
| DRC, LVS, equivalence, RTL comparison, crossings, both levels | clean | pass | S13, S15 |
| Gate-level simulation, partition / top 1.1 | every run | pass / 22 of 24 (`tool:` row); `make gate-sim` 12 of 12 on both netlists | S13, S15, C4 |
| Scan shift through every chain (8 + 36 chains) | every bit | pass | C4 |
| No unknown control output after reset, four-state | none | none (RTL and netlists) | C4 |
| Hand-off views against the layout (manifest, LEF pins, Liberty against flat, hand-off SDC against source) | within 5 ps optimistic | pass | C4 |

### RTL freeze

The 1.0 RTL is frozen at commit `bdbb6eb`, the last change to `rtl/`; the
freeze was declared at commit `5b740aa`, when coverage joined CI. Release
1.1 leaves `rtl/` as it is: its one change is `eco/eco1/rtl.patch`.

### Open items

- Top gate-level simulation (`tool:` row, for the 1.0 and the 1.1 top):
  `rck_late` fails from one random start (seed 2) on both netlists in the
  sign-off command's two-state build. A reset synchronizer flop starts at its asserted value, so the
  flop behind it, which starts set, gets no clear edge while `rck` is
  stopped; hardware clears on the level. The command's own bench, rebuilt
  with a probe, shows the sequence ([record](runs/gatesim-1.rst)).
  `make gate-sim` stands in and passes.
- Mutants that no test catches (numbers as the sign-off command draws
  them). By the partition's design bench alone: 9, a constant in the window
  marker (believed equivalent, by reasoning only); 14, the regional gate's
  enable held on (power only); 26, bit 23 of the miss counter (beyond any
  bench run); and 18 and control mutants 97 and 103, which only the
  partition bench catches, because by our reasoning they cannot be reached
  from the top's ports at 16 lanes. At the top, with the 1.1 bench: 102
  and 104, a partition's gate request held on (power only); 2, a lane's
  stale record after a core reset, which the clear sweep erases before it
  can be read; 5, a carry bit of the word counter (beyond any bench run);
  and 1, `hist_busy` left out of the histogram gate's enable, which only
  ends a clear sweep one core cycle later (the 258th against the 259th
  `clk_cfg` edge after the write response, seen in a probe). The interface
  gives no latency for the sweep, so a test would have to fix one that the
  specification does not. The 1.0 bench, which the 1.0 configuration
  still runs, also misses 3 and 103.
- The test `record_hold`, which catches mutant 103, depends on a load
  that was tuned by probe so that lane 7 holds records past a window end.
  A guard fails it if no device drops a lane-7 window, but it cannot tell
  a hold past the window end from a drop on the same edge, so a later
  change of timing could weaken it quietly. `read_only_writes` does not
  send the write data after the address, and it tries only the strobe
  patterns 1111, 0000 and 0101.
- The ECO copies the new netlist's whole cone of the write response (34
  cells), so logic equal in function to 1.0 gates stands twice. The
  sign-off DRC ran on 164 of the top's 816 windows, drawn by the command;
  the ECO's region was not chosen for it, and the router's own check of
  the ECO found no violation.
- 8 and 32 tracking lanes: `make lanes` (run L1) synthesizes both, but the
  bench's `training`, `workload` and `storm` runs fail at 32 lanes and
  `workload` at 8, on a bench written for 16 lanes and, at 32, on a code
  deadline that one pin per lane cannot hold (review rows S7 and V6).
  With this release `storm` also fails at 8 lanes ("only 0 fields of
  device 0 pin 13 counted in the overflow"), on the 1.0 bench as well as
  on the 1.1 one; we have not looked into why.
- The partition's hold at its `scan_in[2]` port is +5.7 ps against a zero
  minimum input delay (+31.3 ps flat for the scan and reset group).
- The flat-timing check misses constraint warnings raised while the SDC is
  read, and its annotation check stops on cells with only a Liberty view
  (review row V7). The sign-off command's own constraint checks cover both
  levels.
- The flow constraints' PHY latency lies 6.2 ps (SS) and 2.2 ps (FF) below
  the flat measurement that sign-off and the hand-off use (review row V8).
- The project's own power check runs on a default activity (clocks at full
  rate, data at 0.09 toggles a cycle), because dumping the workload's
  activity at every cell pin takes about 30 minutes (`make gate-sim-vcd`).
  The top's IR drop on the workload rose from 0.41% (S8) to 0.74% (S10)
  with the tree changes; we did not look further into it.
- Not run: scan capture, power in `shift`, the typical corner in flat
  timing and in the hand-off SDC check.

## Building and testing

The test command is `make ci` (what `.ci/run` runs). It took 11 minutes in a clean
clone of `7672ce5` with an empty home folder, and runs:

- `signoff run ... --only lock,design,bench,mutants,coverage` at both levels
  of 1.0, and `--only lock,design,bench` on the 1.1 top's patched sources;
- the partition through global placement, its checks (unconstrained
  endpoints, constraints that match nothing, illegal macros, unconnected
  supplies) and the equivalence proof of that netlist against the RTL
  (`make ci-flow`);
- `signoff run ... --early` on the placed partition and on the top's
  synthesized netlist;
- `scripts/check_floorplan` on the placed partition;
- the crossing unit testbench (`tests/run_crossings.sh`).

`make signoff` rebuilds both levels to GDS and applies the ECO
(`make final-eco`), runs the sign-off command on the partition, on the 1.0
top and on the 1.1 top, each after `make handoff` of its release (the
top's constraints read the measured PHY clock latency), and then the
project's own checks with their bad-input tests on the 1.1 top:
`scan-shift`, `reset-x`, `clock-report`, `flat-timing`, `power-ir`,
`gate-sim`, `handoff-sdc-check` and `handoff-check`, each also as
`NAME-test`. It lists every step that failed. From a clean clone on 8
threads it took 98 minutes (runs S13 to S15, C4). A release is judged
with `signoff run signoff/NAME.toml --release --out build/release/NAME`
after `make signoff`.

`TOP_RELEASE=1.0` on the make command line selects the 1.0 top for the own
checks and the hand-off views; the default is 1.1. The ECO stage and how to
write the next one are described in "Integration notes", section "Running
an ECO".

To rebuild the hand-off views from a clean checkout, run `make handoff`
(it builds both levels to GDS where needed, measures the PHY clock latency,
writes the SDC with its figures, the trunk table and the manifest into
`build/views/`), and then `make handoff-check handoff-sdc-check` to compare
them with the layout.

Other targets: `make final-eco` for the ECO stage alone, `make eco-source`
for the patched copy of the sources, `make synth-LEVEL`, `place-LEVEL`, `cts-LEVEL`,
`global-route-LEVEL`, `route-LEVEL`, `final-LEVEL` and `views-LEVEL` (the
placed picture) for `LEVEL` = `edc_channel` or `edc_monitor`; `make handoff`
for the hand-off views of both levels in `build/views/` (GDS, LEF, Liberty
for the slow, typical and fast corners, netlist, SPEF per corner, the SDC of
each mode with its figures written in, the trunk report, and
`MANIFEST.tsv`, which names each file with its level, corner, mode,
checksum and commit); `make phy-latency` for the PHY clock latency alone;
`make power-ir-grid` for the top's IR drop from an assumed chip grid;
`make lanes` for the 8- and 32-lane builds (outside sign-off and CI); and
`make model` for the protocol models (outside CI, about seven minutes,
needs the `rumur` package).

Tools needed: the sign-off command `signoff`, the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst)
(with their versions and which step each runs), OpenROAD and its flow scripts
(`$FLOW_HOME`), Verilator, Python 3, and the ASAP7 kit of
`$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `edc_pkg.sv` holds `TRACKING_LANES` |
| `tb/`, `model/` | Self-checking testbench, reference model, SRAM model, Murphi models |
| `tests/` | Crossing unit testbench, scan and reset benches, bad inputs of the project's own checks |
| `constraints/` | SDC by level and mode (`func`, `shift`, and the flow's) |
| `flow/` | Floorplan, pins, power grid, scan, clock tree and routing scripts and settings; `flow/eco/` the ECO stage |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations, the specification's limits, open items |
| `designs/` | Design descriptions for sign-off |
| `doc/` | Specification, interface, design review, integration notes |
| `eco/` | Each ECO's patches to the RTL and bench, and its settings |
| `runs/` | Run table and records |
| `scripts/` | The project's own checks (clock targets, flat timing, power and IR, scan shift, reset, gate-level runs) |
| `mk/` | Make targets of the project's own checks |
