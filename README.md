# Crewel-SCU

Crewel-SCU is the wave compaction and repack unit of one GPU shader engine.
It takes the survivors of culling from eight geometry streams, packs them into
dense 32-lane waves in a staging ring of SRAMs, and retires the waves in tag
order onto one 16-lane output. It is built in ASAP7 for a 1.2 GHz core clock
(833.33 ps at SS) as one hardened partition (`scu_partition`, eight 128 x 64
register files each) placed eight times under a top (`crewel_scu`) that holds
the retirement select, the read-out merge, a register-ring node and a thermal
and voltage monitor. The block is 738.72 x 247.86 um, with release 1.2's
ports, pin positions and pin order, so it drops into release 1.2's place.

![Routed block](doc/images/crewel_scu_small.png)

## Status

The mainline is release 2.0 in the making: the same block at 1.2 GHz, cycle
for cycle the same at every port as release 1.2, which stays the signed-off
release at 1.0625 GHz (commit e1697cc). Release 2.0 is not cut: it still
needs one `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of
its commit, the release bars at both levels, two more drc draws of the top
(the partition has had three) and `make handoff` at the grade. None of
these has run.

In the working checkout at commit 2646f5c, built from an empty build
folder, run T27 signed off both levels at 833.33 ps: SIGNOFF PASS for
`scu_partition` (28 checks) and for `crewel_scu` (29 checks), each run with
`--record`, so `runs/signoff.csv` holds their figures. That run took in the
reference tag's reset (commit c08b63d) and the scan enable tree's repair to
its slew limits (commit 2646f5c). The figures below are run T27's.

The latest full run is run T28, on a clean clone of commit 190555f (which
adds the alarm reset bench and changes no RTL or layout) with an empty build
folder and an empty `HOME`: `make signoff` without `--record` passed all 12
of its steps in 79 minutes. They are both sign-off runs, the spares, flat
timing of both levels with extracted parasitics and the monitor's arcs, the
alarm wire, the targets, the placed and routed scan shift, four-state reset,
the alarm bursts and the alarm counter across core resets. Each sign-off
run's `record` check found its figures equal to `runs/signoff.csv` (SIGNOFF
PASS, 29 checks for the partition and 30 for the top), and flat timing read
run T27's figures. CI (`.ci/run` on a clean clone of 190555f with an empty
`HOME`) passed 10 of 10 steps in 11.5 minutes.

| target | limit | measured | from |
|---|---|---|---|
| core clock, partition | 833.33 ps at SS, hold at FF | setup +33.2 ps, hold +7.9 ps | partition sign-off |
| core clock, top | 833.33 ps at SS, hold at FF | setup +9.8 ps, hold +4.4 ps | top sign-off |
| flat timing across both levels | no negative slack | ports included: setup +8.4 ps at SS (register to register +24.3 ps), hold +5.0 ps at FF (register to register +7.9 ps) | `make flat-timing` |
| stream links, wave output | 376 ps, 416 ps both ways | met within the core clock's figures above | sign-off `slack`, `sdc` |
| accepted beats a cycle, slowest stream | 1,000,000 ppm | 1,000,000 | testbench `workload` |
| output beats a cycle, saturated | 1,000,000 ppm | 1,000,000 | testbench `saturate` |
| dense-wave latency | 12 cycles (11 as release 1.2) | 11 | testbench `latency` |
| alarm to last credit | 6 cycles (5 as release 1.2) | 5 | testbench `alarm` |
| partition utilization | 48% | 47.5% | partition sign-off |
| die area | partition 15,876 um2, block 183,100 um2 | 15,875 and 183,099 um2 | sign-off goals |
| drop-in for release 1.2 | same outline, ports, pin shapes, places and order | 4,993 ports match | `make check-floorplan` |
| plain channel width | 12 um | 10.82 um | `make check-targets` |
| SLVT share | 35% of cells | partition 0.2%, top 16.0%, block 3.5% | `make check-targets` |
| static drop in a partition | 1.0% | 0.33% | partition sign-off |
| static drop in the top | 1.5% | 0.94% | top sign-off |
| static drop at the monitor's pins | 1.5% | 0.13% | `make check-targets` |
| static drop, both levels | 2.5% | 1.27% (0.33% + 0.94%) | `make check-targets` |
| power at the workload | none | partition 38.4 mW, block 336.5 mW | sign-off power |
| spare cells: coverage | a free `NAND2`, `NOR2`, inverter and flop within about 40 um of every placed cell | partition 28.7 um, top 37.9 um at the farthest | `make check-spares` |
| spare cells: share | about 1 to 2% of a level's cells | partition 1.13% (285), top 1.51% (779) | `make check-spares` |
| full scan | every register on a chain | every functional register; spares' flops idle | `make scan-shift-routed`, `make check-floorplan` |
| DRC | no rule beyond a stock block's | none beyond, in the drawn windows (see below) | sign-off drc |
| routing layers | partition M1-M6, top M7, power M8-M9 | as limited | sign-off routing, floorplan check |

The register file's Liberty is typical only, so paths through a bank and the
banks' power are estimates, and so are the monitor's, whose views come from
its data sheet. Sign-off counts each bank at its Liberty power plus the
1.6 mW that the requirements give a bank, since the sign-off command can
only add to a macro's Liberty power. The addition never counts a bank below
the requirements' figure, so the drop is judged on the safe side.

### Limits of what was checked

- drc draws a fifth of the windows in each run, and `--seed N` draws
  others. The partition was judged on three draws (the sign-off run's and
  seeds 2 and 3), which together took 73 of its 180 tiles (40.6%,
  `make drc-windows`); the top only on its sign-off run's draw, 370 of its
  1,850 windows. None found a rule beyond a stock block's. The top's two
  further draws have not run.
- The margins are thin: setup +9.8 ps at the top's sign-off and +8.4 ps in
  flat timing, on the stream inputs and the read-out spine, and hold
  +4.4 ps at the top's sign-off and +5.0 ps in flat timing (run T27).
- The monitor and the register files are empty cells in the block's GDS, so
  drc and lvs see only their abstracts.
- The locked testbench does not reach every mutant of the new alarm count:
  the top's mutants check kept 27 of 30 and 19 of 20 (run T27), and one
  survivor sits in the count's Gray-to-binary logic. `make alarm-burst`
  catches that mutant (672 of 2,000 bursts missed, run T26), but it is no
  bench of the sign-off command. Nor does any locked run catch a lost reset
  of `alarm_previous` in `scu_alarm`, which counts an alarm edge at the end
  of a core reset with the alarm low: no run reads `ALARM`'s sticky bit
  between a core reset and its next clear. `make alarm-reset` catches it,
  and the top's sign-off runs that bench in its coverage and mutant checks,
  which at a release count the locked bench alone.
- The flow repairs the scan enable tree's slew on the placement's
  estimate, which read its long nets at least a third short of their
  routed slew; it therefore aims at half of each limit there (run T27).
  Nothing after the tree sees these nets, since `scan_en` is held in both
  modes.
- Power at the grade rests on the testbench's activity at 833.33 ps; the
  skid buffer's extra writes (design review G4) are in it, and were not
  counted apart.

## Releases

Each release is named by its commit on `main`, from which a clone can build
it with that commit's own limits:

| release | commit | what it is |
|---|---|---|
| 2.0 | not cut | the block at 1.2 GHz on a new base, cycle for cycle release 1.2 (runs T19 to T27) |
| 1.2 | e1697cc | metal revision 2 of the top on release 1.1's base layers: trim lock, `ID` 0x5C02, alarm release hold-off (runs T16 to T18; first cut at 5752f48) |
| 1.1 | 4760edb | spare cells in both levels, M8 straps in the abstract, the findings on 1.0 answered (runs T14 and T15) |
| 1.0 | a9a36a7 | the first signed-off release (run T12) |

### Release 2.0, so far

What changed from 1.2:

- Clock and budgets: `clk` at 833.33 ps at SS; stream links 376 ps and the
  wave output 416 ps both ways, the same shares of the period as 425 and
  470 ps were of 941.17 ps; crossings and asynchronous inputs bounded by
  833 ps. The partition's budgets follow: stream ports 411 ps, spine ports
  512 ps, and the read-out outputs 603 ps for the top's first spine stage
  (specification, Partition port budgets).
- Revision 2 in the RTL: the trim lock, `ID` 0x5C02 and the release hold-off
  are the block's function, and their four registers are ordinary scan
  flops, so scan is full again. The twelve runs of the locked bench pass at
  833.33 ps with the same cycle counts (wave latency 11, alarm latency 5).
  `ID` names the function; the grade is not visible to software. The
  hold-off window is 6.67 ns at 1.2 GHz against 7.53 ns at 1.0625 GHz.
- Two RTL changes that no port sees: the skid entries are written whenever a
  beat may have to wait, so `out_ready` reaches no clock gate's enable; and
  the alarm's edge count to the ring domain has three bits, so the ring's
  sticky bit sees four one-period alarm pulses, which a two-bit count could
  miss at 1.2 GHz (design review G5, `make alarm-burst`).
- A fault of release 1.2 mended: after a core reset with `strm_oldest_tag`
  3584 or more past 0, the tag-window hold rose for one cycle, so with
  `CTRL` bit 1 clear every stream's third credit came a cycle late. The
  delay registers of `strm_oldest_tag` now sample through the reset and
  the reference tag takes their output there (specification, Retirement).
  The `holdoff` run's case files add two such resets (run T27).
- Layout: both levels laid out anew from the RTL. The half registers of
  each bit stand where the spine's two stages balance, the top's scan
  chains are stitched by clock leaf after the tree, repair on the global
  routes changes failing paths alone, and the scan enable tree keeps its
  cells through the timing repairs and is repaired to half its slew limits
  (runs T19 to T27).
- Spares: clusters laid anew with two scan flops (`SDFHx1`) each, 15 in
  each partition and 41 in the top; every placed cell has a free `NAND2`,
  `NOR2`, inverter and flop within 40 um, the spine's west half included.
- Drop-in: `make check-floorplan`, a CI step, holds the placed top's die
  area and 4,993 ports to release 1.2's (`tests/cases/release_1_2_ports.tsv`).

Figures that moved, release 1.2 (run T18) against the grade (run T27):

| figure | release 1.2 | grade |
|---|---|---|
| setup slack, partition / top / flat (ps) | +115.5 / +23.5 / +27.8 | +33.2 / +9.8 / +8.4 |
| hold slack, partition / top / flat (ps) | +8.0 / +5.2 / +5.6 | +7.9 / +4.4 / +5.0 |
| power at the workload, partition / block (mW) | 35.5 / 305.8 | 38.4 / 336.5 |
| static drop, partition / top / both (%) | 0.27 / 0.87 / 1.14 | 0.33 / 0.94 / 1.27 |
| SLVT share, partition / top / block (%) | 0.2 / 5.7 / 1.1 | 0.2 / 16.0 / 3.5 |
| cells, partition / top, taps and fill aside | 24,470 / 43,011 | 25,134 / 51,660 |
| of which the top's hold buffers / repairs | 10,734 / 9,474 | 8,213 / 21,299 |
| registers off the scan chains | 4 | 0 |

### Release 1.2

Release 1.2 changed the top's function in metal alone, on release 1.1's
routed layout: the trim lock, `ID` 0x5C02 and the alarm's release hold-off,
on 27 spare cells of the top (runs T16 to T18). Its commit keeps the patch
and the revision's stage (`mk/top_revision.mk`), and its README tells that
release in full.


### Rebuilding a release

From a clone of `main`, with `build/` empty or a link to an empty folder
on a larger disk, and the specification's locked limits of that release
beside the clone:

    git checkout e1697cc                # release 1.2; 4760edb for 1.1, a9a36a7 for 1.0
    make signoff
    make handoff

At release 1.2, `make signoff` builds release 1.1's layouts from `rtl/`,
holds their final DEF files to release 1.1's (`make check-base`), applies
the revision's patch to a copy, patches the routed top, and signs off the
partition and the patched top. At 4760edb and a9a36a7 it builds and signs
off those releases' own layouts. On the mainline it builds and signs off
the 1.2 GHz layouts of both levels.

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
| `make ci` | the landing checks: sign-off of function, coverage and mutants, the partition flow through global placement, equivalence, early sign-off, the floorplan and drop-in check, four-state reset, scan shift, the alarm bursts, and the alarm counter across core resets with its planted fault |
| `make bench`, `make bench-w8` | the twelve testbench runs at 833.33 ps with the bank check, and the width-8 build |
| `make model` | the Murphi models of the protocols (outside CI) |
| `make gds-partition`, `make gds-top` | each level from its RTL to GDS |
| `make check-floorplan` | the placed layouts held to the floorplan and scan targets, and the top to release 1.2's die area and ports |
| `make check-spares` | each level's placed and final layouts held to the spare clusters' mix, ties, coverage and share |
| `make alarm-burst` | 2,000 bursts of one-period alarm pulses against the ring domain's sticky bit |
| `make alarm-reset`, `make alarm-reset-bad` | `ALARM` read over the ring after core resets, at the top's ports; the second plants a lost reset of `alarm_previous`, which the first must catch |
| `make drc-draws-LEVEL`, `make drc-windows` | drc of a signed-off level with the seeds of `DRC_SEEDS`, and which tiles of each level all draws held |
| `make signoff` | both levels to GDS, the sign-off command on each, the spare check, flat timing, the alarm wire and the project's other checks; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` gives both sign-off runs the release bars (the sign-off command takes one of the two in a run) |
| `make handoff` | the hand-off views of the signed-off layouts, in `build/handoff` |
| `make checks-bad`, `make handoff-bad` | each of our own checks on a bad input, where it must fail |

`build/` may be a link to a larger disk. Every stage reruns only when the
content of its inputs changes, and runs at a fixed thread count, so the same
checkout gives the same databases on any machine.

## Size

| level | unit | cells at synthesis | registers |
|---|---|---|---|
| partition | `scu_xbar` | 6,054 | 1,073 |
| partition | `scu_in_port` | 4,425 | 4,354 |
| partition | `scu_slot_alloc` | 4,237 | 1,224 |
| partition | `scu_wave_builder` | 1,363 | 337 |
| partition | `scu_readout` | 1,267 | 585 |
| partition | bank wrappers and clock gates | 608 | 0 |
| partition | `scu_ring_write` | 353 | 88 |
| partition | partition level | 776 | 1 |
| partition | total | 19,083 | 7,662 |
| top | own logic, partitions and monitor as black boxes | 15,171 | 6,366 |

Both levels are synthesized at 833.33 ps; the top on the partition's timing
views. The routed block holds 252,732 placed cells, taps and fill aside: 25,134 in each partition and 51,660 in the top, spare cells included (285 and 779).

## Documents

- [Specification](doc/spec.rst), [interface](doc/interface.rst) and
  [integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst),
  [verification plan](doc/verification.rst) and
  [model checking](doc/model_checking.rst)
- [Runs](runs/README.rst), one record for each run that decided something
