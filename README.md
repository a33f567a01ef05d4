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

![Routed top level of release 2.1: four partitions along the south edge, eight SRAMs in mirrored pairs above them](doc/images/edc_monitor_routed.png)

*The routed top of release 2.1 (run S22, drawn by `flow/view.tcl` from the
final DEF and scaled to 1,400 pixels): the four partitions along the south edge, the SRAM pairs and
the histogram logic north of them, the clock hub in the middle of the SRAM
band. The spare clusters stand on a 17 um grid over every row. Release
2.1 changes metal only, in the area below.*

![ECO 2: the four spares and sixteen nets of STATUS[17], between the retry merge and the AXI read mux](doc/images/eco2_area.png)

*ECO 2 on the routed top (run S22, drawn by `flow/eco/view.tcl` as `make
eco-view ECO=eco2` runs it, x 285 to 380
um, y 50 to 114.4 um, scaled to 1,000 pixels): the sixteen changed nets in
green, from the spare flop and AOI21 beside the retry merge (top right)
to the AO32 beside the read mux (lower left), round an SRAM pair.*

## Status

**Release 2.2 is commit `4cded0a`.** It adds the eight-lane derivative
(below), with its own layout and sign-off at both levels, beside the
sixteen-lane design of release 2.1, which is unchanged: its partition, 2.0
top and ECO top rebuild byte for byte from this commit. Every figure of
both designs comes from one clean run of `4cded0a` (8 threads, empty home
folder; runs S27 to S31, C9 and C10, record [Release 2.2
sign-off](runs/signoff-10.rst)) and the release runs Q11 and Q12 after it
([Release runs](runs/release-1.rst)). The commits after `4cded0a`
strengthen three bench tests (record [Mutants that survived at eight
lanes](runs/mutants-1.rst)) and change records and documents; [runs/](runs/README.rst)
holds the run table.

| Configuration | What it judges | Run | Verdict |
|---|---|---|---|
| `signoff/edc_channel.toml` | the 16-lane partition | S29 | SIGNOFF PASS |
| `signoff/edc_monitor.toml` | the 2.0 top | S30 | SIGNOFF OPEN (gate-level `tool:` row) |
| `signoff/edc_monitor_eco2.toml` | the 2.1 top (ECO 2) | S31 | SIGNOFF OPEN (the same row) |
| `signoff/edc_channel_l8.toml` | the derivative's partition | S27 | SIGNOFF PASS |
| `signoff/edc_monitor_l8.toml` | the derivative's top | S28 | SIGNOFF OPEN (the same row) |
| `signoff/edc_channel_l8.toml --release` | the derivative's partition | Q11 | SIGNOFF PASS |
| `signoff/edc_monitor_l8.toml --release` | the derivative's top | Q12 | SIGNOFF FAIL (that row alone) |

Both partitions are signed off. No top is: each ends SIGNOFF OPEN on one
row of `signoff/pending`, its gate-level simulation, whose reason begins
with `tool:` (one test from one random two-state start that hardware
cannot reach; record [Top gate-level simulation in the sign-off
command](runs/gatesim-1.rst)). It failed on the same line on all three
tops in this run; its stand-in, `make gate-sim` (every run of the bench,
four-state, on both netlists of the ECO top and of the derivative's top),
passes. A release run admits nothing open, so Q12 fails on that row
alone, as Q10 did for release 2.1. Every own step of both clean runs and
each bad-input test passed.

What changed since 2.1:

- The eight-lane derivative: the lane count set by one macro for both
  levels, bench and model that follow it, a new base layout, sign-off
  configurations, hand-off views named `*_l8` and `make signoff-l8` (see
  its section).
- Bench: review rows S7, D1 and D2 have their tests, two new faults
  (a shallower arbiter queue, an issue counted only at acceptance) in
  both tops' configurations; after the release commit, `resets`,
  `record_hold` and `training` catch the mutants that survived at 8 lanes.
- The interface gives the threshold-code deadline at 32 lanes; the bench
  runs at 32 lanes on the RTL (`make lanes`, one known failure).
- CI adds the derivative's lock, design and bench groups.

### Sixteen-lane design (release 2.1)

Release 2.1 (commit `5c17ce8`) is the routed 2.0 top with ECO 2, a change
in metal only: the read-only bit `STATUS[17]` `retry_stall` ("Interface
and behaviour", section "AXI4-Lite registers") is built from four spare
cells of 2.0, no cell is added, removed, moved or resized, and the wires
and vias of M1 to M5 change. The partition is that of 2.0. Its release
figures came from the clean run of `69a4d45` (S20 to S22, C7, record
[Release 2.1 sign-off](runs/signoff-8.rst)) and the release runs Q9
(partition, SIGNOFF PASS) and Q10 (ECO top, SIGNOFF FAIL on the
gate-level row alone). On the ECO top the frozen
check passes with `base_layers`, ports, pins, pin order, outline and
clock tree kept, and the goals hold: 0 cells added, removed, moved or
resized, 16 nets rerouted (bound 25, derived from the mapping).

What 2.1 changed since 2.0:

- Function: `STATUS[17]` `retry_stall`, set by any `clk_core` cycle in
  which `sched_retry_valid` is high and `sched_retry_ready` low, cleared
  only by the core reset; the interface gives the cycle from which a
  `STATUS` read sees it. The RTL change is `eco/eco2/rtl.patch`, which
  make applies to a copy (`build/eco2/src`), so `rtl/` and the top's
  bench in `tb/` stay those of 2.0. The interface now also gives the end of `hist_busy` after a
  clear sweep to the `clk_cfg` edge.
- Layout: ECO 2 on the routed 2.0 top (`make final-eco ECO=eco2`,
  `flow/eco/spares.tcl`), mapped by hand in `eco/eco2/mapping.tcl` onto one
  SDFHx1, one AOI21, one INV and one AO32 spare. Sixteen nets change, on
  M1 to M5 and V1 to V4 (nine masks); the flop joins scan chain 33. The
  frozen check passes with `base_layers` kept and no cell added, removed,
  moved or resized.
- Bench: the test `retry_stall` (it fails on the 2.0 RTL), which also runs
  `core_reset_at_start` so that the bench keeps twelve runs; the end of a
  clear sweep checked at the exact edge; regional gate activity at both
  levels, in the extra benches, which bind a counter into the gate cells.
- Hand-off: the PHY clock latency of the SDC is now the port registers'
  middle arrival, as flat timing measures it (0.0 ps apart at SS and FF);
  `make handoff-check-top` compares the top's own Liberty view with flat
  timing at every port; the views are written before any `--record` run,
  so the manifest names a clean commit.
- Documents: the cost of the spares, the trace of the `clk_core` skew
  rise, and the reach derivation for paths with little slack
  ("Specification and physical plan").

To rebuild release 2.0, run `make final-edc_monitor` (the routed 2.0 top,
which make still builds byte for byte from `rtl/` and `flow/`) and `make
handoff TOP_RELEASE=2.0` for its views; `signoff run
signoff/edc_monitor.toml` judges it. Commit `3940f4f` is the 2.0 release
itself.

### Eight-lane derivative

The derivative is the block built with eight tracking lanes (`make
LANES=8`, under `build/l8`), for parts whose training accepts each pin's
thresholds updating every fourth window. It carries release 2.1's function
(`STATUS[17]` included) with the ports, registers, clocks and budgets of
2.1, a new base layout of its own at both levels (partition 152.331 x
46.921 um, top 671.15 x 104.967 um) and its own sign-off configurations
`signoff/edc_channel_l8.toml` and `signoff/edc_monitor_l8.toml`. Its
figures come from the clean `make signoff-l8` of commit `4cded0a` (runs
S27, S28 and C9, record [Release 2.2 sign-off](runs/signoff-10.rst)),
whose routed DEFs equal those of the first clean run of `217fdc1` (S23
to S25, C8, record [Eight-lane derivative sign-off](runs/signoff-9.rst))
and of the development runs K11 and K14 ([record](runs/derivative-1.rst))
byte for byte, so a figure may name either run.

![Routed top of the eight-lane derivative: the same row of partitions and SRAM pairs on a lower die](doc/images/edc_monitor_l8_routed.png)

*The derivative's routed top (run S24, drawn by `flow/view.tcl` from the
final DEF, which S28 rebuilt byte for byte, and scaled to 1,400 pixels):
partitions 5.2 um and the die 9.5 um lower than 2.1's, the SRAM pairs 10
um above the partitions.*

| Configuration | What it judges | Run | Verdict |
|---|---|---|---|
| `signoff/edc_channel_l8.toml` | the derivative's partition | S27 | SIGNOFF PASS |
| `signoff/edc_monitor_l8.toml` | the derivative's top | S28 | SIGNOFF OPEN (gate-level `tool:` row) |
| `signoff/edc_channel_l8.toml --release` | the derivative's partition | Q11 | SIGNOFF PASS |
| `signoff/edc_monitor_l8.toml --release` | the derivative's top | Q12 | SIGNOFF FAIL (that row alone) |

The partition is signed off (S27, and Q11 at the release bars). The top
ends OPEN on the gate-level row that it shares with the 2.0 and 2.1 tops:
`rck_late` from the random start seed2 fails on both netlists at the same
line, retried in this run; `make gate-sim LANES=8` stands in and passes
(12 of 12 runs, four-state, both netlists). A release run admits nothing
open, so Q12 fails on that row.

| Target | Limit | Derivative | Source | 16 lanes (2.1) |
|---|---|---|---|---|
| Histogram updates per 1,000 core cycles | at least 3,000 | 3,098 | bench `workload`, S27, S28 | 3,240 |
| CRC words per 1,000 `rck` cycles | at least 1,000 | 1,000 | bench, S28 | 1,000 |
| Retry request / alternate code after the last EDC beat | 14 cycles / 22 ns | 9.56 / 11.35 ns | bench `retries`, S28 | 9.56 / 11.35 ns |
| Setup, slow corner, partition / top | no negative slack | +45.4 / +51.5 ps | S27, S28 | +41.0 / +43.4 ps |
| Hold, fast corner, partition / top | no negative slack | +16.9 / +18.2 ps | S27, S28 | +17.1 / +15.8 ps |
| Flat timing across both levels, both modes, slow and fast | no negative slack | setup +38.4 ps, hold +17.3 ps | C9 | +40.3 / +18.1 ps |
| PHY clock latency in the hand-off SDC against flat timing | within 2 ps | 0.0 ps at every partition, mode and corner | C9 | 0.0 ps |
| `clk_core` insertion; remote spare flops | at most 595 ps | 326.9 ps; 244.9 ps | C9 | 349.5; 439.3 ps |
| `clk_core` skew, overall / within a partition | 100 / 80 ps | 71.7 / 54.0 ps | C9 | 83.1 / 56.2 ps |
| `clk_cfg` insertion; skew to its core partners | 420 ps; 80 ps | 324.1 ps; 60.1 ps | C9 | 342.0; 61.3 ps |
| `rck` insertion from the partition pin; skew | 350 ps; 80 ps | 161.4 ps; 34.6 ps | C9 | 154.0; 32.3 ps |
| `clk_core` flops behind a regional gate | at least 70% | 77.0% (8,049 of 10,451) | C9 | 81.2% |
| SLVT share of cells, partition / top | at most 25% | 3.8% / 8.6% | C9 | 3.8% / 8.3% |
| Starting utilization, partition / top | 54% / 52% | 53.9% / 52.2% | C9 | 54.3% / 52.0% |
| Die area, partition / top | at most 7,250 / 71,500 um2 (2.1: 8,000 / 77,500) | 7,147.5 / 70,448.6 um2 | S27, S28 | 7,937 / 76,791 um2 |
| Channels between partitions | at most 12 um | 8.37 um | C9 | 8.37 um |
| Static IR drop, partition / top | 1.5% each | 0.33% / 0.56% | S27, S28 | 0.33% / 0.40% |
| Cells after synthesis, partition / top | 42,000 / 28,000 (estimates 21,000 / 14,000) | 22,204 / 11,284 | S27, S28 | 25,827 / 11,260 |
| Spare cells within reach of every cell | at most 22 um | 15.61 / 18.36 um | C9 | 17.82 / 18.25 um |
| Lines / branches covered, partition; top | 90% | 100% / 98.6%; 100% / 99.3% | S27, S28 | as 2.1 |
| Mutants caught, partition / top, all and control | 85% / 70% | 93.3% and 95%; 90% and 90% (80% control by the design bench alone). With the bench of `0c521aa`: 93.3% and 100%; 96.7% and 100% | S27, S28; M2, M1 | 93.3% and 100%; 93.3% and 100% |
| Fault tests, partition / top | each caught | 11 of 11 / 5 of 5 | S27, S28 | 11 of 11 / 3 of 3 |
| Power on the workload, partition / top (typical) | | 12.4 / 57.5 mW | S27, S28 | 12.8 / 60.9 mW |
| DRC, LVS, equivalence, RTL comparison, crossings | clean | pass (DRC on 36 of 80 and 150 of 748 windows) | S27, S28 | pass |
| Gate-level simulation, partition / top | every run | pass / open on the `tool:` row (the 2.x line); `make gate-sim LANES=8` 12 of 12 on both netlists | S27, S28, C9 | pass / open (`tool:`) |
| Scan shift through every chain | every bit | pass (8 + 36 chains; 1,127 to 1,128 and 409 to 410 flops in the partition, 714 to 715 at the top) | C9 | pass |
| No unknown control output after reset, four-state | none | none (RTL and netlists) | C9 | none |
| Hand-off views against flat timing | within 5 ps optimistic | pass; +0.2 / +1.3 ps at most | C9 | +1.0 / +3.1 ps |

What the derivative changed beyond its lane count (records
[derivative layout](runs/derivative-1.rst), [bench at 8, 16 and 32
lanes](runs/lanes-2.rst)):

- Lane count by one macro, `EDC_TRACKING_LANES`, which the build gives
  both levels, the simulator and the sign-off command; without it the
  design has 16 lanes, and the 16-lane partition synthesizes byte for byte
  as in 2.0.
- Bench and model follow the lane count. The 8-lane `workload` and `storm`
  failures seen since 1.0 were the bench's (a `WINDOW` reset value of 36,
  a training stop that needed 33-cycle windows, overload pins chosen for 16
  lanes). `training` now ends with all four devices' windows aligned at the
  shortest window for 128 windows and every histogram field read back
  (review rows S7 and D2); `retries` holds the scheduler for 40 ns over
  three misses (D1). Two new faults show these checks catch an arbiter
  queue one record shallower and an issue counted only at acceptance; both
  are also in the 16-lane top's configuration.
- Layout: the partition's height follows 54% and the top's M4 and M6 track
  pitch; the top's height 52% (381 rows); the SRAM band 10 um above the
  partitions; the top's M6 supply pairs moved clear of the partitions'
  north pins; no rows beside the partitions. The remote spare flops'
  clock branch hangs on the `clk_core` port's net, so it loads no cell that
  drives registers, and the hub's delay chain has five cells.
- The interface gives the code deadline at 32 lanes.
- The remote spare flops' clock branch still draws 1.26 mW (0.93 mW in
  its 77 buffers and nets, 0.33 mW at the 240 flops' clock pins), as in 2.1;
  moving it off the hub chain took the top's own registers from 349.5 to
  326.9 ps and the `clk_core` skew from 83.1 to 71.7 ps (`make spare-cost
  LANES=8`, default activity, typical corner, on S24's layout).

### Spare cells

Each cluster holds 4 NAND2, 4 NOR2, 2 AOI21, 2 OAI21, 2 AOI22, 2 OAI22, 4
INV and 2 AO22 at regular Vt, 2 XOR2 in the partition or 2 AO32 at the top,
2 SDFHx1 flops (on no scan chain until used) and 6 tie cells; derivation in
"Specification and physical plan", section "Spare cells". They are not in
the cell counts after synthesis. Release 2.1 used four of the top's:
`spare088_SDFH_1` (the flop of `retry_stall`), `spare088_AOI21_0`,
`spare118_AO32_0` and `spare050_INV_3`.

| Level | Clusters | Gates and flops | Left after 2.1 | Ties | Area (gates and flops, ties) | Greatest distance to an unused spare of any kind (limit 22 um) | Leakage of the spares (typical) | Run |
|---|---|---|---|---|---|---|---|---|
| `edc_channel` (each of four) | 22 | 572 (44 flops) | all | 132 | 71.85 + 5.77 um2 | 17.82 um (XOR2) | 0.155 uW (0.55% of the level's cells) | C7 |
| `edc_monitor` | 145 | 3,770 (290 flops) | 3,766: AOI21 289, AO32 289, INV 579, SDFH 289, the rest all | 870 | 456.65 + 38.05 um2 | 18.25 um (AO32) | 0.989 uW (3.4%) | C7 |
| Block | 233 | 6,058 | 6,054 | 1,398 | 805.2 um2 | | 1.61 uW (1.1%) | C7 |

The top's remote spare flops (224) hang on a clock branch of their own,
which toggles every cycle ahead of every gate whatever the workload: it
draws 1.26 mW (0.95 mW in its 78 buffers and nets, 0.31 mW at the flops'
clock pins), 11% of the top's own cells' power (`make spare-cost`, default
activity, typical corner, on E4's layout, which S22 rebuilt byte for byte). The leakage
column comes from the same run, not from C7, and is the Liberty
value of each spare with its inputs tied low.

### Targets

Top figures are those of the ECO top (S31) unless a row says otherwise;
the partition's are S29's. Each equals the figure of release 2.1's run
(S20 to S22, C7), since the layouts are the same byte for byte.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Histogram updates per 1,000 core cycles | at least 3,000 | 3,240 | bench `workload`, S31 |
| CRC words per 1,000 `rck` cycles | at least 1,000 | 1,000 | bench `workload`, S31 |
| Retry request after the last EDC beat | at most 14 core cycles | 9.56 | bench `retries`, S31 |
| Alternate code after the last EDC beat | at most 22 ns | 11.35 ns | bench `retries`, S31 |
| `STATUS[17]` `retry_stall`: set by a stall, seen from the read after its edge, held through an `rck` and an AXI reset, cleared by the core reset | as the interface gives it | pass; fails on the 2.0 RTL (16 errors) | bench `retry_stall`, S31 |
| Read-only write answers SLVERR, nothing changes | every read-only register, all 16 strobe patterns, W before, with and after AW | pass; fails on the 1.0 RTL | bench `read_only_writes`, S31 |
| Metal only: base layers, ports, pins, pin order, outline, clock tree; V0 and V5 up unchanged | frozen | pass (17 of 17) | S31 |
| Cells added / removed / moved / resized; nets rerouted | 0 / 0 / 0 / 0; at most 25 | 0 / 0 / 0 / 0; 16 | S31 |
| Setup, slow corner, partition / 2.0 top / 2.1 top | no negative slack | +41.0 / +43.4 / +43.4 ps | S29, S30, S31 |
| Hold, fast corner, partition / 2.0 top / 2.1 top | no negative slack | +17.1 / +15.8 / +15.8 ps | S29, S30, S31 |
| Flat timing across both levels, both modes, slow and fast | no negative slack | setup +40.3 ps, hold +18.1 ps | C10 |
| PHY clock latency in the hand-off SDC against flat timing | within 2 ps | 0.0 ps at every partition, mode and corner | C10 |
| `clk_core` insertion, top port to any register or SRAM pin | at most 595 ps | 349.5 ps; remote spare flops 439.3 ps | C10 |
| `clk_core` skew, overall / within a partition | 100 / 80 ps | 83.1 / 56.2 ps (latest late against earliest early; remote spare flops left out) | C10 |
| `clk_cfg` insertion; skew to its core partners | 420 ps; 80 ps | 342.0 ps; 61.3 ps | C10 |
| `rck` insertion from the partition pin; skew | 350 ps; 80 ps | 154.0 ps; 32.3 ps | C10 |
| `clk_core` flops behind a regional gate, spare flops counted | at least 70% | 81.2% | C10 |
| SLVT share of cells, partition / top / all | at most 25% | 3.8% / 8.3% / 4.6% | C10 |
| Starting utilization, partition / top | 54% / 52% | 54.3% / 52.0% | C10 |
| Die area, partition / top (outline of 1.1) | at most 8,000 / 77,500 um2 | 7,937 / 76,791 um2 | S29, S31 |
| Channels between partitions | at most 12 um | 8.37 um | C10 |
| Static IR drop, partition / top grid | 1.5% each | 0.33% / 0.40% (workload, sign-off) | S29, S31 |
| Each SRAM in the IR analysis | at least 1.5 mW | 3.0 mW | C10 |
| Cells after synthesis, partition / top (planned 24,000 / 14,000) | 48,000 / 28,000 | 25,827 / 11,260 (patched RTL; 2.0: 11,303) | S29, S31 |
| Spare cells within reach of every cell, each kind | at most 22 um | 17.82 / 18.25 um (top: unused spares only) | C10 |
| Lines / branches covered, partition; top | 90% | 100% / 98.6%; 100% / 99.3% | S29, S31 |
| Mutants caught, partition, all / control | 85% / 70% | 93.3% / 100% (28 of 30, 20 of 20); by the design bench alone 86.7% / 90% | S29 |
| Mutants caught, top, all / control | 85% / 70% | 93.3% / 100% (28 of 30, 20 of 20); by the design bench alone 93.3% / 90% | S31 |
| Fault tests, partition / top | each caught | 11 of 11 / 3 of 3 (a review fix undone; the read-only rule undone; ECO 2 undone) | S29, S31 |
| Power on the workload, partition / top (typical) | | 12.8 / 60.9 mW | S29, S31 |
| DRC, LVS, equivalence, RTL comparison, crossings, both levels | clean | pass (DRC on 36 of 96 and 164 of 816 windows) | S29, S31 |
| Gate-level simulation, partition / top | every run | pass / open on the `tool:` row; `make gate-sim` 12 of 12 on both netlists | S29, S31, C10 |
| Scan shift through every chain (8 + 36 chains; chain 33 now 715 flops) | every bit | pass | C10 |
| No unknown control output after reset, four-state | none | none (RTL and netlists) | C10 |
| Hand-off views against the layout: partition views across its pins / the top's view at its ports | within 5 ps optimistic | pass; +1.0 / +3.1 ps at most | C10 |

### RTL freeze

The 2.0 RTL is frozen at commit `1d83f41`, the one change to `rtl/` since
1.0 (the 1.0 RTL was frozen at `bdbb6eb`). Release 2.1's RTL change is
`eco/eco2/rtl.patch` (commit `47664ce`), applied to a copy; `rtl/` is
still that of 2.0.

### Past releases

Release 2.0 is commit `3940f4f`; this commit still builds its routed top
byte for byte (see "Status"). Release 1.0 is commit `8b0dcdd` and 1.1 is `ef68003`; both stay buildable
from their commits in a clean clone. At `8b0dcdd`, `make handoff` builds
1.0's views (605 s on 4 threads); at `ef68003`, run `make
final-edc_monitor` and then `make handoff`, since 1.1's ECO stage does
not build the routed 1.0 top that it starts from (12.8 minutes on 4
threads that way). `make signoff` there rebuilds and judges that release
as its README says.

### Open items

- Top gate-level simulation (`tool:` row, all three tops): `rck_late` fails
  from one random start (seed 2) on both netlists in the sign-off
  command's two-state build. A reset synchronizer flop starts at its
  asserted value, so the flop behind it, which starts set, gets no clear
  edge while `rck` is stopped; hardware clears on the level
  ([record](runs/gatesim-1.rst)). `make gate-sim` stands in and passes. So
  the three tops are OPEN, and Q10 and Q12 fail. Retried in this release's
  run with the same sign-off command (1.6d), at the same line.
- The regional gate watchers that catch partition mutant 14 and top
  mutants 102 and 104 bind a counter into the gate cells, which the
  design's own bench may not do (the sign-off's design check refuses a
  bind there). They run in the extra benches, which the sign-off does not
  count at a release; by the design bench alone 102 and 104 survive, and
  the partition's 14 is caught only by its extra bench. The top watcher
  knows only the `ICGx1` gate cell.
- Mutants that no test catches (numbers as the sign-off command draws
  them). Partition: 9, a constant in the window marker, proved equal to
  the RTL from reset at `window_control` level with the marks read only on
  push (`make mutant-proof`); the partition-level proof was undecided
  twice, so the rest rests on reading the hit FIFO; 26, bit 23 of the miss
  counter (beyond any bench run). Top: 5, a carry bit of the word counter
  (beyond any bench run). Top mutant 2 (a lane's stale record after a core
  reset) is caught by `resets` since commit `0c521aa`, which holds the
  `rck` resets past the clear sweep (CI run on that commit, 2.0 top
  configuration, mutant group alone; [record](runs/mutants-1.rst)). The
  release runs of 2.1 and 2.2 ran on the bench before that change.
- `retry_stall`'s exact-edge steps wait for a random miss to fall in the
  right cycle (2 to 26 tries seen, a bench error past 400). `record_hold`
  depends on a load tuned by probe. `read_only_writes` reads a read-only
  register back once per 16 writes, tries 4 strobe patterns outside the
  map, does not sweep `CONTROL`'s strobes and uses a fixed decoy address.
- ECO 2 used the spare flop on the retry merge's own leaf, so no clock pin
  moved; the stage's clock-pin move and the cone stage's metal-only
  counterpart for a larger change were not exercised. The first mapping
  missed hold by 11.7 ps at the fast corner in the flow report (run E3)
  and was fixed by taking `form` behind 2.0's hold buffer.
- Spare cells: the reach check measures straight Manhattan distance centre
  to centre, so a detour round a macro can make the real wire longer. The
  top's 224 remote spare flops are not balanced with the registers (439.3
  ps against 349.5 ps), set the top Liberty view's `clk_core` maximum
  clock-tree path, and their branch costs 1.26 mW. The `clk_core` skew is
  83.1 ps (limit 100; 65.1 in 1.1); its rise is traced in the plan, and
  rebalancing is left to the next base.
- The partition's sign-off IR drop was 0.50% on the first 2.0 layout and
  is 0.33% on the release's (1.1: 0.40%); neither change was traced.
- The partition's flow report shows `rck` at -2.2 ps: paths from `scan_en`
  to the CRC checker's `SE` pins against the flow constraints' input
  budget. The sign-off modes hold `scan_en` constant, so sign-off does not
  time them, and S20 passes.
- Eight-lane derivative: its top is OPEN on the gate-level `tool:` row,
  like the 16-lane tops, and fails its release run (Q12) on it. Its lanes do not stand over the slices of their own pins, as the
  physical plan has them: the placer puts all eight in the middle, and
  fencing them cost 5 to 20 ps and routing overflow at global route in six
  runs (K2 to K7), so the layout goes without fences. The 8-lane workload
  figure (3,098) is 3% above its bar and counts nonzero fields only.
  Mutants that no test catches at 8 lanes: partition 9 and 24 (the window
  marker constant, and bit 23 of the miss counter, beyond any bench run)
  and top 5 (the word counter's carry bit). Top 2, 26, 103 and 98 and
  partition control mutant 109, which the release's clean run still
  leaves, are caught since commit `0c521aa` (runs M1 and M2, [record](runs/mutants-1.rst)).
  `make mutant-proof LANES=8` passes (the window-level proof, which has no
  lane parameter); `make ci-flow LANES=8` passes on the working folder's
  placed partition, with its equivalence run again.
- 32 lanes: `make lanes` (run L2) passes eleven of the twelve bench runs;
  `record_hold` fails because its load, tuned for 8 and 16 lanes, no longer
  holds the link back to lane 7 (review row V6); the same in run L3 on the
  bench after the release commit. Nothing is laid out at 32.
- The flat-timing check misses constraint warnings raised while the SDC is
  read, and its annotation check stops on cells with only a Liberty view
  (review row V7).
- The project's own power check and the spare cost run on a default
  activity (clocks at full rate, data at 0.09 toggles a cycle); a workload
  dump for them (`make gate-sim-vcd`) did not finish within its hour.
- Not run: scan capture, power in `shift`, the typical corner in flat
  timing and in the hand-off SDC check, and the chip-grid IR estimate
  (`make power-ir-grid`) on 2.0 or 2.1. The sign-off DRC ran on 36 of the
  partition's 96 windows and 164 of the top's 816, drawn by the command.

## Building and testing

The test command is `make ci` (what `.ci/run` runs). It took 19 minutes
(1,147 s) in a clean clone of `0c521aa` with an empty home folder, and runs:

- `signoff run ... --only lock,design,bench,mutants,coverage` at both
  levels, and `--only lock,design,bench` of the ECO top on its patched
  sources and of both levels of the eight-lane derivative;
- the partition through global placement, its checks (unconstrained
  endpoints, constraints that match nothing, illegal macros, unconnected
  supplies) and the equivalence proof of that netlist against the RTL
  (`make ci-flow`);
- `signoff run ... --early` on the placed partition and on the top's
  synthesized netlist;
- `scripts/check_floorplan` on the placed partition;
- the crossing unit testbench (`tests/run_crossings.sh`).

`make signoff-l8` rebuilds both levels of the eight-lane derivative under
`build/l8`, writes its hand-off views (`build/l8/views`, files named
`edc_channel_l8.*` and `edc_monitor_l8.*`, manifest of release 2.2), runs
the sign-off command on both derivative configurations and the same own
checks with their bad-input tests at 8 lanes. Any target takes `LANES=8`
to work on the derivative (`make LANES=8 final-edc_monitor`, `make LANES=8
clock-report`, and so on); its sources are release 2.1's patched copy
(`make eco-source ECO=eco2`, which the build runs). From a clean clone on 8
threads it took 110 minutes (runs S27, S28, C9).

`make signoff` rebuilds both levels to GDS and ECO 2 on the routed top,
writes the hand-off views of 2.1 (`make handoff`; the top's constraints
read the measured PHY clock latency), runs the sign-off command on the
partition, the 2.0 top and the ECO top, and then the project's own checks
on the ECO top with their bad-input tests: `scan-shift`, `reset-x`,
`clock-report`, `flat-timing`, `power-ir`, `gate-sim`,
`handoff-sdc-check`, `handoff-check`, `handoff-check-top` and
`spare-check`, each also as
`NAME-test`. It lists every step that failed. From a clean clone on 8
threads it took 150 minutes (runs S29, S30, S31, C10; 115 for S20 to S22
and C7). `TOP_RELEASE=2.0`
points the own checks and the hand-off at the 2.0 top instead. A release is judged
with `signoff run signoff/NAME.toml --release --out build/release/NAME`
after `make signoff` or `make signoff-l8`. `make ir-trace` traces the top's IR drop from a
sign-off run's output (a report, outside the sign-off list).

The ECO stages (`make final-eco ECO=NAME`, metal-only on the spares or
with new cells) and how to write the next ECO are described in
"Integration notes", section "Running an ECO"; `make eco-view ECO=eco2`
draws the ECO's area. `make spare-cost`, `make skew-trace` and `make
mutant-proof` are reports outside the sign-off list.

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
| `rtl/` | SystemVerilog, one module per file; `edc_pkg.sv` takes `TRACKING_LANES` from `EDC_TRACKING_LANES` (16 without it) |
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
