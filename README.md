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

Both levels are signed off, and release 1.0 is tagged `v1.0`. In a clean
clone of commit 4b1e3f9 with an empty build folder and an empty `HOME`, one
`make signoff SIGNOFF_FLAGS=--record` built both levels from the RTL to GDS,
gave SIGNOFF PASS for `scu_partition` and for `crewel_scu`, and passed flat
timing, the targets, scan shift and four-state reset: 7 of 7 steps in 84.5
minutes (run T12). The figures below are from that run. It rebuilt the
layouts of run T11 byte for byte (the GDS files' date fields aside) and
wrote `runs/signoff.csv` unchanged. The sign-off command's release bars
(`signoff run --release`) passed at both levels on that build: SIGNOFF
PASS, 28 checks for the partition and 29 for the top. `signoff/pending` is
empty. The release commit differs from 4b1e3f9 only in documents: this
README, the integration notes' status lines and the run records in
`runs/`. A clean clone of `v1.0` itself then ran `make signoff` once more,
with the sign-off command comparing its figures with `runs/signoff.csv`:
7 of 7 steps in 79 minutes, SIGNOFF PASS at both levels, and every figure
the same. CI (`.ci/run` on a clean clone with an empty `HOME`) passed 7 of
7 steps at 4b1e3f9, and again after the release at a4894cf, in 12 minutes
each.

After the release, `make signoff` gained three of our own checks: flat
timing at TT, the scan shift of the routed netlists, and the timing of the
wire from the monitor's alarm to its synchronizers, which the constraints
bound but the sign-off command does not time. None changes a design file,
constraint or flow setting. In run T12's clone, moved to the commit that
added them, `make signoff` kept both levels' builds and sign-off runs, whose
inputs had not changed, and passed all 9 steps (run T13).

| target | limit | measured | from |
|---|---|---|---|
| core clock, partition | 941.17 ps at SS, hold at FF | setup +82.5 ps, hold +7.9 ps | partition sign-off |
| core clock, top | 941.17 ps at SS, hold at FF | setup +59.6 ps, hold +6.3 ps | top sign-off |
| flat timing across both levels | no negative slack | every path, ports included: setup +60.8 ps at SS, hold +6.3 ps at FF | `make flat-timing` |
| accepted beats a cycle, slowest stream | 1,000,000 ppm | 1,000,000 | testbench `workload` |
| output beats a cycle, saturated | 1,000,000 ppm | 1,000,000 | testbench `saturate` |
| dense-wave latency | 12 cycles | 11 | testbench `latency` |
| alarm to last credit | 6 cycles | 5 | testbench `alarm` |
| partition utilization | 48% | 47.4% | partition sign-off |
| die area | partition 15,876 um2, block 183,100 um2 | 15,875 and 183,099 um2 | sign-off goals |
| plain channel width | 12 um | 10.82 um | `make check-targets` |
| SLVT share | 35% of cells | partition 0.2%, top 16.7%, block 3.1% | `make check-targets` |
| static drop in a partition | 1.0% | 0.30% | partition sign-off |
| static drop in the top | 1.5% | 0.88% (VSS; VDD 0.85%) | top sign-off |
| static drop at the monitor's pins | 1.5% | 0.13% | `make check-targets` |
| static drop, both levels | 2.5% | 1.18% (0.30% + 0.88%) | `make check-targets` |
| power at the workload | none | partition 35.8 mW, block 308.5 mW | sign-off power |
| DRC | no rule beyond a stock block's | none beyond, in the sampled windows of three draws in the top and five in the partition | sign-off drc, runs T11 to T13 |
| routing layers | partition M1-M6, top M7, power M8-M9 | as limited | sign-off routing, floorplan check |

The register file's Liberty is typical only, so paths through a bank and the
banks' power are estimates, and so are the monitor's, whose views come from
its data sheet. Sign-off counts each bank at its Liberty power plus the
1.6 mW that the requirements give a bank, since the sign-off command can
only add to a macro's Liberty power. The addition never counts a bank below
the requirements' figure, so the drop is judged on the safe side.

### Limits of what was checked

- drc draws a fifth of the windows in each run. The top was judged on three
  draws (the run's own, seeds 2 and 3) and the partition on five (seeds 4
  and 5 as well, run T13), none with a rule beyond a stock block's. Draws
  can overlap, so the top's three cover at most three fifths of its
  windows; the rest was not run through the deck.
- The monitor and the register files are empty cells in the block's GDS, so
  drc and lvs see only their abstracts.
- At the release, flat timing ran at SS and FF only, the scan chains were
  shifted in the placed netlists only, and no check timed the alarm's wire
  to its synchronizers. All three were added after the release and ran on
  the release's layouts (run T13): flat timing at TT passes (setup
  +166.8 ps, hold +12.4 ps), the chains of the routed netlists shift at
  their traced lengths, and the alarm reaches both first stages with
  780.8 ps to spare against its 940 ps bound.
- The block's M8 straps are not in the hand-off abstract, which obstructs M1
  to M7, so the chip must put no wire of its own on M8 over the block.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its design, constraints, flow and
checks are those of commit 4b1e3f9, on which run T12 made the figures of
the targets table; the tagged commit adds only documents and run records,
and a clean checkout of it gave the same figures (run T12).

`make handoff` builds the hand-off in `build/handoff` from the signed-off
layouts:

- the block's GDS with the partitions merged in, its LEF abstract, and its
  Liberty timing model at SS, TT and FF;
- the routed netlists and SPEF of both levels;
- the constraints of both modes and both levels, with every value resolved;
- the monitor's views and the partition's budgets;
- a `MANIFEST` with each file's size and SHA-256.

In run T12's clone, `make handoff` wrote those 23 files and their
`MANIFEST` in 6.5 minutes, and its checks of the GDS, the abstract and the
constraints, and the timing model against flat timing at SS and FF, passed.
`make handoff-bad` sees each of those checks fail on a bad input.
[Integration notes](doc/integration.rst) describe the pins, clocks, budgets,
resets, power and drop, the monitor and the scan chains for the chip's
integrators.

To rebuild the release from a clean checkout:

    git checkout v1.0
    make signoff SIGNOFF_FLAGS=--record
    make handoff

`build/` may be a link to a larger disk; the two commands take about an
hour and a half on 15 cores.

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
| `make bench`, `make bench-w8` | the ten testbench runs on the RTL with the bank check, and the width-8 build |
| `make model` | the Murphi models of the protocols (outside CI) |
| `make gds-partition`, `make gds-top` | each level from its RTL to GDS |
| `make signoff` | both levels to GDS, the sign-off command on each, flat timing, the alarm wire and the project's other checks; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` gives both sign-off runs the release bars |
| `make handoff` | the hand-off views of the signed-off layouts, in `build/handoff` |

`build/` may be a link to a larger disk. Every stage reruns only when the
content of its inputs changes, and runs at a fixed thread count, so the same
checkout gives the same databases on any machine.

## Size

| level | unit | cells at synthesis | registers |
|---|---|---|---|
| partition | `scu_xbar` | 6,109 | 1,073 |
| partition | `scu_in_port` | 4,422 | 4,354 |
| partition | `scu_slot_alloc` | 4,225 | 1,224 |
| partition | `scu_readout` | 1,239 | 585 |
| partition | `scu_wave_builder` | 1,143 | 337 |
| partition | bank wrappers and clock gates | 608 | 0 |
| partition | `scu_ring_write` | 340 | 88 |
| partition | partition level | 756 | 1 |
| partition | total | 18,842 | 7,662 |
| top | own logic, partitions and monitor as black boxes | 15,408 | 6,358 |

The routed block holds 238,612 placed cells: 24,643 in each partition
and 41,468 in the top.

## Documents

- [Specification](doc/spec.rst), [interface](doc/interface.rst) and
  [integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst),
  [verification plan](doc/verification.rst) and
  [model checking](doc/model_checking.rst)
- [Runs](runs/README.rst), one record for each run that decided something
