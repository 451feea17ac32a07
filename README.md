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
sign-off command (SIGNOFF PASS). The top's whole sign-off run passes every
check but one, ir, which is open in `signoff/pending` (SIGNOFF OPEN): its
static drop is 2.54% (VDD) and 3.08% (VSS) against 1.5%. The RTL is frozen.
The block holds 259,928 placed cells: 26,294 in each partition and 49,576 in
the top.

Figures are from the layouts that this commit builds: the partition's has
not changed since run P4, the top's since commit b04da1a (run T6); the runs
are recorded in [runs/](runs/README.rst). Every stage runs at a fixed thread
count, so the same checkout gives the same databases on any machine.
`make signoff` was run as one command on this checkout, with the build
folders in place, so that it rebuilt nothing and reran both sign-off runs
and our own checks in 96 minutes: the partition PASS, the top OPEN on ir,
flat timing, scan shift and four-state pass, and check-targets fails on the
drop of both levels.

| target | limit | measured | from |
|---|---|---|---|
| core clock, partition | 941.17 ps at SS, hold at FF | setup +33.6 ps, hold +8.9 ps | partition sign-off |
| core clock, top | 941.17 ps at SS, hold at FF | setup +21.5 ps, hold +8.7 ps | top sign-off |
| flat timing across both levels | no negative slack | register to register: setup +25.8 ps at SS, hold +8.9 ps at FF | `make flat-timing` |
| accepted beats a cycle, slowest stream | 1,000,000 ppm | 1,000,000 | testbench `workload` |
| output beats a cycle, saturated | 1,000,000 ppm | 1,000,000 | testbench `saturate` |
| dense-wave latency | 12 cycles | 11 | testbench `latency` |
| alarm to last credit | 6 cycles | 5 | testbench `alarm` |
| partition utilization | 48% | 48.27% | partition sign-off |
| plain channel width | 12 um | 10.82 um | `make check-targets` |
| SLVT share | 35% of cells | partition 0.1%, top 11.8%, block 2.4% | `make check-targets` |
| static drop in a partition | 1.0% | 0.95% | partition sign-off |
| static drop in the top | 1.5% | **3.08% (open)**; 1.19% with banks at 1.6 mW | top sign-off; `crewel_scu_bank_power` |
| static drop at the monitor's pins | 1.5% | 0.19% | `make check-targets` |
| static drop, both levels | 2.5% | **4.03% (open)**; 2.14% with banks at 1.6 mW | `make check-targets` |
| DRC | no rule beyond a stock block's | none beyond, in the 370 of 1,850 windows that the check samples | top sign-off |
| routing layers | partition M1-M6, top M7, power M8-M9 | as limited | sign-off routing, floorplan check |

### Open items

Each stands in `signoff/pending` with its figure and cause.

- Top static drop. The check draws each partition's 76.2 mW at the centre
  of its M6 pins. Of that, 59.6 mW is the banks': the register file's
  Liberty gives 5.85 mW a bank at the workload, and the check adds the
  limits' 1.6 mW a bank on top of it, where the requirements assume 1.6 mW
  a bank in all. We read this as a limit that misstates the requirement.
  With each partition at 29.4 mW (the banks at 1.6 mW), the same check on
  the same layout gives 0.98% (VDD) and 1.19% (VSS), which pass
  (`signoff/crewel_scu_bank_power.toml`, run T6).
- The drop of both levels therefore adds to 4.03% against 2.5%
  (`make check-targets`); at the specified bank power it is 2.14%.

One weakness stands outside the pending list. Flat timing counts output
ports against the mean clock arrival of all registers, the partitions'
included, and there the merge's `out_lanes` outputs miss hold by up to
2.3 ps at FF. The sign-off judges ports against the top's own registers and
passes them; the register-to-register paths pass in flat timing too.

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
