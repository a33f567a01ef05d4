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

*The routed top (run R1): the four partitions along the south edge, the SRAM
pairs and the histogram logic north of them, the clock hub in the middle of
the SRAM band.*

## Status

**Not signed off.** The partition `edc_channel` is signed off: its whole
sign-off run from a clean checkout ends SIGNOFF PASS (run S7). The top
`edc_monitor` ends SIGNOFF OPEN (run S8): every check passes but
gate-level simulation, which stands open on `signoff/pending` with a reason
that begins with `tool:` (one test from one random two-state start; below).
All of the project's own checks pass (scan shift, four-state reset, clock
and trunk targets, flat timing, power and IR drop, gate-level simulation of
the top). RTL is frozen (below).

Figures come from commit `b526d7a` (sign-off runs S7 and S8 from a clean
clone with `make signoff`) and from the own checks C1 on the layout of R2,
which is R1 rebuilt byte for byte from a clean clone. The layout has not
changed since R1. [runs/](runs/README.rst) holds the run table and the
records.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Histogram updates per 1,000 core cycles | at least 3,000 | 3,240 | bench `workload`, S8 |
| CRC words per 1,000 `rck` cycles | at least 1,000 | 1,000 | bench `workload`, S8 |
| Retry request after the last EDC beat | at most 14 core cycles | 9.56 | bench `retries`, S8 |
| Alternate code after the last EDC beat | at most 22 ns | 11.35 ns | bench `retries`, S8 |
| Setup, slow corner, partition / top | no negative slack | +19.5 / +29.7 ps | S7, S8 |
| Hold, fast corner, partition / top | no negative slack | +5.7 / +16.7 ps (both at a scan input port) | S7, S8 |
| Flat timing across both levels, both modes, slow and fast | no negative slack | setup +26.5 ps, hold +12.5 ps; partition inside +14.6 ps hold | C1 |
| `clk_core` insertion, top port to any flop or SRAM pin | at most 595 ps | 362.4 ps | C1 |
| `clk_core` skew, overall / within a partition | 100 / 80 ps | 97.5 / 62.0 ps (latest late against earliest early) | C1 |
| `clk_cfg` insertion; skew to its core partners | 420 ps; 80 ps | 334.7 ps; 74.3 ps | C1 |
| `rck` insertion from the partition pin; skew | 350 ps; 80 ps | 162.9 ps; 35.8 ps | C1 |
| `clk_core` flops behind a regional gate | at least 70% | 82.9% | C1 |
| SLVT share of cells, partition / top / all | at most 25% | 5.5% / 11.5% / 6.5% | C1 |
| Starting utilization, partition / top | 54% / 52% | 54.3% / 52.2% | C1 |
| Channels between partitions | at most 12 um | 8.37 um | C1 |
| Static IR drop, partition / top grid | 1.5% each | 0.40% / 0.41% (workload, sign-off) | S7, S8 |
| Each SRAM in the IR analysis | at least 1.5 mW | 3.0 mW | C1 |
| Cells after synthesis, partition / top (planned 24,000 / 14,000) | 48,000 / 28,000 | 25,827 / 11,323 | S7, S8 |
| Cells, all levels after synthesis (planned 110,000) | | 114,585 | S8 |
| Lines / branches covered, partition / top | 90% | 100% / 98.6%; 100% / 97.8% | S7, S8 |
| Mutants caught, partition, all / control | 85% / 70% | 86.7% / 100% | S7 |
| Mutants caught, top, all / control | 85% / 70% | 86.7% / 85% | S8 |
| Power on the workload, partition / top (typical) | | 12.3 / 57.6 mW | S7, S8 |
| DRC, LVS, equivalence, RTL comparison, crossings, both levels | clean | pass | S7, S8 |
| Gate-level simulation, partition / top | every run | pass / 16 of 18 (`tool:` row) | S7, S8 |
| Scan shift through every chain (8 + 36 chains) | every bit | pass | C1 |
| No unknown control output after reset, four-state | none | none (RTL and netlists) | C1 |

### RTL freeze

RTL is frozen at commit `bdbb6eb`, the last change to `rtl/`; the freeze was
declared at commit `5b740aa`, when coverage joined CI. None of the runs of
the first full pass called for an RTL change: the reset and gate-level
findings were in the bench and in the wording of the interface. A later
RTL change needs a reason from a report, a review or a failing test.

### Open items

- Top gate-level simulation (`tool:` row): `rck_late` fails from one random
  start (seed 2) on both netlists. A reset synchronizer flop in the
  partitions starts at its asserted value, so the flop behind it, which
  starts set, never sees a reset edge in the two-state build while `rck` is
  stopped; silicon clears on the level, and all nine tests pass four-state
  in the simulator on both netlists (`make gate-sim`). The other 16 items
  pass since the bench drives its AXI inputs from a module-level process
  (before, Verilator evaluated their decode only after `clk_cfg` edges and
  every run failed).
- At a release the partition's mutant figure is counted by the design's own
  bench alone: 25 of 30 (83.3%, 85% needed). The partition bench that
  catches the 26th runs only as an extra bench.
- Mutants that no test catches, with the reasons found: a partition's
  regional gate request and the histogram clock enable held open (power
  only), bit 23 of a 32-bit miss counter and the carry into bit 31 of the
  word counter (beyond any bench run), and a lane's stale record after a
  core reset that the clear sweep erases before it can be read.
- Thin margins: `clk_core` skew 97.5 of 100 ps (the SRAM clock pins hang one
  buffer behind the bank flops), `clk_cfg` skew to its partners 74.3 of
  80 ps, and the partition's hold at its `scan_in[2]` port (+5.7 ps against a
  zero minimum input delay; +29.8 ps flat).
- The top's PHY budgets count from the partition's mean `rck` arrival at its
  port registers, measured from the partition pin; flat, the real registers
  see `rck` 27.3 ps later at the slow corner (13.2 at fast), because the top
  adds its port driver and wire. The PHY ports meet timing with either
  reference.
- The project's own power check runs on a default activity (clocks at full
  rate, data at 0.09 toggles a cycle) in `make signoff`, because dumping the
  workload's activity at every cell pin takes about 30 minutes
  (`make gate-sim-vcd`, which it then reads).
- At 8 tracking lanes the record arbiter is untested (the design runs at
  16); see doc/design_review.rst, row S7.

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

`make signoff` rebuilds both levels to GDS (about five minutes on 8
threads), runs the sign-off command on the partition and then on the top
(about 17 and 26 minutes), and then the project's own checks with their
bad-input tests (about seven minutes): `scan-shift`, `reset-x`,
`clock-report`, `flat-timing`, `power-ir` and `gate-sim`, each also as
`NAME-test`. It lists every step that failed.

Other targets: `make synth-LEVEL`, `place-LEVEL`, `cts-LEVEL`,
`global-route-LEVEL`, `route-LEVEL`, `final-LEVEL` and `views-LEVEL` (the
placed picture) for `LEVEL` = `edc_channel` or `edc_monitor`; `make handoff`
for the hand-off views of both levels in `build/views/` (GDS, LEF, Liberty
for the slow, typical and fast corners, netlist, SPEF per corner and the SDC
of each mode); and `make model` for the protocol models (outside CI, about
seven minutes, needs the `rumur` package).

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
