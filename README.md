# Crewel-SCU

Crewel-SCU is the wave compaction and repack unit of one GPU shader engine.
It takes the survivors of culling from eight geometry streams, packs them into
dense 32-lane waves in a staging ring of SRAMs, and retires the waves in tag
order onto one 16-lane output. It is built in ASAP7 for a 1.0625 GHz core
clock as one hardened partition (`scu_partition`, eight 128 x 64 register
files each) placed eight times under a top (`crewel_scu`) that holds the
retirement select, the read-out merge, a register-ring node and a thermal and
voltage monitor.

![Placed top level](doc/images/crewel_scu_place.png)

## Status

The design is not signed off. Both levels are built from this checkout; the
partition reaches GDS and passes every layout and timing check of the
sign-off command, and the top is placed. The table gives the specification's
targets against what was measured, with the run that measured it.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 941.17 ps | partition met at SS after routing (setup +5.2 ps, hold +5.6 ps at FF) | partition sign-off |
| accepted beats a cycle, slowest stream | 1,000,000 ppm | 1,000,000 | testbench `workload` |
| output beats a cycle, saturated | 1,000,000 ppm | 1,000,000 | testbench `saturate` |
| dense-wave latency | 12 cycles | 11 | testbench `latency` |
| alarm to last credit | 6 cycles | 5 | testbench `alarm` |
| partition static IR drop | 1.0% | 0.63% | partition sign-off |

Open items, each with its figure, are listed in `signoff/pending`.

## Use

The project needs the sign-off command `signoff`, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Yosys and the ASAP7 kit,
and the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the landing checks: sign-off of function, the partition flow through global placement, equivalence, early sign-off and the floorplan check |
| `make bench` | the ten testbench runs on the RTL |
| `make model` | the Murphi models of the protocols (outside CI) |
| `make place-partition`, `make gds-partition`, `make signoff-partition` | the partition flow |
| `make place-top` | the top flow through placement |

The test command is `make ci`.

## Documents

- [Specification](doc/spec.rst), [interface](doc/interface.rst) and
  [integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst),
  [verification plan](doc/verification.rst) and
  [model checking](doc/model_checking.rst)
- Runs and their records in [runs/](runs/)
