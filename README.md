# Miltenberg-CRE

Miltenberg-CRE is the barrier and multicast replication engine of a 64-port
switch, in ASAP7 at 1.25 GHz. Four ingress links bring barrier notifications
and multicast descriptors, four bank partitions count arrivals per group and
round and issue the next round's copies, and a replication partition queues
the copies per port and drains eight credit-based egress links. Registers are
reached over APB at 100 MHz. The block has three levels: `cre_top`,
`cre_bank` (placed four times) and `cre_replication`, with 52 SRAM macros.

![Routed top level, base revision](runs/cre_top_final.png)

The picture shows the routed top level of the base revision, with the four
banks north and south of the replication strip and the top's own cells in
the west column (layout run 63).

## Status

Two revisions share one floorplan: the base revision and the final drop
(`CRE_FINAL_DROP`), which adds a strict-priority class for barrier traffic.
Both are laid out to GDS at every level without a router marker.

**Present state.** The bank's job table holds a kept bit per entry
(commit 750a450): a descriptor counts in its group's idle query only once
stage B3 has kept it, so a disabled group reads idle while descriptors of
it arrive and are dropped (interface datasheet, sections 3.4 and 6.3); the
reconfig run checks it with descriptors on one link and on four while
software polls the group's state. The banks and the tops of both
revisions were laid out again on it (layout run 63,
`runs/run63_kept_bit.rst`); the tops' finish stage now also steps the
strip's clock pin by trial after routing and, in both revisions, repairs
hold at the clocked inputs from the die's mean clock arrival, which flat
timing takes as the ports' reference; the strip keeps its layout of run
57. `make signoff` laid out both revisions from an empty build folder on a
clean checkout, ran every level of one revision whole, passed every own
check and exited with 0: the base revision on commit 71a4861 (3 hours 24
minutes, `runs/signoff.rst`, section 17) and the final drop, with
`--record`, on commit b23270b (2 hours 40 minutes, section 18). Both gave
the figures of sign-off runs 60 and 64 (sections 14 and 16), on which the
run table `runs/signoff.csv` stands. Each ingress link keeps a pool of 16
word entries shared by its four banks (specification, section 3.1).

The verdicts of the last whole sign-off run of each level are listed
below.

| Level | Base revision | Final drop |
|---|---|---|
| `cre_bank` | SIGNOFF OPEN on its listed mutant score alone (30 passed), `make signoff`, commit 71a4861 | SIGNOFF PASS (30 passed), `make signoff REV=final`, commit b23270b |
| `cre_replication` | SIGNOFF OPEN on its outline goal alone (29 passed), `make signoff`, commit 71a4861 | SIGNOFF OPEN on its outline goal alone (30 passed), `make signoff REV=final`, commit b23270b |
| `cre_top` | SIGNOFF OPEN on its die-area goal and its check of levels, which reads the bank's and the strip's listed items (29 passed), `make signoff`, commit 71a4861 | SIGNOFF OPEN on its die-area goal and its check of levels, which reads the strip's listed outline goal (30 passed), `make signoff REV=final`, commit b23270b |

**No top level is signed off.** These items stand in the way:

- The outline goals of the strip and the top are missed in both revisions
  (`signoff/pending`): the strip keeps 383.616 x 71.28 um against the 54.0
  um of the specification's 51%, since no trial at 54.0 um came near a
  routable strip (`runs/run38_strip_outline.rst`), and the die's height
  follows the strip. Three attempts were made.
- The base revision's bank catches 25 of 30 mutants against 26
  (`signoff/pending`). Its draw on the kept-bit RTL holds the reset value of
  one entry's kept bit, which no output can see, beside the four survivors
  of the earlier draws, which the block's ports cannot reach either
  (`doc/verification.rst`, section 3.8). The final drop's bank passes with
  26 of 30.
- The tops' checks of levels read the partitions' runs and are open on
  these listed items alone: in the base revision the bank's mutant score
  and the strip's outline goal, in the final drop the strip's outline goal.

The project's own checks pass in both revisions on the sign-off runs'
netlists and parasitics (`make checks REV=base` and `REV=final`, with
`CHECKS_FLAT_DATA=final`, in `make signoff` on commits 71a4861 and
b23270b), flat timing included: base func setup +28.8 ps and hold +2.6 ps,
final drop +10.6 ps and +8.2 ps.

Continuous integration (`.ci/run`) passed on a clean clone of commit
22cc7c3 in 34.9 minutes, with an empty HOME; the commit after it changes
this paragraph alone.

**Release 1.0** (commit 14aa7b0) stays the last release: its sign-off runs
of commit c6a9a99 on layouts 46 to 53 are recorded in
`runs/run55_release.rst`. Its RTL holds the faults mended since.

The targets of the requirements are listed below for the base revision,
with the figure measured and the run that made it. "Run 64" is the bank's
and the top's sign-off runs of section 16 of `runs/signoff.rst` (bank:
commit 6b3a828, top: commit 83f8871, layout 63) and the strip's (commit
44a4d2a, layout 57), whose figures equal those of its run 62; the base
levels' runs in `make signoff` on commit 71a4861 (section 17) gave the same
figures. Slack is at SS for setup and at FF for hold.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Clock | 0.8 ns, setup met | bank +18.5 ps, replication +5.9 ps, top +13.2 ps | 64 |
| Hold | met, 8 ps uncertainty | bank +10.7 ps, replication +5.2 ps, top +7.2 ps in func and in shift | 64 |
| Flat timing | setup and hold met across the levels | func setup +28.8 ps at SS, hold +2.6 ps at FF; shift hold +2.6 ps (sign-off netlists and parasitics) | 64, `make checks` |
| DRC, LVS, router markers | none | sign-off DRC and LVS pass at every level; 0 markers | 64 |
| Die area goals | bank 28,621, replication 20,716, top 160,122 um2 | bank 28,621 um2; replication 27,344 um2 (missed); top 167,228 um2 (missed) | 64 |
| Channels between partitions | at most 12 um | held | `make pnr-cre_top-check`, CI |
| Cells, placed | final drop's estimates: bank 47,000 (four), replication 71,000, top 33,000 | bank 79,571, replication 60,874, top 27,231 (337,558 over all levels) | 64 |
| SLVT share | at most 28% | bank 5.16%, replication 6.09%, top 9.38% | `make check-slvt` on layouts 57 and 63 |
| Static IR drop | 1.5% top + 1.5% partition | bank 0.94%, replication 0.49%, top 1.10%; top and bank together 2.02% | 64, `check-ir-split` |
| Clock slew, typical corner | at most 60 ps | bank 26.3 ps, replication 32.4 ps, top 29.3 ps | 64 |
| Port register skew | within 40 ps of the mean | bank 18.2 ps, replication 29.8 ps, top 20.3 ps | 64 |
| Round latency | at most 15 cycles | 13 cycles | 64, workload run |
| Copy rate | at least 0.95 per lane per cycle | 1.000 | 64, workload run |
| Notification rate | at least 0.95 per bank per cycle, four saturated links with uniform groups | 0.955 at the lowest bank | 64, workload run's uniform load |
| Scan chains | at most 300 flip-flops | 59, 79 and 15 chains of at most 294; every chain shifts in simulation | `make check-scan` on layouts 57 and 63 |
| Mutants | 85% of all, 70% in control | bank 25 of 30 (missed, listed) and 19 of 20; replication 30 of 30 and 20 of 20; top 26 of 30 and 17 of 20 | 64 |
| Coverage | 90% of lines and branches | bank 100.0% and 100.0%; replication 100.0% and 100.0%; top 99.6% and 99.1% | 64 |
| Power, workload run | none | bank 102.0 mW, replication 114.3 mW, top 533.9 mW | 64 |

The final drop's targets are listed below in the same way. "Run 64" is the
bank's (commit 83b1740) and the top's (commit b989c67) sign-off runs on
layout 63, and "run 60" the strip's (commit d9a2927, layout 57); the
final drop's runs in `make signoff REV=final` on commit b23270b (section
18) gave the same figures and wrote the same rows of `runs/signoff.csv`.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Clock | 0.8 ns, setup met | bank +5.3 ps, replication +4.5 ps, top +10.8 ps | 64, 60 |
| Hold | met, 8 ps uncertainty | bank +11.1 ps, replication +8.6 ps, top +8.2 ps in func and in shift | 64, 60 |
| Flat timing | setup and hold met across the levels | func setup +10.6 ps at SS, hold +8.2 ps at FF; shift hold +8.2 ps (sign-off netlists and parasitics) | 64, `make checks REV=final` |
| DRC, LVS, router markers | none | sign-off DRC and LVS pass at every level; 0 markers | 64, 60 |
| Die area goals | as the base revision | bank 28,621 um2; replication 27,344 um2 (missed); top 167,228 um2 (missed) | 64, 60 |
| Channels between partitions | at most 12 um | held, in the base revision's floorplan | `make check-same-floorplan` |
| Cells, placed | bank 47,000 (four), replication 71,000, top 33,000 | bank 90,017, replication 68,193, top 27,352 (380,176 over all levels) | 64, 60 |
| SLVT share | at most 28% | bank 7.89%, replication 8.75%, top 13.14% | `make check-slvt REV=final` on layouts 57 and 63 |
| Static IR drop | 1.5% top + 1.5% partition | bank 0.94%, replication 0.49%, top 1.14%; top and bank together 2.06% | 64, 60, `check-ir-split` |
| Clock slew, typical corner | at most 60 ps | bank 25.5 ps, replication 29.5 ps, top 28.1 ps | 64, 60 |
| Port register skew | within 40 ps of the mean | bank 19.1 ps, replication 36.5 ps, top 26.8 ps | 64, 60 |
| Round latency | at most 15 cycles | 12 cycles | 64, workload run |
| Copy rate | at least 0.95 per lane per cycle | 1.000 | 64, workload run |
| Notification rate | at least 0.95 per bank per cycle, uniform load | 0.961 at the lowest bank | 64, workload run's uniform load |
| Class copy rates (requirement 7) | seven to one within 2% | 6.987 (0.875 and 0.125 of a lane's copies) | 64, run `final` |
| Scan chains | at most 300 flip-flops | 330 chains of at most 294; every chain shifts in simulation | `make check-scan REV=final` on layouts 57 and 63 |
| Mutants | 85% of all, 70% in control | bank 26 of 30 and 18 of 20; replication 28 of 30 and 18 of 20; top 26 of 30 and 16 of 20 | 64, 60 |
| Coverage | 90% of lines and branches | bank 100.0% and 100.0%; replication 100.0% and 100.0%; top 99.6% and 99.2% | 64, 60 |
| Power, workload run | none | bank 105.5 mW, replication 112.3 mW, top 545.4 mW | 64, 60 |
| Same floorplan as the base | macros, supply straps, die, rows, pins | equal at every level | `make check-same-floorplan` on layouts 57 and 63 |
| Reset runs | every run passes | RTL and netlists, unknown and random starts: all pass | `make checks REV=final` (reset runs) on layout 63 |
| Bench, 8 lanes | every run passes | 13 of 13 pass (`make bench-final`) | `make bench-final-one` for each run, commit 750a450 |

## Closed and open

Closed:

- Specification, interface datasheet, partition interfaces, integration
  notes and the design review table (`doc/`), with rows S7 to S9 for the
  final drop's area, the strip's outline and the clock plan. The datasheet
  and the specification describe the block as built, its limits included.
- Murphi models of the barrier protocol and the bank pipeline (`make model`,
  outside CI).
- RTL of all three levels in both revisions, at 8 copy lanes, with these
  mends:
  - A descriptor's job entry counts in its group's idle query only once
    stage B3 has kept the descriptor (commit 750a450), so a disabled
    group reads idle while its descriptors are dropped.
  - A core reset no longer rewrites the register bridge's answer after its
    acknowledge, and a TABLE_CMD write that has reached its bank completes
    without `pslverr` (it ended with `pslverr` high in 11 of 11 trials
    before). The result words now change only together with the
    acknowledge, so the mixed `prdata` bits that a reset could return with
    `pslverr` low, which came from the same rewrite, cannot arise; no run
    shows a read completing normally across a reset.
  - A pick that is not taken is held until it is, and in the final drop the
    last class-0 job entry is kept for the picker while a class-0 group is
    ready, so a ready group is issued within a bound while descriptors or
    other groups keep its bank busy (the fair issue that opens the stall run, parts A to C,
    which failed before in both revisions).
  - Finished barrier jobs report to the scheduler in turn, where a higher
    entry could wait as long as lower ones finished.
  - Each ingress link keeps a pool of 16 word entries shared by its banks
    (commit a3690ce), so a stalled bank no longer stops a link's words for
    the other banks: the uniform load's lowest bank reads 0.955
    notifications per cycle at sign-off (0.754 before).
- Testbench and reference model: twelve runs at 8 lanes in the base
  revision and thirteen in the final drop (`make bench`, `make
  bench-final`), with checks of the table write at a core reset, the
  uniform ingress load, fair issue and bitmap accesses against picks (the
  last part of reset_apb, which the planted fault `pick_stall_dropped`
  fails again), a disabled group's state under streams of its descriptors
  (reconfig), and a generator that sends no word whose meaning depends
  on the order of words of different links (`doc/verification.rst`).
- Synthesis of every level in both revisions, each netlist proved equal to
  its RTL in functional mode (`runs/synthesis.rst`).
- Layout of every level of both revisions to GDS with 0 markers (banks and
  tops run 63, strip run 57), the top with late changes that step the
  strip's clock pin by trial, repair hold at the clocked inputs from the
  die's mean clock arrival, which flat timing takes as the ports' reference,
  buffer input ports meeting logic and delay the APB chain's scan input. In
  the final drop they may also delay the banks' clock pins (none in run 63)
  and build the clocked input paths from SLVT cells
  (`flow/cre_top/eco.tcl`). The final drop's delay of the egress credit
  registers' clocks, which layout run 63 no longer needs, is parked in
  `flow/cre_top/parked/credit_clocks.tcl`, outside the build and
  continuous integration; it runs at commit b6d9138.
- Clock plan of the die: each buffer in front of a partition's clock pin is
  chosen by trial from a list, so partitions early at SS and on time at FF
  align (base top within 6.0 ps at SS and 12.1 ps at FF before routing,
  run 63).
- Reset runs of both revisions on their own RTL and netlists: the make
  include now follows `REV`, and the final drop's runs, which had simulated
  the base revision in every earlier final-drop target, pass
  (`make xcheck-rtl xcheck-gates xcheck-random REV=final`).
- Timing exceptions inside one clock: each has a proof or an assertion
  named beside it, and each assertion fails on a planted fault (`make
  exceptions`, in CI). The final drop's proof of the unused `scan_in` now
  runs on its own laid-out netlists (`make exceptions REV=final`).
- Hand-off views of both revisions from runs 57 (strip) and 63 (banks and
  tops) (`make views REV=base` or `REV=final`), with the LEF and Liberty
  under 6 MB committed in `views/`.
- Own checks, each shown to fail on a bad input (see Checks below); `make
  checks` fails on a miss that `signoff/pending` does not list.

Open (each is a row of `signoff/pending` with its figure):

- `cre_replication:goals:die_area_um2` and `cre_replication-final:...`: the
  strip is 27,344 um2 against at most 20,716 um2. Three trials at 54.0 um
  left 36% to 56% of the die over what detailed routing can fill at global
  route, against 16% at 71.28 um (`runs/run38_strip_outline.rst`). Meeting
  it needs another placement of the queue memories against the banks' lane
  pins.
- `cre_top:goals:die_area_um2` and `cre_top-final:...`: the die is 167,228
  um2 against at most 160,122 um2, since its height follows the strip's.
- `cre_bank:mutants:all`: the base revision's bank catches 25 of 30 mutants
  against 26 on the kept-bit RTL; survivor 19, the reset value of a job
  entry's kept bit, no output can see, and the other four cannot be reached
  through the block's ports (`doc/verification.rst`, section 3.8).

Open without a row:

- The final run fails at 4 and 2 copy lanes (`make bench-final-lanes`,
  `doc/verification.rst`, section 2.5): its per-link class checks were
  written for 8 lanes, and the bench sends notifications that take the
  epoch to have advanced once a release is seen at the egress, which the
  bank reaches a few cycles later (a probe at stage B2 shows the drop). The
  block ships at 8 lanes.
- The mutant and coverage figures of `doc/verification.rst`, sections 3.1
  to 3.7, are from the bench before its later runs; runs 60, 62 and 64 give
  those of both revisions, and section 3.8 the banks' draws on the kept
  bit.
- The final drop's mutant checks of the strip and the top hold the lane
  buffer (`cre_repl_lane_buffer`) as written, with no mutant in it
  (`[[mutants.keep]]`): the check's own netlist of its class order lists
  holds 128 part-selects with a negative signed base, which the bench's
  simulator computes wrongly, so every run failed there with no mutant on.

Known limits, which no check judges and which have no row:

- The runs do not write every header of a bank before its first traffic,
  as the datasheet asks of software; they write, and check that they have
  written, every header and bitmap that they read.
- The bench check of each level's sign-off asks for 40 s; with the new
  runs the design descriptions' runs take longer (`doc/verification.rst`,
  section 2.6), which slows the gate and mutant checks without failing
  them.
- Job entries 12 to 15 are not reached by the idle-bit check, and a group's
  epoch after a disabling header write with another epoch is not defined
  by the datasheet; the runs make no such write.
- Two of the exception checks' planted faults (the forcing gate on one
  ingress ready, and on `pready`) pass, since the synchronous reset alone
  meets the bounds; the case values on the partitions' `scan_out` pins at
  the top have no proof.
- The top's layout is sensitive to small changes of its inputs: the final
  drop's tree came out with a weak trunk once the bank's views changed
  (run 57), as case values once moved it (run 49), and in run 59 a lower
  placement density left the strip's clock offset larger at FF than at SS,
  which the clock plan cannot mend, while the first base placement routed
  only after the channel entrances were kept free of cells. In run 63 the
  bank's new timing views alone took the routed tops' egress setup from
  about +5 ps to -20 and -7 ps before the strip's clock step.
- The clock plan aligns the partitions with the top on placement wires.
  Routed, the strip came out about 6 ps later at SS than planned (run 63),
  and the finish stage's trials on the extracted wires then move it; they
  choose among a fixed list of cells, and a routed tree that moves further
  than the list reaches leaves the strip's egress outputs or the clocked
  inputs short.
- The GDS rule goes by file dates, and a stream carries the time at which
  it was written: a partition's stream written again, even from the same
  layout, is a file that its sign-off run has not judged
  (`runs/run61_final_port_hold.rst`, section 4; it happened again in run
  63, section 4 of its record).
- The scan shift check writes each level's netlist into one folder for
  both revisions, so two checks started at once spoil each other; run one
  revision at a time (run 63).
- The exception check's bad netlists name the first flop of a chain, and a
  new layout can stitch the chains anew (run 63 moved the bank's head of
  chain 54, and continuous integration failed until the name followed).

## Checks

The project's own checks cover what the sign-off command does not measure.
Each has a target that runs it on a bad input, where it must fail.

| Check | Target | What it does |
|---|---|---|
| Floorplan and scan targets | `make pnr-LEVEL-check` | utilization, channels, keep-outs, pin sides, macro orientation, chains, routing layers and the M7 reservation |
| Stage gate | `make pnr-LEVEL-gate` | unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, unrouted nets, router markers and negative slack, each against `signoff/pending` |
| Scan shift | `make check-scan` | writes each level's netlist from its layout and shifts a random stream through every chain with scan_en and test_mode high; each scan output must return its input after exactly the chain's length, inverted where the length is odd |
| SLVT share | `make check-slvt` | SLVT cells at most 28% of the standard cells, fill, decap and taps left out |
| Drop split | `make check-ir-split` | each level's worst static drop per rail from the sign-off run, at most 1.5% in a partition and in the top, and 3% together |
| Reset runs | `make xcheck` | the RTL and the synthesized netlists, started unknown or from seeded random values in every flop and memory: each reset alone after the other domain, both together, under traffic, and swept over every core cycle of an access; no ready, valid, interrupt or error output may be unknown after reset, no port may take a transfer in reset, and accesses must end as the datasheet says |
| Timing exceptions | `make exceptions` | an equivalence proof that no flop takes `scan_in` with `scan_en` low, and testbench assertions for the reset bounds and the forced ready, valid and `pready` outputs |
| Open items | `make checks` | runs every own check, and fails on a miss without its row in `signoff/pending` and on a row whose check passes |
| Flat timing | `make flat-timing-routed`, `make flat-timing` | the top's netlist linked with each partition copy's netlist and parasitics, both modes, SS and FF, one session each; from the finished layouts' own extraction, or from the sign-off runs' netlists and parasitics |
| Outline fit | `make -f scripts/checks.mk check-outline-fit`, `check-outline-step` | both revisions' synthesized netlists in the frozen partition outlines, cells and macros over the core with the taps' share; the final drop at most 63% in the bank and 57% in the replication, and at most 4 and 6 points over the base |
| Same floorplan | `make check-same-floorplan` | the final drop's routed DEF of each level against the base's: macro places and orientations, supply wiring and pins, die and rows |
| Equivalence of the layout | `make equivalence-layout-LEVEL` | the last netlist of the layout flow, without fill and taps, against the RTL |

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface datasheet, partition interfaces, integration notes, design review, model checking, verification plan |
| `rtl/` | the RTL, one module per file; `rtl/macros/` holds the simulation models of the two SRAM macros |
| `tb/`, `model/` | the self-checking testbench, its reference model and the reset bench |
| `murphi/` | Murphi models of the barrier protocol and the bank pipeline (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`), and the base revision's tie-offs at the top |
| `flow/` | the layout flow: setup, floorplan, clock and ECO files per level, driven by make, and the GDS stream script |
| `signoff/`, `designs/`, `design.json` | sign-off configurations, locked limits and the list of open items (`signoff/pending`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions (`tools/README.rst`) |
| `runs/` | run table, run records, sign-off excerpts, synthesis counts and layout pictures |
| `scripts/`, `tests/` | the project's own checks and their bad inputs |

## Building and testing

The project needs the installed tools listed in `tools/README.rst` and the
sign-off command `signoff`, which is the project's sign-off. `build/` is
created by make (on a development machine it is a link to a cache folder).

| Command | What it does |
|---|---|
| `make ci` | the test command: what continuous integration runs (`.ci/run`): function checks at every level with mutants at the top, synthesis and layout of every level to GDS, the stage gate, the floorplan, scan shift, SLVT, reset and exception checks with their bad inputs, the equivalence of every laid-out netlist and the early constraint checks |
| `make views REV=base` | hand-off views of one revision, `make views-keep` copies the small ones to `views/` |
| `make signoff REV=final` | the layouts of both revisions, then the views and whole sign-off runs of the final drop and the own checks (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make bench` | every testbench run in the simulator |
| `make model` | the Murphi models (needs the Debian package rumur) |
| `make synth` | synthesis of every level in both revisions |
| `make layout` | every level of the base revision to GDS (`REV=final`: the final drop) |
| `make checks` | the own checks on the layouts of the revision that `REV` names; the floorplan comparison reads both revisions |
| `make signoff` | the layouts of both revisions, since the own checks compare their floorplans, then the base revision's views, the sign-off command on each of its levels, one at a time, and the own checks |

The final drop is built from the same sources with the define
`CRE_FINAL_DROP` (`REV=final`).
