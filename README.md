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

**Not signed off.** Both levels are synthesized, placed, clock-tree built,
routed with no router violation and streamed to GDS at full size (run R1).
A whole sign-off run of the partition passes every check but the
mutant check, which is open (run S1, [runs/signoff-channel-1.rst](runs/signoff-channel-1.rst));
the top's first whole run passes timing, placement, routing, grid, macros,
LVS, equivalence, the RTL comparison, coverage and its bench, and fails
gate-level simulation, power and IR on the flat netlist (the `clk_cfg`
symptom below) and its reset-crossing entry for the partitions' pins. The layout figures come from commit
`af4df82` (RTL unchanged since `bdbb6eb`), the bench figures from the CI run
of commit `f267ef6`; [runs/](runs/README.rst) holds the run table and the
records.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Histogram updates per 1,000 core cycles | at least 3,000 | 3,247 | bench run `workload` |
| CRC words per 1,000 `rck` cycles | at least 1,000 | 1,000 | bench run `workload` |
| Retry request after the last EDC beat | at most 14 core cycles | 9.54 | bench run `retries` |
| Alternate code after the last EDC beat | at most 22 ns | 11.35 ns | bench run `retries` |
| Setup, slow corner, partition (`clk_core` / `rck`) | no negative slack | +11.7 / +13.8 ps (flow); +19.5 ps (sign-off, partial) | R1 |
| Hold, fast corner, partition | no negative slack | +8.8 ps (flow); +5.7 ps (sign-off, partial) | R1 |
| Setup, slow corner, top (`clk_core`) | no negative slack | +26.5 ps (flow); +29.7 ps (sign-off, partial) | R1 |
| Hold, fast corner, top | no negative slack | +15.3 ps (flow); +16.7 ps (sign-off, partial) | R1 |
| `clk_core` insertion, top port to any register or SRAM pin | at most 595 ps | about 345 ps (slow, no derates) | R1, flow report |
| `clk_core` skew, overall / within a partition | 100 / 80 ps | about 42 ps / 12 ps (flow report); sign-off 31.5 / 17.9 ps | R1 |
| `clk_cfg` insertion and skew to core flops | 420 ps; 80 ps | 316 to 319 ps; within about 30 ps | R1, flow report |
| `rck` insertion from the partition pin, skew | 350 ps; 80 ps | 144 to 154 ps; 10 ps | R1, flow report |
| Cells, partition (planned 24,000) | at most 48,000 | 25,764 after synthesis, 35,433 routed (8,085 buffers) | P1, R1 |
| Cells, top own logic (planned 14,000) | at most 28,000 | 12,713 after synthesis, 27,228 routed (with port and hold buffers) | P3, R1 |
| Cells, all levels after synthesis (planned 110,000) | | 115,769 | P1, P3 |
| SLVT share of cells | at most 25% | 4.2% partition, 15.8% top (placement) | P1 |
| Starting utilization | 54% partition, 52% top | 54%, 52% | flow settings, `scripts/check_floorplan` |
| Channels between partitions | at most 12 um | 8.4 um | P1 |
| `clk_core` flops behind a regional gate | at least 70% | about 80% (estimate from the RTL) | doc/spec.rst |
| Static IR drop | 1.5% per level | partition 0.40%; top not measured | S1 |
| Lines and branches covered | 90% | 100% and 98.6% | S1 |
| Setup and hold in `shift`, partition | no negative slack | setup +263 ps, hold +5.7 ps | S1 |
| DRC, LVS, equivalence, gate-level simulation, partition | clean | pass | S1 |
| Top: `shift` timing, DRC, LVS, power, IR, equivalence; flat timing across levels | | not run | |

The clock figures marked "flow report" are the project's flow reports, not
yet the project's own trunk-report and clock-target scripts, which are
still to be written; the sign-off figures come from `signoff run --only`
with the timing and layout groups named in runs/routing-1.rst.

### Open items

- Top mutants, gate-level simulation, power and IR: the sign-off command's
  build of the flat netlist (and of the RTL as Yosys reads it) misses every
  second rising edge of the `clk_cfg` gate output, so these checks fail or
  cannot start, although the bench passes on the RTL in Verilator and
  four-state in the simulator. Listed in `signoff/pending` with `tool:`
  reasons; no own check stands in for them yet.
- Top crossings: the reset inputs reach the partitions' reset pins, which
  need their own crossing entry (each partition's own run passes its
  crossings).
- Partition mutants: 25 of 30 caught over all modules (26 needed), 17 of 20
  in control logic. The survivors are listed in `signoff/pending` with
  their reasons.
- The partition's fast-corner hold (+5.7 ps) leaves no room for the 4 to
  6 ps that flat timing loses inside a block; the next run raises the hold
  margin.
- Coverage joins CI at RTL freeze, which is not declared. The whole
  sign-off runs, flat timing across the hierarchy, the trunk report, IR
  drop, the scan shift simulation and the four-state reset script are still
  to come.
- At 8 tracking lanes the record arbiter is untested (the design runs at
  16); see doc/design_review.rst, row S7.

## Building and testing

The test command is `make ci` (what `.ci/run` runs). It takes about six
minutes and runs:

- `signoff run ... --only lock,design,bench,mutants` at both levels;
- the partition through global placement, its checks (unconstrained
  endpoints, constraints that match nothing, illegal macros, unconnected
  supplies) and the equivalence proof of that netlist against the RTL
  (`make ci-flow`);
- `signoff run ... --early` on the placed partition and on the top's
  synthesized netlist;
- `scripts/check_floorplan` on the placed partition;
- the crossing unit testbench (`tests/run_crossings.sh`).

Other targets: `make synth-LEVEL`, `place-LEVEL`, `cts-LEVEL`,
`global-route-LEVEL`, `route-LEVEL`, `final-LEVEL` and `views-LEVEL` for
`LEVEL` = `edc_channel` or `edc_monitor`, `make abstract-edc_channel` for the
partition's LEF and Liberty views, and `sh model/murphi/run.sh` for the
protocol models (outside CI, about seven minutes, needs the `rumur` package).

Tools needed: the sign-off command `signoff`, the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst)
(with their versions and which step each runs), OpenROAD and its flow scripts
(`$FLOW_HOME`), Verilator, and the ASAP7 kit of `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `edc_pkg.sv` holds `TRACKING_LANES` |
| `tb/`, `model/` | Self-checking testbench, reference model, SRAM model, Murphi models |
| `tests/` | Crossing unit testbench, inputs of the project's own checks |
| `constraints/` | SDC by level and mode (`func`, `shift`, and the flow's) |
| `flow/` | Floorplan, pins, power grid, scan, clock tree and routing scripts and settings |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations, the specification's limits, open items |
| `designs/` | Design descriptions for sign-off |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table and records |
| `scripts/` | The project's own checks |
