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
3.1 repairs six faults of release 3.0 (the crossing initialization between
the reset domains, the histogram after a core reset and under continuous
reads, the retry cancel at an `rck` reset, the configuration crossing into
`rck`, and synchronizer pairs in the layout) and lays both levels out again,
the partition in an outline sized for the repaired netlist. What each fault
was and how it was mended is in [Release notes](doc/releases.rst) and the
records [Release 3.1: repairs of release 3.0](runs/signoff-12.rst) and
[Release 3.1: a partition outline from the repaired
netlist](runs/signoff-13.rst).

![Routed top level of release 3.1](doc/images/edc_monitor_routed.png)

*The routed top of release 3.1 (run S37's layout, drawn by `flow/view.tcl`
from the final DEF and scaled to 1,400 pixels). The four partitions stand
in a row along the south edge, and the eight SRAMs stand in mirrored pairs
above them with the histogram, arbiter and register logic among them.*

## Status

Release 3.1 is commit `3cf214b` (runs S36, S37, C17, release runs Q15
and Q16). Later commits keep its RTL, constraints and layout scripts and
change its verification alone: the bench stops training clear of every
device's window end and holds each start and stop to its span of cycles,
the status counter unit testbench reaches the counts' upper bits, the
bench reads `STATUS` and the histogram after an AXI reset alone, and the
documents gain five rules. One clean clone of `d546ba4`, with an empty
HOME and 8 threads, ran `make signoff` (runs S42, S43 and C27), whose
rebuilt layouts give 3.1's figures, and another ran CI (run C26, pass).
Only SIGNOFF PASS is signed off: the partition is, and the top is open on
its gate-level `tool:` row alone. Every own check and its bad-input test
passed in that run. The release runs give SIGNOFF PASS for the partition
(Q21) and SIGNOFF FAIL (the gate-level row alone) for the top (Q22).
Commits after `d546ba4` change documents and records only.

| Configuration | What it judges | Run: verdict |
|---|---|---|
| `signoff/edc_channel.toml` | the 3.1 partition | S42: SIGNOFF PASS; release run Q21: SIGNOFF PASS |
| `signoff/edc_monitor.toml` | the 3.1 top | S43: SIGNOFF OPEN (gate-level `tool:` row); release run Q22: SIGNOFF FAIL (the gate-level row alone) |
| `signoff/edc_channel_l8.toml` | the eight-lane derivative's partition (release 2.2, commit `4cded0a`) | S27: SIGNOFF PASS, release run Q11: SIGNOFF PASS |
| `signoff/edc_monitor_l8.toml` | the eight-lane derivative's top (release 2.2, commit `4cded0a`) | S28: SIGNOFF OPEN (gate-level `tool:` row), release run Q12: SIGNOFF FAIL (that row alone) |

The eight-lane derivative was judged by the sign-off command at `4cded0a`
and keeps the faults that 3.1 repairs; its release notes list them. This
commit builds it (`make LANES=8`) with the repairs, and CI runs its lock,
design and bench groups, new tests included, but it is not laid out or
signed off here.

## Targets

Each limit is the specification's. The 3.1 figures come from the clean run
of `4ee3187` (partition S40, top S41, own checks C24), which equal those of
`3cf214b` (S36, S37, C17) but for the partition's mutants by the design
bench alone (93.3% there, with mutant 10 a survivor). The clean run of
`d546ba4` (S42, S43, C27) gave the same figures, with one fault test more
at the top. The 3.0 figures come from
that of `81c1eae` (partition S32, top S33, own checks C11).

| Target | Limit | 3.1 | 3.0 |
|---|---|---|---|
| Histogram updates per 1,000 core cycles | at least 3,000 | 3,237 (S41) | 3,240 |
| CRC words per 1,000 `rck` cycles | at least 1,000 | 1,000 (S41) | 1,000 |
| Retry request after the last EDC beat | at most 14 core cycles | 9.56 (S41) | 9.56 |
| Alternate code after the last EDC beat | at most 22 ns | 11.35 ns (S41) | 11.35 ns |
| `STATUS[17]` `retry_stall`: set by a stall, seen from the read after its edge, held through an `rck` and an AXI reset, cleared by the core reset | as the interface gives it | pass; the fault that undoes ECO 2 fails it (S41) | pass |
| AXI reset alone (`cfg_rst_n`): no clear sweep, the histogram keeps its counts | as the interface gives it | pass; the fault that leaves the reset with a clear pending fails it (S43) | not tested |
| Read-only write answers SLVERR, nothing changes | every read-only register, all 16 strobe patterns, W before, with and after AW | pass (S41) | pass |
| The six repairs: a bench test each, failing on 3.0 and passing on 3.1, at 16 and 8 lanes | as "Interface and behaviour" gives them | pass (S41, C23); fails on the 3.0 RTL (run F1); each repair undone fails it (faults, S40, S41) | fails |
| Setup, slow corner, partition / top | no negative slack | +30.5 / +52.5 ps (S40, S41) | +40.0 / +30.4 ps |
| Hold, fast corner, partition / top | no negative slack | +15.6 / +15.7 ps (S40, S41) | +14.5 / +13.0 ps |
| Flat timing across both levels, both modes, slow and fast | no negative slack | setup +23.8 ps, hold +15.3 ps; typical, recorded: +143.6 / +24.7 ps (C24) | setup +30.3 ps, hold +13.1 ps |
| PHY clock latency in the hand-off SDC against flat timing | within 2 ps | 0.0 ps at every partition, mode and corner (C24) | 0.0 ps |
| `clk_core` insertion, top port to any register or SRAM pin | at most 595 ps | 326.5 ps (C24) | 329.9 ps |
| `clk_core` skew, overall / within a partition | 100 / 80 ps | 66.5 / 56.9 ps (C24) | 69.8 / 59.4 ps |
| `clk_cfg` insertion; skew to its core partners | 420 ps; 80 ps | 316.9 ps; 56.1 ps (C24) | 317.1 ps; 56.7 ps |
| `rck` insertion from the partition pin; skew | 350 ps; 80 ps | 177.8 ps; 45.5 ps (C24) | 186.1 ps; 49.3 ps |
| `clk_core` flops behind a regional gate, spare flops counted | at least 70% | 81.7% (C24) | 82.9% |
| SLVT share of cells, partition / top / all | at most 25% | 3.5% / 9.8% / 4.8% (C24) | 3.9% / 10.9% / 5.4% |
| Starting utilization, partition / top | 54% / 52% | 53.4% / 53.0%, the partition in its 3.1 outline (C24) | 53.9% / 52.0% |
| Die area, partition / top | at most 8,000 / 77,500 um2 | 7,586 / 72,804 um2 (S40, S41) | 7,411 / 72,804 um2 |
| Channels between partitions | at most 12 um | 8.37 um (C24) | 8.37 um |
| Synchronizer pairs: stages together, nothing between them | placed together, nothing between | 119 / 3 pairs, at most 1.22 / 0.27 um apart, no cell between (C24) | not checked; 109 inverters and 17 hold buffers between stages (run N1) |
| Static IR drop, partition / top grid | 1.5% each | 0.26% / 0.41% (workload, S40, S41); training window 0.41% / 0.51%, shift 0.04% / 0.06% (C24) | 0.44% / 0.42% (workload) |
| Cells after synthesis, partition / top (planned 24,000 / 14,000) | 48,000 / 28,000 | 22,380 / 11,441 (S40, S41) | 22,017 / 10,857 |
| Spare cells within reach of every cell, each kind | at most 22 um | 17.04 / 18.23 um (C24) | 16.23 / 18.90 um |
| Lines / branches covered, partition; top | 90% | 100% / 98.7%; 100% / 99.3% (S40, S41) | 100% / 98.6%; 100% / 99.3% |
| Mutants caught, partition, all / control | 85% / 70% | 96.7% / 100% (29 of 30, 20 of 20); by the design bench alone 96.7% / 100% (S40) | 93.3% / 100%; design bench alone 86.7% / 90% |
| Mutants caught, top, all / control | 85% / 70% | 96.7% / 100% (29 of 30, 20 of 20); by the design bench alone 96.7% / 90% (S41) | 96.7% / 100%; design bench alone 96.7% / 90% |
| Fault tests, partition / top | each caught | 13 of 13 / 8 of 8 (S42, S43) | 11 of 11 / 5 of 5 |
| Block power on the workload (typical) | at most 54.8 mW | 46.65 mW (S41) | 45.88 mW |
| Partition power on the workload (typical) | recorded, no limit | 9.59 mW (S40) | 9.40 mW |
| DRC, LVS, equivalence, RTL comparison, crossings, both levels | clean | pass (DRC on 36 of 80 and 150 of 748 windows) (S40, S41) | pass |
| Gate-level simulation, partition / top | every run | pass / open on the `tool:` row; `make gate-sim` 18 of 18 runs on both netlists (C24) | pass / open on the `tool:` row |
| Scan shift through every chain | every bit | pass (8 + 36 chains) (C24) | pass |
| No unknown control output after reset, four-state | none | none (RTL and netlists, three sequences each, one of them with `rck` started after the core reset) (C24) | none |
| Hand-off views against the layout: partition views across its pins / the top's view at its ports | within 5 ps optimistic | pass; +1.1 / +3.7 ps at most (C24) | +0.5 / +1.6 ps |

## Building and testing

The test command is `make ci` (what `.ci/run` runs). In a clean clone of
`4ee3187` with an empty HOME and 4 threads it passed in 796 s (run C23),
in one of `3428343` in 768 s (run C25), and in one of `d546ba4` in
590 s (run C26).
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
- the status counter unit testbench (`tests/run_counters.sh`), which
  preloads both counts below every carry boundary up to 2^32, and its five
  bad inputs (`make ci-counters`)

`make signoff` rebuilds both levels to GDS, writes the hand-off views of
release 3.1 (`make handoff`, with top constraints that read the measured
PHY clock latency), runs the sign-off command on the partition and on the
top, and then the project's own checks below, each followed by its
bad-input test (`NAME-test`). It lists every step that failed. In the clean
clone of `d546ba4` on 8 threads it took 54 minutes (runs S42, S43, C27),
part of it beside CI. A release is judged with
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
`make model` (the protocol models, outside CI, about 45 minutes with
`THREADS=3`, needs the `rumur` package). `make ir-trace` (the top's IR drop traced from a sign-off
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

The full history is in [Release notes](doc/releases.rst), and
`signoff/pending` gives the sign-off command's open rows in full.

- The top ends SIGNOFF OPEN on its gate-level `tool:` row, as every top
  since 2.0 does. `rck_late` fails from the random two-state starts seed2
  and seed3 on both netlists (device 2, sequence 204, 66,341 ps; device 0,
  sequence 126, 67,282 ps), again in G5, S41 and S43. At the top the sign-off
  command simulates the hardened partition from its RTL, where a two-state
  flop acts on an asynchronous set or clear only at its edge. When the
  `rck` reset synchronizer's second stage starts asserted, the port's fall
  gives no edge, the crossing-initialization echo or window flag keeps its
  random start value while `rck` is stopped, and the core side never
  commands the initialization. Silicon acts on the level; with the level
  applied at time 0 the same build passed from all twelve starts it was
  tried from (run G4). `make gate-sim` (four-state, every run of the bench
  on both netlists) stands in (18 of 18 runs on both netlists, C27).
- Mutants that no bench run reaches survive in the sign-off's draw:
  partition 28 (bit 23 of the miss counter, 2^23 misses) and top 5 (bit 31
  of the word counter). The status counter unit testbench, outside the
  sign-off, fails on both as patches (`make ci-counters`, run U1). Partition
  mutant 10 (a constant of the window marker) is set aside when its proof
  ends within the sign-off command's time, and survives otherwise (runs M3,
  M4). Top control mutants 104 and 106 (a partition's clock gate held
  open, which changes power alone) are caught only by the gate watcher of
  the extra bench.
- No run starts or stops training while a configuration transfer is
  already under way, so the 15-edge start and the 16-cycle rule of section
  "Training" are not exercised (record "After release 3.1").
- No run applies `cfg_rst_n` during a clear sweep, which the interface
  lets run on, or between a clear write and the request that it raises to
  the core side, which the interface leaves unstated.
- The interface counts an `rckN_rst_n` that falls less than one `clk_core`
  cycle after `core_rst_n` rises as an overlap (either outcome, both sides
  alike), since the reset model found that such resets can initialize when
  the core release resolves late (design review row M8). `make model`
  passes with that rule (run H3). The crossing unit testbench cannot make
  a flop resolve late, and the bench's `reset_pairs` case at gap 0 with the
  core reset first lies in that band.
- `record_hold` reaches lane 7's drops only with `clk_core` slowed and short
  bursts faster than the rated clock, since records come ahead of
  `HIST_DATA` reads and no read can hold them; its third session at 2.1 ns
  is tuned by probe (2.3 ns fails at 8 lanes on unchanged RTL, 2.0 ns
  misses partition mutant 100).
- Each `rckN` pin loads 6.84 to 6.86 fF in the slow view (3.0: 3.37 to
  3.42 fF), since the partition's `rck` pin drives two buffers of its tree
  directly.
- The lanes stand in the middle of the partition, not over their own pin
  slices, since fences cost timing and routing (runs K2 to K7).
- The top's global route leaves 27 overflowing gcell edges, 1 or 2 tracks
  each in the band just north of the partitions, which the detailed router
  clears (S41).
- The own shift activity is light, scan capture is not analysed, and power
  is analysed at the typical corner alone.
- Main's eight-lane build is not signed off; its release stays 2.2, with
  the faults that 3.1 repairs.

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
| `tests/` | Crossing and status counter unit testbenches, scan and reset benches, bad inputs of the project's own checks |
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
