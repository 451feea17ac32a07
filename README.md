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

Release 1.2 is commit e1697cc. It is release 1.1's layout with the top's
function changed in metal alone: a `TRIM` write while the monitor is
enabled is refused and flagged in `ALARM` bit 2, `ID` reads 0x5C02, and
throttling holds 8 core cycles after the alarm falls. The partition and
every base layer of the top are release 1.1's.

In a clean clone of e1697cc with an empty build folder, an empty `HOME`
and the locked limits beside it, one `make signoff SIGNOFF_FLAGS=--record`
ran all 12 of its steps and passed in 148 minutes (run T18): it rebuilt
release 1.1's layouts byte for byte (`make check-base`), patched the top,
and gave SIGNOFF PASS for `scu_partition` (28 checks) and for the patched
`crewel_scu` (30 checks, the `frozen` check against release 1.1's top
among them); then the spare check, flat timing, the alarm wire, the
targets, scan shift, four-state reset and the 43 mutants of the revised
lines passed. The figures it recorded equal the committed
`runs/signoff.csv`. The sign-off command takes `--release` only in a run
of its own: in the same clone, after `make signoff`, the partition
passed the release bars (29 checks) and so did the top (31 checks), each
record within its bars of the committed one. `make handoff` then passed in the clone on the patched top, whose GDS and
timing model it hands off. CI (`.ci/run` on a clean clone of e1697cc
with an empty `HOME`) passed 7 of 7 steps in 17 minutes. `signoff/pending`
is empty. The figures below are run T18's, on e1697cc.

Release 1.2 was first cut at 5752f48 (run T17), whose clean-checkout
`make signoff` ended in error after the kernel's out-of-memory killer
stopped its top's first sign-off. e1697cc adds the move of the router's
own options for the revision into `tools/`, run T17's figures in
`runs/signoff.csv`, and documents; it builds the same layouts (final DEF
SHA-256 `f1f02fc53fde13e5` in both).

| target | limit | measured | from |
|---|---|---|---|
| core clock, partition | 941.17 ps at SS, hold at FF | setup +115.5 ps, hold +8.0 ps | partition sign-off |
| core clock, top | 941.17 ps at SS, hold at FF | setup +23.5 ps, hold +5.2 ps | top sign-off |
| flat timing across both levels | no negative slack | every path, ports included: setup +27.8 ps at SS, hold +5.6 ps at FF | `make flat-timing` |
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
| spare cells: spread | every placed cell within about 40 um of a cluster | partition 31.6 um, top 39.8 um (clusters with a free spare) | `make check-spares` |
| spare cells: share | about 1 to 2% of a level's cells | partition 1.12% (273), top 1.84% (792 left of 819) | `make check-spares` |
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
  others. The patched top of release 1.2 was judged on three draws: the
  sign-off run's (runs T17 and T18, and the release-bar runs on the same
  layout) and `--seed 6` and `--seed 7` (run T18). None found a rule
  beyond a stock block's. The sign-off command's report does not say which
  windows a draw took. Its working folder keeps a clip of each window, and
  `make drc-windows` reads from them that the three draws took 685 of the
  1,850 windows (37%), which hold 13 of the 29 10-um tiles in which the
  revision changed wires: 8 of its 49 nets lie wholly in drawn windows, 31
  in part and 9 in none (one, left with its driver alone, has no wire).
  So the patched region is known to lie only in part in drawn windows: the
  other 16 tiles are not known to have been through the deck on this
  layout. The base layers and the rest of the metal are release 1.1's,
  which had two draws of the top and five of the partition.
- The monitor and the register files are empty cells in the block's GDS, so
  drc and lvs see only their abstracts.
- The four registers of release 1.2 sit on spare flops, which have no scan,
  so they stand off every chain: the block falls short of full scan by 4 of
  its 67,658 registers (0.006%). The routed scan check names them.
- The revision's masks are M1 to M7 and V1 to V6, more than its 49 nets
  need, because the router climbs to M6 and M7 for some of them whatever
  their global routes say (run T16).
- Of the spares left, every placed cell is within 40 um of a cluster with a
  free spare, but the nearest free `NAND2`, `NOR2` or inverter is now up to
  127 um away from parts of the spine's west half.

## Releases

Each release is named by its commit on `main`, from which a clone can build
it:

| release | commit | what it is |
|---|---|---|
| 1.2 | e1697cc | metal revision 2 of the top on release 1.1's base layers: trim lock, `ID` 0x5C02, alarm release hold-off (runs T16 to T18; first cut at 5752f48) |
| 1.1 | 4760edb | spare cells in both levels, M8 straps in the abstract, the findings on 1.0 answered (runs T14 and T15) |
| 1.0 | a9a36a7 | the first signed-off release (run T12) |

### Release 1.2

What changed from 1.1:

- Function of the top (specification, Alarm, Register ring and monitor;
  interface, Ring registers): a `TRIM` write while `CTRL` bit 0 is 1 is
  refused, keeps `TRIM` and sets the sticky `ALARM` bit 2 (write 1 to
  clear, cleared by the ring reset); `ID` reads 0x5C02; after the
  synchronized alarm falls, throttling holds 8 more core cycles, so every
  credit held by an alarm, or by a core reset, returns 8 cycles later than
  in 1.1. The alarm latency is unchanged (5 cycles).
- How: the RTL and test changes are a patch, `eco/r2/function.patch`, that
  `make` applies to a copy, so `rtl/` still builds release 1.1's base. The
  changed cones (`eco/r2/cones.sv`) are synthesized onto the spare masters,
  23 gates and 4 flops, and mapped onto 27 spares of clusters `c00` to
  `c04`; the router connects them on 1.1's routed top, hangs the 4 flops on
  the nearest leaves of `ring_clk` and `clk`, and routes the 49 nets whose
  pins changed (`mk/top_revision.mk`, `flow/crewel_scu/eco.tcl`).
- Masks: M1 to M7 and V1 to V6 change; V7, M8, V8, M9, V9 and the pad layer
  do not. The top's `frozen` check against 1.1's final DEF passes with 0
  cells added, removed, resized or moved and 49 nets rerouted, the clock
  trees changed only by the 4 new sinks.
- Tests: the runs `trim` and `holdoff` join the ten; `ring`, `resets` and
  `alarm` changed where the new function changes their outcome (verification
  plan, Release 1.2). All twelve pass on the revised RTL, its synthesis and
  the patched netlist; 43 mutants of the new RTL lines are all caught
  (`make eco-mutants`).
- Figures that moved: the top's hold slack from +5.5 to +5.2 ps; setup
  stays +23.5 ps. Flat timing's hold fell from +5.8 to +5.6 ps at FF, and its setup stays +27.8 ps. The spares left in the top fell from 819 to
  792 (1.90% to 1.84%). Power and drop are unchanged to the shown digits.

Release 1.2 was first cut at 5752f48 (run T17). Commit 8b0da8c then
moved the router's own options of the revision's detailed route into
`tools/`; with run T17's record and documents, e1697cc is the release.
The patched top's DEF is the same byte for byte at all three commits, and
run T18's clean-checkout `make signoff` of e1697cc passed every step.

![Revised region](doc/images/crewel_scu_r2.png)

The picture shows the spine from the ring node (left) to the alarm path,
with the spares in use and the revision's nets highlighted (`make gds-eco`
on the layout of runs T16 and T17).

### Rebuilding a release

From a clone of `main`, with `build/` empty or a link to an empty folder
on a larger disk:

    git checkout e1697cc                # release 1.2; 4760edb for 1.1, a9a36a7 for 1.0
    make signoff
    make handoff

At release 1.2, `make signoff` builds release 1.1's layouts from `rtl/`,
holds their final DEF files to release 1.1's (`make check-base`), applies
the revision's patch to a copy, patches the routed top, and signs off the
partition and the patched top. At 4760edb and a9a36a7 it builds and signs
off those releases' own layouts.

`make signoff` compares its figures with the `runs/signoff.csv` of that
commit, and `make signoff SIGNOFF_FLAGS=--record` writes them there
instead. On 15 cores the runs that measured `make signoff` from an empty
build folder took 79 minutes to 3 h 25 min: 79 and 84.5 minutes for
release 1.0 (run T12), one clean clone of d43a99b 2 h 12 min, 134 minutes
each for release 1.1 (runs T14 and T15, each with other runs beside it),
205 minutes for release 1.2 at 5752f48 (run T17, whose top sign-off ran
twice, with up to three other sign-off runs beside it), and 148 minutes
at e1697cc (run T18, with one drc draw beside it). Release 1.2 runs the
top's sign-off on the patched top only, and adds the patch itself (a few
minutes) and the revision's mutants (about 20 minutes). The top's drc and
its clock audit are most of it. `make handoff` then takes 6.5 to 14
minutes (runs T12, T14, T15, T17 and T18).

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
| `make bench`, `make bench-w8` | the ten testbench runs on release 1.1's RTL with the bank check, and the width-8 build |
| `make model` | the Murphi models of the protocols (outside CI) |
| `make gds-partition`, `make gds-top` | each level from its RTL to GDS (the top of release 1.1, the base) |
| `make gds-eco` | metal revision 2 on the routed base top: the released top's DEF and GDS, its timing reports and the picture of the revised region |
| `make bench-eco`, `make eco-mutants` | the twelve runs on the revised RTL, and the runs on each mutant of its new lines |
| `make drc-windows` | which windows of the top's drc draws hold the revision's wires |
| `make check-spares` | each level's placed and final layouts held to the spare clusters' mix, ties, spread and share |
| `make signoff` | both levels to GDS, the sign-off command on each, the spare check, flat timing, the alarm wire and the project's other checks; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` gives both sign-off runs the release bars (the sign-off command takes one of the two in a run) |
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
| top | own logic, partitions and monitor as black boxes | 15,146 (15,408 in release 1.0); 15,187 with release 1.2's RTL | 6,358; 6,362 with release 1.2's RTL |

The partition's synthesis is release 1.0's. The top is synthesized on the
partition's timing views, which changed with its layout. The synthesis of
release 1.2's RTL is the reference of its equivalence checks; its layout is
release 1.1's with the revision's cells on spares. The routed block
holds 238,698 placed cells, taps and fill aside: 24,462 in each partition
and 43,002 in the top, spare cells included (273 and 819).

## Documents

- [Specification](doc/spec.rst), [interface](doc/interface.rst) and
  [integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst),
  [verification plan](doc/verification.rst) and
  [model checking](doc/model_checking.rst)
- [Runs](runs/README.rst), one record for each run that decided something
