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

![Routed top level: four partitions along the south edge, eight SRAMs in mirrored pairs above them](doc/images/edc_monitor_routed.png)

*The routed top (run S10): the four partitions along the south edge, the SRAM
pairs and the histogram logic north of them, the clock hub in the middle of
the SRAM band.*

## Status

**Release 1.0 is commit `8b0dcdd`.** The partition `edc_channel` is
signed off: its sign-off run from a clean checkout ends SIGNOFF PASS (run
S9), and so does its release run (Q2). The top `edc_monitor` is not signed
off. Its sign-off run ends SIGNOFF OPEN (S10): every check passes but
gate-level simulation, which stands open on `signoff/pending` with a reason
that begins with `tool:` (one test from one random two-state start that
hardware cannot reach; see the record [Top gate-level simulation in the
sign-off command](runs/gatesim-1.rst)). Its release run (Q3) ends SIGNOFF
FAIL on that row alone, because a release admits nothing open. The
stand-in, `make gate-sim` (all nine tests four-state on both netlists),
passes, and so does every other own check of `make signoff`. RTL is frozen
(below).

Figures come from a clean clone of commit `8ec3ca3` (`make signoff`: sign-off
runs S9 and S10 and own checks C2; record [Clean sign-off after
closure](runs/signoff-4.rst)) and from the release runs Q2 and Q3 on that
layout ([Release runs](runs/release-1.rst)). The commits from there to
`8b0dcdd` change documents, records, the bad inputs of two checks and where
the top's views are written before they are copied to the hand-off folder;
the layout, constraints and bench are those of `8ec3ca3`.
A second clean `make signoff` at `bab3795` (runs S11, S12 and C3) gave the
same verdicts and identical recorded figures, with every own check passing.
[runs/](runs/README.rst) holds the run table and the records.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Histogram updates per 1,000 core cycles | at least 3,000 | 3,240 | bench `workload`, S10 |
| CRC words per 1,000 `rck` cycles | at least 1,000 | 1,000 | bench `workload`, S10 |
| Retry request after the last EDC beat | at most 14 core cycles | 9.56 | bench `retries`, S10 |
| Alternate code after the last EDC beat | at most 22 ns | 11.35 ns | bench `retries`, S10 |
| Setup, slow corner, partition / top | no negative slack | +19.5 / +67.7 ps | S9, S10 |
| Hold, fast corner, partition / top | no negative slack | +5.7 / +15.5 ps (a scan input port; a scheduler port) | S9, S10 |
| Flat timing across both levels, both modes, slow and fast | no negative slack | setup +49.6 ps, hold +13.9 ps; partition inside +14.8 ps hold | C2 |
| PHY ports, sign-off against flat timing | within a few ps | within 0.8 ps | S10, C2 ([PHY clock latency](runs/phy-1.rst)) |
| `clk_core` insertion, top port to any flop or SRAM pin | at most 595 ps | 331.6 ps | C2 |
| `clk_core` skew, overall / within a partition | 100 / 80 ps | 65.1 / 61.1 ps (latest late against earliest early) | C2 |
| `clk_cfg` insertion; skew to its core partners | 420 ps; 80 ps | 333.1 ps; 66.2 ps | C2 |
| `rck` insertion from the partition pin; skew | 350 ps; 80 ps | 162.7 ps; 35.7 ps | C2 |
| `clk_core` flops behind a regional gate | at least 70% | 82.9% | C2 |
| SLVT share of cells, partition / top / all | at most 25% | 5.5% / 8.5% / 6.0% | C2 |
| Starting utilization, partition / top | 54% / 52% | 54.3% / 52.0% | C2 |
| Die area, partition / top | at most 8,000 / 77,500 um2 | 7,937 / 76,791 um2 | S9, S10 |
| Channels between partitions | at most 12 um | 8.37 um | C2 |
| Static IR drop, partition / top grid | 1.5% each | 0.40% / 0.74% (workload, sign-off) | S9, S10 |
| Top IR drop with a 30 um chip grid (estimate) | 1.5% | 1.245% VDD, 1.109% VSS | G2 |
| Each SRAM in the IR analysis | at least 1.5 mW | 3.0 mW | C2 |
| Cells after synthesis, partition / top (planned 24,000 / 14,000) | 48,000 / 28,000 | 25,827 / 11,529 | S9, S10 |
| Cells, all levels after synthesis (planned 110,000) | | 114,791 | S10 |
| Lines / branches covered, partition / top | 90% | 100% / 98.6%; 100% / 97.8% | S9, S10 |
| Mutants caught by the design bench alone, partition, all / control | 85% / 70% | 86.7% / 90% (26 of 30, 18 of 20) | S9, Q2 |
| Mutants caught, top, all / control | 85% / 70% | 86.7% / 85% (26 of 30, 17 of 20) | S10, Q3 |
| Fault tests (review fixes undone), partition / top | each caught | 11 of 11 / 1 of 1 | S9, S10 |
| Power on the workload, partition / top (typical) | | 12.3 / 57.6 mW | S9, S10 |
| DRC, LVS, equivalence, RTL comparison, crossings, both levels | clean | pass | S9, S10 |
| Gate-level simulation, partition / top | every run | pass / 16 of 18 (`tool:` row); `make gate-sim` pass | S9, S10, C2 |
| Scan shift through every chain (8 + 36 chains) | every bit | pass | C2 |
| No unknown control output after reset, four-state | none | none (RTL and netlists) | C2 |
| Hand-off views against the layout (LEF pins, Liberty against flat, hand-off SDC against source) | within 5 ps optimistic | pass; -4.7 to +1.8 ps | C2 |

### RTL freeze

RTL is frozen at commit `bdbb6eb`, the last change to `rtl/`; the freeze was
declared at commit `5b740aa`, when coverage joined CI. No finding since
then called for an RTL change: the closure findings (review rows V1 to V8)
were fixed in constraints, the clock tree, the bench and the build.

### Open items

- Top gate-level simulation (`tool:` row): `rck_late` fails from one random
  start (seed 2) on both netlists in the sign-off command's two-state
  build. A reset synchronizer flop starts at its asserted value, so the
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
  from the top's ports at 16 lanes. At the top: 102 and 104, a partition's gate request held on
  (power only); 2, a lane's stale record after a core reset, which the
  clear sweep erases before it can be read; 5, a carry bit of the word
  counter (beyond any bench run); and 1, 3 and 103, for which we have
  found no reason.
- 8 and 32 tracking lanes: `make lanes` (run L1) synthesizes both, but the
  bench's `training`, `workload` and `storm` runs fail at 32 lanes and
  `workload` at 8, on a bench written for 16 lanes and, at 32, on a code
  deadline that one pin per lane cannot hold (review rows S7 and V6).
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

The test command is `make ci` (what `.ci/run` runs). It takes about twelve
minutes and runs:

- `signoff run ... --only lock,design,bench,mutants,coverage` at both levels;
- the partition through global placement, its checks (unconstrained
  endpoints, constraints that match nothing, illegal macros, unconnected
  supplies) and the equivalence proof of that netlist against the RTL
  (`make ci-flow`);
- `signoff run ... --early` on the placed partition and on the top's
  synthesized netlist;
- `scripts/check_floorplan` on the placed partition;
- the crossing unit testbench (`tests/run_crossings.sh`).

`make signoff` rebuilds both levels to GDS, runs the sign-off command on the
partition, builds the hand-off views (`make handoff`, which the top's
constraints need for the measured PHY clock latency) and runs the command
on the top, and then the project's own checks with their bad-input tests:
`scan-shift`, `reset-x`, `clock-report`, `flat-timing`, `power-ir`,
`gate-sim`, `handoff-sdc-check` and `handoff-check`, each also as
`NAME-test`. It lists every step that failed. From a clean clone on 8
threads it took 55 minutes (run S9/S10/C2). A release is judged with
`signoff run signoff/LEVEL.toml --release --out build/release/LEVEL` on each
level after `make signoff`.

To rebuild the hand-off views from a clean checkout, run `make handoff`
(it builds both levels to GDS where needed, measures the PHY clock latency,
writes the SDC with its figures, the trunk table and the manifest into
`build/views/`), and then `make handoff-check handoff-sdc-check` to compare
them with the layout.

Other targets: `make synth-LEVEL`, `place-LEVEL`, `cts-LEVEL`,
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
| `flow/` | Floorplan, pins, power grid, scan, clock tree and routing scripts and settings |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations, the specification's limits, open items |
| `designs/` | Design descriptions for sign-off |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table and records |
| `scripts/` | The project's own checks (clock targets, flat timing, power and IR, scan shift, reset, gate-level runs) |
| `mk/` | Make targets of the project's own checks |
