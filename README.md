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

![Routed top level of release 2.0: four partitions along the south edge, eight SRAMs in mirrored pairs above them](doc/images/edc_monitor_routed.png)

*The routed top of release 2.0 (run S19, drawn by `flow/view.tcl` from the
final DEF and scaled to 1,400 pixels): the four partitions along the south edge, the SRAM pairs and
the histogram logic north of them, the clock hub in the middle of the SRAM
band. The spare clusters stand on a 17 um grid over every row.*

## Status

**Release 2.0 is commit `3940f4f`.** It is a new base layout of both levels
with the function of release 1.1 and spare cells at both levels, so that
later fixes can be made in metal alone. Every figure below comes from one
clean `make signoff` of commit `478134f` (runs S18, S19 and C6, record
[Release 2.0 rebuilt with partition input buffers at their
pins](runs/signoff-7.rst)) and the release runs Q7 and Q8 after it
([Release runs](runs/release-1.rst)); the commits after `478134f` change
records and documents only. An earlier clean run of the first 2.0 layout
(`a39c20c`, runs S16, S17, C5, record [Clean sign-off of release
2.0](runs/signoff-6.rst)) failed the hand-off view check; the fix and its
trace are in the first record. The development of 2.0 is in record
[Release 2.0 base](runs/base-2.rst), and [runs/](runs/README.rst) holds
the run table.

| Configuration | What it judges | Run | Verdict |
|---|---|---|---|
| `signoff/edc_channel.toml` | the partition | S18 | SIGNOFF PASS |
| `signoff/edc_monitor.toml` | the top | S19 | SIGNOFF OPEN (gate-level `tool:` row) |
| `signoff/edc_channel.toml --release` | the partition | Q7 | SIGNOFF PASS |
| `signoff/edc_monitor.toml --release` | the top | Q8 | SIGNOFF FAIL (that row alone) |

The partition is signed off (S18). The top is not: it ends SIGNOFF OPEN on
one row of `signoff/pending`, its gate-level simulation, whose reason
begins with `tool:` (one test from one random two-state start that
hardware cannot reach; record [Top gate-level simulation in the sign-off
command](runs/gatesim-1.rst)). We ran that row again on this layout and it
failed on the same line; its stand-in, `make gate-sim` (all twelve tests,
four-state, on both netlists), passes. A release run admits nothing open,
so Q8 fails on that row alone. Every own step of the clean `make signoff`
and each bad-input test passed, the hand-off view check and the spare
check among them.

What changed since 1.1:

- Sources: the write-response rule of 1.1 (a write to a read-only register
  answers SLVERR, "Interface and behaviour", section "AXI4-Lite
  registers") is in `rtl/` now, and the 1.1 bench tests in `tb/`. This is
  the one RTL change of 2.0. `read_only_writes` writes every read-only
  register with all 16 strobe patterns, with the write data ahead of, with
  and after the address, and checks the strobed bytes of four read-write
  registers; it fails on the 1.0 RTL.
- Layout: a spare-cell stage after global placement at both levels
  (`flow/spare_cells.tcl`), with its check; remote spare flops on a trunk
  branch of their own; the top's power grid built with the rail ends
  beside the SRAMs fed, which took the top's IR drop from 0.74% to 0.40%;
  a buffer at every input port before repair, and in the partition each
  input buffer within 20 um of its pin, so that the partition's timing
  view holds no long wire in its pin capacitance (the first 2.0 layout's
  view read scan-input hold 7.4 ps optimistic); repair aims 20 ps past
  zero at setup, and the partition's removes no buffer. The outline, pins,
  constraints and floorplan intent are those of 1.1. Each change and the
  run that gave its reason are in record "Release 2.0 base".
- One top configuration: `eco/eco1`, its configuration and `TOP_RELEASE`
  are gone. The ECO stage (`make final-eco ECO=NAME`, `mk/eco.mk`,
  `flow/eco/`) stays and starts from the routed 2.0 top; a smoke run on
  2.0 (run E2) found and fixed a fault in its sweep.

### Spare cells

Each cluster holds 4 NAND2, 4 NOR2, 2 AOI21, 2 OAI21, 2 AOI22, 2 OAI22, 4
INV and 2 AO22 at regular Vt, 2 XOR2 in the partition or 2 AO32 at the top,
2 free SDFHx1 flops (on no scan chain) and 6 tie cells; derivation in
"Specification and physical plan", section "Spare cells". They are not in
the cell counts after synthesis.

| Level | Clusters | Gates and flops | Ties | Area (gates and flops, ties) | Greatest distance to a spare of any kind (limit 22 um) | Run |
|---|---|---|---|---|---|---|
| `edc_channel` (each of four) | 22 | 572 (44 flops) | 132 | 71.85 + 5.77 um2 | 17.82 um (XOR2) | C6 |
| `edc_monitor` | 145 | 3,770 (290 flops) | 870 | 456.65 + 38.05 um2 | 18.25 um (AO32) | C6 |
| Block | 233 | 6,058 | 1,398 | 805.2 um2 | | C6 |

### Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Histogram updates per 1,000 core cycles | at least 3,000 | 3,240 | bench `workload`, S19 |
| CRC words per 1,000 `rck` cycles | at least 1,000 | 1,000 | bench `workload`, S19 |
| Retry request after the last EDC beat | at most 14 core cycles | 9.56 | bench `retries`, S19 |
| Alternate code after the last EDC beat | at most 22 ns | 11.35 ns | bench `retries`, S19 |
| Read-only write answers SLVERR, nothing changes | every read-only register, all 16 strobe patterns, W before, with and after AW | pass; fails on the 1.0 RTL | bench `read_only_writes`, S19 |
| Setup, slow corner, partition / top | no negative slack | +41.0 / +43.4 ps (1.1: +19.5 / +67.7) | S18, S19 |
| Hold, fast corner, partition / top | no negative slack | +17.1 / +15.8 ps (1.1: +5.7 / +15.3) | S18, S19 |
| Flat timing across both levels, both modes, slow and fast | no negative slack | setup +40.3 ps, hold +18.1 ps; partition inside +18.1 ps hold | C6 |
| PHY clock latency in the hand-off SDC against flat timing | within a few ps | 13.5 ps (SS) and 7.3 ps (FF) below flat (open item) | C6 |
| `clk_core` insertion, top port to any register or SRAM pin | at most 595 ps | 349.5 ps; remote spare flops 439.2 ps | C6 |
| `clk_core` skew, overall / within a partition | 100 / 80 ps | 83.1 / 56.2 ps (latest late against earliest early; remote spare flops left out) | C6 |
| `clk_cfg` insertion; skew to its core partners | 420 ps; 80 ps | 341.9 ps; 61.3 ps | C6 |
| `rck` insertion from the partition pin; skew | 350 ps; 80 ps | 154.0 ps; 32.3 ps | C6 |
| `clk_core` flops behind a regional gate, spare flops counted | at least 70% | 81.2% | C6 |
| SLVT share of cells, partition / top / all | at most 25% | 3.8% / 8.3% / 4.6% | C6 |
| Starting utilization, partition / top | 54% / 52% | 54.3% / 52.0% | C6 |
| Die area, partition / top (outline of 1.1) | at most 8,000 / 77,500 um2 | 7,937 / 76,791 um2 | S18, S19 |
| Channels between partitions | at most 12 um | 8.37 um | C6 |
| Static IR drop, partition / top grid | 1.5% each | 0.33% / 0.40% (1.1: 0.40% / 0.74%) (workload, sign-off) | S18, S19 |
| Each SRAM in the IR analysis | at least 1.5 mW | 3.0 mW | C6 |
| Cells after synthesis, partition / top (planned 24,000 / 14,000) | 48,000 / 28,000 | 25,827 / 11,303 | S18, S19 |
| Spare cells within reach of every cell, each kind | at most 22 um | 17.82 / 18.25 um | C6 |
| Lines / branches covered, partition; top | 90% | 100% / 98.6%; 100% / 99.3% | S18, S19 |
| Mutants caught by the design bench alone, partition, all / control | 85% / 70% | 86.7% / 90% (26 of 30, 18 of 20); with the top's bench too 90% / 100% | Q7; S18 |
| Mutants caught by the design bench alone, top, all / control | 85% / 70% | 90% / 90% (27 of 30, 18 of 20) | S19 |
| Fault tests, partition / top | each caught | 11 of 11 / 2 of 2 (a review fix undone; the read-only rule undone) | S18, S19 |
| Power on the workload, partition / top (typical) | | 12.8 / 60.9 mW | S18, S19 |
| DRC, LVS, equivalence, RTL comparison, crossings, both levels | clean | pass (DRC on 36 of 96 and 164 of 816 windows) | S18, S19 |
| Gate-level simulation, partition / top | every run | pass / 22 of 24 (`tool:` row); `make gate-sim` 12 of 12 on both netlists | S18, S19, C6 |
| Scan shift through every chain (8 + 36 chains) | every bit | pass | C6 |
| No unknown control output after reset, four-state | none | none (RTL and netlists) | C6 |
| Hand-off views against the layout (manifest, LEF pins, Liberty against flat, hand-off SDC against source) | within 5 ps optimistic | pass; the partition's views read at most 1.0 ps more slack across a pin than flat timing | C6 |

### RTL freeze

The 2.0 RTL is frozen at commit `1d83f41`, the one change to `rtl/` since
1.0 (the 1.0 RTL was frozen at `bdbb6eb`).

### Past releases

Release 1.0 is commit `8b0dcdd` and 1.1 is `ef68003`; both stay buildable
from their commits in a clean clone. At `8b0dcdd`, `make handoff` builds
1.0's views (605 s on 4 threads); at `ef68003`, run `make
final-edc_monitor` and then `make handoff`, since 1.1's ECO stage does
not build the routed 1.0 top that it starts from (12.8 minutes on 4
threads that way). `make signoff` there rebuilds and judges that release
as its README says.

### Open items

- Top gate-level simulation (`tool:` row): `rck_late` fails from one
  random start (seed 2) on both netlists in the sign-off command's
  two-state build. A reset synchronizer flop starts at its asserted value,
  so the flop behind it, which starts set, gets no clear edge while `rck`
  is stopped; hardware clears on the level ([record](runs/gatesim-1.rst)).
  `make gate-sim` stands in and passes. So the top is OPEN and Q8 fails.
- The top's own timing view has input buffers up to 45.3 um from their
  pins (scan inputs; AXI inputs within 32 um). Only the partition moves
  its buffers to their pins; at 35 um the partition's view read 0.3 ps
  optimistic, so the top's inputs are taken to be within the 5 ps bar, but
  no check compares the top's view with a flat chip.
- PHY clock latency: the hand-off SDC's measured figure lies 13.5 ps (SS)
  and 7.3 ps (FF) below the flat arrival at the port registers (1.1: 6.2
  and 2.2 ps below, review row V8); it was not compared with the sign-off
  command's timing on 2.0.
- Mutants that no test catches (numbers as the sign-off command draws
  them). Partition: 9, a constant in the window marker (believed
  equivalent, by reasoning only); 14, the regional gate's enable held on
  (power only); 26, bit 23 of the miss counter (beyond any bench run); and
  18 and control 97 and 103, which only the top's bench catches, because by
  our reasoning the partition's own bench cannot reach them at 16 lanes.
  Top: 102 and 104, a partition's gate request held on (power only); 2, a
  lane's stale record after a core reset, which the clear sweep erases
  before it can be read; 5, a carry bit of the word counter (beyond any
  bench run); 1, `hist_busy` left out of the histogram gate's enable,
  which only ends a clear sweep one core cycle later, a latency the
  interface does not give.
- `record_hold` depends on a load tuned by probe so that lane 7 holds
  records past a window end; a later change of timing could weaken it
  quietly. `read_only_writes` now sends the write data before, with and
  after the address and tries all 16 strobe patterns; it still reads a
  read-only register back once per 16 writes, not after each, tries only
  4 strobe patterns outside the map, does not sweep `CONTROL`'s strobes,
  and uses a fixed decoy address.
- Spare cells: the ECO stage adds base-layer cells; a metal-only ECO that
  rewires the spares is not written. The reach check measures straight
  Manhattan distance centre to centre, so a detour round a macro can make
  the real wire longer. The top's 224 remote spare flops are not balanced
  with the registers (439.2 ps against 349.5 ps), and they set the top
  Liberty view's `clk_core` maximum clock-tree path (428 ps slow); the
  registers' latest arrival is 349.5 ps.
- The `clk_core` skew is 83.1 ps (limit 100; 65.1 in 1.1, 93.0 on the
  first 2.0 layout) with the spare flops near registers and the trunk's
  spare branch; it was not rebalanced, and its fall on the rebuilt layout
  was not traced.
- The partition's sign-off IR drop was 0.50% on the first 2.0 layout and
  is 0.33% on the release's (1.1: 0.40%); neither change was traced.
- The partition's flow report shows `rck` at -2.2 ps (TNS -33.4 ps): paths
  from `scan_en` to the CRC checker's `SE` pins against the flow
  constraints' input budget (on the first 2.0 layout, -0.7 ps to lane 7's).
  The sign-off modes hold `scan_en` constant, so sign-off does not time
  them, and S18 passes.
- 8 and 32 tracking lanes: `make lanes` (run L1) synthesizes both, but the
  bench's `training`, `workload` and `storm` runs fail at 32 lanes and
  `workload` and `storm` at 8, on a bench written for 16 lanes and, at
  32, on a code deadline that one pin per lane cannot hold (review rows S7
  and V6). Not rerun on 2.0.
- The flat-timing check misses constraint warnings raised while the SDC is
  read, and its annotation check stops on cells with only a Liberty view
  (review row V7).
- The project's own power check runs on a default activity (clocks at full
  rate, data at 0.09 toggles a cycle).
- Not run: scan capture, power in `shift`, the typical corner in flat
  timing and in the hand-off SDC check, the chip-grid IR estimate
  (`make power-ir-grid`) on 2.0, and the 8/32-lane runs on 2.0. The
  hand-off manifest of the clean run names `478134f-dirty`, because the
  partition's `--record` run rewrites `runs/signoff.csv` before the top's
  views are written. The sign-off DRC ran on 36 of the partition's 96 windows and 164 of the
  top's 816, drawn by the command.

## Building and testing

The test command is `make ci` (what `.ci/run` runs). It took 17 minutes
(1,011 s) in a clean clone of `97ff3b8` with an empty home folder (beside a
release run), and runs:

- `signoff run ... --only lock,design,bench,mutants,coverage` at both
  levels;
- the partition through global placement, its checks (unconstrained
  endpoints, constraints that match nothing, illegal macros, unconnected
  supplies) and the equivalence proof of that netlist against the RTL
  (`make ci-flow`);
- `signoff run ... --early` on the placed partition and on the top's
  synthesized netlist;
- `scripts/check_floorplan` on the placed partition;
- the crossing unit testbench (`tests/run_crossings.sh`).

`make signoff` rebuilds both levels to GDS, runs the sign-off command on
the partition and on the top, each after `make handoff` (the top's
constraints read the measured PHY clock latency), and then the project's
own checks with their bad-input tests: `scan-shift`, `reset-x`,
`clock-report`, `flat-timing`, `power-ir`, `gate-sim`,
`handoff-sdc-check`, `handoff-check`, `handoff-check-top` and
`spare-check`, each also as
`NAME-test`. It lists every step that failed. From a clean clone on 8
threads it took 87 minutes (runs S18, S19, C6). A release is judged
with `signoff run signoff/NAME.toml --release --out build/release/NAME`
after `make signoff`. `make ir-trace` traces the top's IR drop from a
sign-off run's output (a report, outside the sign-off list).

The ECO stage (`make final-eco ECO=NAME`) and how to write the next ECO
are described in "Integration notes", section "Running an ECO".

To rebuild the hand-off views from a clean checkout, run `make handoff`
(it builds both levels to GDS where needed, measures the PHY clock latency,
writes the SDC with its figures, the trunk table and the manifest into
`build/views/`), and then `make handoff-check handoff-check-top
handoff-sdc-check` to compare them with the layout. `handoff-check` times
the top with the partition's Liberty view across the partition pins, and
`handoff-check-top` times a shell around the top's own Liberty view at
every port of the top; each compares the slack with flat timing of the
routed layout.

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
| `flow/` | Floorplan, pins, power grid, scan, spare cells, clock tree and routing scripts and settings; `flow/eco/` the ECO stage |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations, the specification's limits, open items |
| `designs/` | Design descriptions for sign-off |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table and records |
| `scripts/` | The project's own checks (clock targets, flat timing, power and IR, scan shift, reset, gate-level runs, spare cells) and the IR trace |
| `mk/` | Make targets of the project's own checks |
