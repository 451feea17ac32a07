# Crewel-SCU

Crewel-SCU is the wave compaction and repack unit of one GPU shader engine.
It takes the survivors of culling from eight geometry streams, packs them into
dense 32-lane waves in a staging ring of SRAMs, and retires the waves in tag
order onto one 16-lane output. It is built in ASAP7 for a 1.0625 GHz core
clock as one hardened partition (`scu_partition`, eight 128 x 64 register
files each) placed eight times under a top (`crewel_scu`) that holds the
retirement select, the read-out merge, a register-ring node and a thermal and
voltage monitor. The block is 738.72 x 247.86 um.

![Routed block](doc/images/crewel_scu_small.png)

## Status

The design is not signed off. The partition passes every check of the
sign-off command (SIGNOFF PASS). The top is routed with no router violation
and passes every check of its sign-off that was run but two: its static drop
is far over the limit, and one net of its scan-enable tree is over the slew
limit. Its DRC run did not finish (see Open items). The RTL is frozen. The
block holds 259,919 placed cells: 26,294 in each partition and 49,567 in the
top.

Figures are from the layouts built at the commit that last changed this
table; the runs are recorded in [runs/](runs/README.rst) (P4, T4).

| target | limit | measured | from |
|---|---|---|---|
| core clock, partition | 941.17 ps at SS, hold at FF | setup +33.6 ps, hold +8.9 ps | partition sign-off |
| core clock, top | 941.17 ps at SS, hold at FF | setup +18.4 ps, hold +10.6 ps | top sign-off without drc |
| flat timing across both levels | no negative slack | register to register: setup +26.1 ps at SS, hold +8.9 ps at FF | `make flat-timing` |
| accepted beats a cycle, slowest stream | 1,000,000 ppm | 1,000,000 | testbench `workload` |
| output beats a cycle, saturated | 1,000,000 ppm | 1,000,000 | testbench `saturate` |
| dense-wave latency | 12 cycles | 11 | testbench `latency` |
| alarm to last credit | 6 cycles | 5 | testbench `alarm` |
| partition utilization | 48% | 48.27% | partition sign-off |
| plain channel width | 12 um | 10.82 um | `make check-targets` |
| SLVT share | 35% of cells | partition 0.1%, top 16.2%, block 3.2% | `make check-targets` |
| static drop in a partition | 1.0% | 0.95% | partition sign-off |
| static drop in the top | 1.5% | **11.9% (open)** | top sign-off without drc |
| static drop at the monitor's pins | 1.5% | 0.73% | `make check-targets` |
| static drop, both levels | 2.5% | **12.82% (open)** | `make check-targets` |
| routing layers | partition M1-M6, top M7, power M8-M9 | as limited | sign-off routing, floorplan check |

### Open items

Each stands in `signoff/pending` with its figure and cause.

- Top static drop: the partitions draw 76.2 mW each (most of it the register
  files' Liberty power) and reach the M8/M9 mesh only through single
  M6-to-M9 via stacks; the grid needs M7 straps over the partitions.
- Top DRC: a whole run takes about two and a half hours and was stopped at
  67 of 370 windows with 1,144 M6.W.2 markers at the grid's via stacks.
- Top electrical: one net of the `scan_en` tree is at 0.359 ns against a
  0.32 ns slew limit; it needs an ECO on the routed top.

Our own checks that stand in for what the sign-off command does not measure
are `make flat-timing`, `make check-targets`, `make scan-shift`,
`make four-state` and the floorplan check.

## Size and placed timing

| level | unit | cells at synthesis | registers |
|---|---|---|---|
| partition | `scu_xbar` | 6,078 | 1,073 |
| partition | `scu_in_port` | 4,504 | 4,378 |
| partition | `scu_slot_alloc` | 4,227 | 1,224 |
| partition | `scu_readout` | 1,239 | 585 |
| partition | `scu_wave_builder` | 1,142 | 337 |
| partition | `scu_ring_write` | 342 | 88 |
| partition | partition level, bank wrappers | 1,352 | 1 |
| partition | total (first synthesis) | 18,884 | 7,686 |
| top | own logic, partitions and monitor as black boxes | 15,167 | 6,358 |

The partition's synthesized count at the signed-off commit is 18,830. After
placement at SS with wires estimated from placement, the worst setup slack
was +121.9 ps in the partition (run P3) and +29.6 ps in the top (run T2).

## Use

The project needs the sign-off command `signoff`, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Yosys and the ASAP7 kit,
and the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

The test command is `make ci`.

| command | what it does |
|---|---|
| `make ci` | the landing checks: sign-off of function, coverage and mutants, the partition flow through global placement, equivalence, early sign-off, the floorplan check, four-state reset and scan shift |
| `make bench`, `make bench-w8` | the ten testbench runs on the RTL, and the width-8 build |
| `make model` | the Murphi models of the protocols (outside CI) |
| `make gds-partition`, `make gds-top` | each level from its RTL to GDS |
| `make signoff` | both levels to GDS, the sign-off command on each, flat timing and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of the block, the monitor's views and the partition's budgets, in `build/handoff` |

`build/` may be a link to a larger disk. Every stage reruns only when the
content of its inputs changes.

## Documents

- [Specification](doc/spec.rst), [interface](doc/interface.rst) and
  [integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst),
  [verification plan](doc/verification.rst) and
  [model checking](doc/model_checking.rst)
