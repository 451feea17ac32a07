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

Release 1.1 is commit 4760edb. It adds spare cells to both levels for
changes of function in metal alone, gives the block's abstract its M8
straps, and answers the other findings on release 1.0. In a clean clone of
4760edb with an empty build folder, an empty `HOME` and the locked limits
beside it, one `make signoff SIGNOFF_FLAGS=--release` built both levels
from the RTL to GDS, gave SIGNOFF PASS under the sign-off command's release
bars for `scu_partition` (29 checks) and for `crewel_scu` (30 checks), with
every main figure within its bar of `runs/signoff.csv`, and passed the
spare check, flat timing, the alarm wire, the targets, scan shift and
four-state reset: 10 of 10 steps in 134 minutes (run T15). `make handoff`
then passed in the same clone. The run rebuilt the layouts of run T14 (the
same DEF files; the GDS differ only in their date fields), which wrote the
figures below into `runs/signoff.csv` from the working checkout of the same
design. CI (`.ci/run` on a clean clone with an empty `HOME`) passed 7 of 7
steps at 4760edb. `signoff/pending` is empty. Release 1.0 is commit
a9a36a7, and a clone of `main` checked out there rebuilds its layouts
(run T15).

| target | limit | measured | from |
|---|---|---|---|
| core clock, partition | 941.17 ps at SS, hold at FF | setup +115.5 ps, hold +8.0 ps | partition sign-off |
| core clock, top | 941.17 ps at SS, hold at FF | setup +23.5 ps, hold +5.5 ps | top sign-off |
| flat timing across both levels | no negative slack | every path, ports included: setup +27.8 ps at SS, hold +5.8 ps at FF | `make flat-timing` |
| accepted beats a cycle, slowest stream | 1,000,000 ppm | 1,000,000 | testbench `workload` |
| output beats a cycle, saturated | 1,000,000 ppm | 1,000,000 | testbench `saturate` |
| dense-wave latency | 12 cycles | 11 | testbench `latency` |
| alarm to last credit | 6 cycles | 5 | testbench `alarm` |
| partition utilization | 48% | 47.3% | partition sign-off |
| die area | partition 15,876 um2, block 183,100 um2 | 15,875 and 183,099 um2 | sign-off goals |
| plain channel width | 12 um | 10.82 um | `make check-targets` |
| SLVT share | 35% of cells | partition 0.2%, top 5.7%, block 1.1% | `make check-targets` |
| static drop in a partition | 1.0% | 0.27% | partition sign-off |
| static drop in the top | 1.5% | 0.87% | top sign-off |
| static drop at the monitor's pins | 1.5% | 0.13% | `make check-targets` |
| static drop, both levels | 2.5% | 1.14% (0.27% + 0.87%) | `make check-targets` |
| power at the workload | none | partition 35.5 mW, block 305.8 mW | sign-off power |
| spare cells: spread | every placed cell within about 40 um of a cluster | partition 31.6 um, top 39.8 um | `make check-spares` |
| spare cells: share | about 1 to 2% of a level's cells | partition 1.12% (273), top 1.90% (819) | `make check-spares` |
| DRC | no rule beyond a stock block's | none beyond, in the sampled windows of every draw (see below) | sign-off drc |
| routing layers | partition M1-M6, top M7, power M8-M9 | as limited | sign-off routing, floorplan check |

The register file's Liberty is typical only, so paths through a bank and the
banks' power are estimates, and so are the monitor's, whose views come from
its data sheet. Sign-off counts each bank at its Liberty power plus the
1.6 mW that the requirements give a bank, since the sign-off command can
only add to a macro's Liberty power. The addition never counts a bank below
the requirements' figure, so the drop is judged on the safe side.

### Limits of what was checked

- drc draws a fifth of the windows in each run, and `--seed N` draws
  others. On the 1.1 layouts the partition was judged on five draws (the
  sign-off run's and seeds 6 to 9) and the top on two (the sign-off run's
  and seed 4), none with a rule beyond a stock block's. Draws can overlap,
  and the sign-off command does not say which windows a draw took, so each
  level is known to be covered only to one draw's fifth: the partition's
  five draws cover at most all of its 180 windows, and the top's two at
  most two fifths of its 1,850. The rest of the top was not run through
  the deck on this layout. Release 1.0's layouts had
  three draws of the top and five of the partition.
- The monitor and the register files are empty cells in the block's GDS, so
  drc and lvs see only their abstracts.
- The spare cells stand in the layout only. Their flops' clocks are tied
  low, not hung on the tree, so a fix that uses one must connect its clock
  in metal; no such fix has been made or simulated yet.

## Releases

Each release is named by its commit on `main`, from which a clone can build
either:

| release | commit | what it is |
|---|---|---|
| 1.1 | 4760edb | spare cells in both levels, M8 straps in the abstract, the findings on 1.0 answered (runs T14 and T15) |
| 1.0 | a9a36a7 | the first signed-off release (run T12) |

### Release 1.1

What changed from 1.0:

- Spare cells: 13 clusters of 21 cells in the partition and 39 in the top,
  made by the floorplan after the grid, fixed and kept by every repair
  step, inputs tied in their cluster and outputs open (specification,
  Spare cells). They cost 0.81% of the partition's standard-cell area and
  1.98% of the top's, and 0.34 uW and 1.02 uW of leakage, with no switching
  at the workload.
- The block's abstract gives the M8 straps as further ports of the VDD and
  VSS pins; the integration notes no longer ask the chip to keep off M8.
- Flat timing reports the stream inputs apart. Their worst setup path, from
  a stream's valid into its partition's input FIFO clock gates, bounds the
  stream inputs (+71.1 ps at SS), as in 1.0 (+60.8 ps); the integration
  notes name it.
- CI's placement checks leave the spare flops' tied clock pins out of the
  unclocked registers; the spare check, the abstract check and the
  placement checks were each seen to fail on a bad input.
- Figures that moved: the partition's setup slack rose from +82.5 to
  +115.5 ps; the top's fell from +59.6 to +23.5 ps, flat timing's from
  +60.8 to +27.8 ps, and the top's hold from +6.3 to +5.5 ps. The top is
  synthesized on the partition's timing views, which changed with its
  layout, so the whole top was laid out anew; the same top netlist laid out
  without spares gave +17.6 ps of setup and +8.0 ps of hold (run T14).
  Power fell from 308.5 to 305.8 mW, and the top's SLVT share from 16.7%
  to 5.7%.

### Rebuilding a release

From a clone of `main`, with `build/` empty or a link to an empty folder
on a larger disk:

    git checkout 4760edb                # release 1.1; a9a36a7 for release 1.0
    make signoff
    make handoff

`make signoff` compares its figures with the `runs/signoff.csv` of that
commit, and `make signoff SIGNOFF_FLAGS=--record` writes them there
instead. On 15 cores the runs that measured `make signoff` from an empty
build folder took 79 minutes to 2 h 14 min: 79 and 84.5 minutes for
release 1.0 (run T12), one clean clone of d43a99b 2 h 12 min, and 134
minutes each for release 1.1 (runs T14 and T15, each with other runs beside
it). The top's drc is most of it. `make handoff` then takes 6.5 to 14
minutes (runs T12, T14 and T15).

`make handoff` builds the hand-off in `build/handoff` from the signed-off
layouts:

- the block's GDS with the partitions merged in, its LEF abstract, and its
  Liberty timing model at SS, TT and FF;
- the routed netlists and SPEF of both levels;
- the constraints of both modes and both levels, with every value resolved;
- the monitor's views and the partition's budgets;
- a `MANIFEST` with each file's size and SHA-256.

Its checks of the GDS, the abstract and the constraints, and the timing
model against flat timing at SS and FF, must pass, and `make handoff-bad`
sees each of them fail on a bad input.
[Integration notes](doc/integration.rst) describe the pins, clocks, budgets,
resets, power and drop, the monitor, the scan chains and the spare cells for
the chip's integrators.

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
| `make check-spares` | each level's placed and final layouts held to the spare clusters' mix, ties, spread and share |
| `make signoff` | both levels to GDS, the sign-off command on each, the spare check, flat timing, the alarm wire and the project's other checks; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` gives both sign-off runs the release bars |
| `make handoff` | the hand-off views of the signed-off layouts, in `build/handoff` |
| `make checks-bad`, `make handoff-bad` | each of our own checks on a bad input, where it must fail |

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
| top | own logic, partitions and monitor as black boxes | 15,146 (15,408 in release 1.0) | 6,358 |

The partition's synthesis is release 1.0's. The top is synthesized on the
partition's timing views, which changed with its layout. The routed block
holds 238,698 placed cells, taps and fill aside: 24,462 in each partition
and 43,002 in the top, spare cells included (273 and 819).

## Documents

- [Specification](doc/spec.rst), [interface](doc/interface.rst) and
  [integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst),
  [verification plan](doc/verification.rst) and
  [model checking](doc/model_checking.rst)
- [Runs](runs/README.rst), one record for each run that decided something
