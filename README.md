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
the west column (layout run 46).

## Status

Two revisions share one floorplan: the base revision and the final drop
(`CRE_FINAL_DROP`), which adds a strict-priority class for barrier traffic.
Both are laid out to GDS at every level without a router marker, and flat
timing across the levels passes for both.

**Release 1.0** is tagged `v1.0`. Its figures come from the release
sign-off runs of commit c6a9a99 (`runs/run55_release.rst`): `make signoff
REV=base` and `REV=final` with `SIGNOFF_FLAGS="--release -j 12"` on a clean
checkout, after a clean rebuild of every layout on a new machine that
reproduced the committed views byte for byte. The later commits change the
README, the documents and the run records only.

| Level | Base revision | Final drop |
|---|---|---|
| `cre_bank` | SIGNOFF PASS | SIGNOFF PASS |
| `cre_replication` | SIGNOFF FAIL on its outline goal alone | SIGNOFF FAIL on its outline goal alone |
| `cre_top` | SIGNOFF FAIL on its outline goal and its check of levels, which fails only on the strip's verdict | SIGNOFF FAIL on its outline goal and its check of levels, which fails only on the strip's verdict |

**The strip and the top of both revisions are not signed off.** Their
outline goals are missed (`signoff/pending`): the strip keeps 383.616 x
71.28 um against the 54.0 um of the specification's 51%, because no trial
at 54.0 um came near a routable strip (`runs/run38_strip_outline.rst`), and
the die's height follows the strip. Every other check of every level
passes. The release goes on from these routed databases: runs 46 (base
partitions), 48 (base top), 51 (final strip), 52 (final bank) and 53 (final
top, after a scripted ECO), rebuilt as run 55 by `make layout REV=base` and
`make layout REV=final`.

Continuous integration (`.ci/run`) passed on a clean clone of commit
05588ae in 35 minutes on the new machine, beside a 4-thread mutant check;
commit c6a9a99 after it adds the bench's aimed checks of section 3.7 of the
verification plan, whose bench checks passed at both tops and whose
function checks ran again in the release runs.

**RTL freeze** is declared at commit c072de8. The base revision's RTL is
the same in every later commit, and its synthesized netlists are the same
byte for byte. Three later changes touch the final drop alone: its bank's
lane queues became tag lists over one slice store (commit 37d355f), its
replication reads the granted slot after the grant and grants an idle
class from the input register (commit 03b4829), which cut its standard
cells from 10,752 to 8,687 um2 and closed design review S6, and its bank
picker keeps class 0's turn until a class 0 pick is taken (commit
6e1ea96, `runs/run52_final_picker.rst`), which took the picker's class
ratio with job entries short from 11.000 to 7.000.

The targets of the requirements are listed below for each revision, with
the figure measured and the run that made it. "Run 55" is the release
sign-off of commit c6a9a99 (`runs/run55_release.rst`), on layout runs 46
and 48 for the base revision and 51 to 53 for the final drop; slack is at
SS for setup and at FF for hold.

Base revision:

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Clock | 0.8 ns, setup met | bank +8.8 ps, replication +5.9 ps, top +9.2 ps | 55 |
| Hold | met | bank +10.5 ps, replication +5.2 ps, top +7.6 ps in func and +2.5 ps in shift | 55 |
| Flat timing | setup and hold met | func setup +16.4 ps, hold +2.8 ps; shift hold +2.6 ps (sign-off netlists and parasitics) | 55, `make checks` |
| DRC, LVS, router markers | none | sign-off DRC and LVS pass at every level; 0 markers | 55 |
| Die area goals | bank 28,621, replication 20,716, top 160,122 um2 | bank 28,621 um2 (59.38% utilization); replication 27,344 um2 (missed); top 167,228 um2 (missed) | 55, `check-outline-fit` |
| Channels between partitions | at most 12 um | held | `make pnr-cre_top-check`, CI |
| Cells, placed | final drop's estimates: bank 47,000 (four), replication 71,000, top 33,000 | bank 80,198, replication 60,874, top 22,377 (the flow's count at the end of layout) | 55 (layout) |
| SLVT share | at most 28% | bank 5.51%, replication 6.09%, top 12.64% | 55, `make check-slvt` |
| Static IR drop | 1.5% top + 1.5% partition | bank 0.94%, replication 0.49%, top 1.10%; top and bank together 2.03% | 55, `check-ir-split` |
| Clock slew, typical corner | at most 60 ps | bank 33.8 ps, replication 32.4 ps, top 27.8 ps | 55 |
| Port register skew | within 40 ps of the mean | bank 21.8 ps, replication 29.8 ps, top 14.0 ps | 55 |
| Round latency | at most 15 cycles | 12 cycles | 55, workload run |
| Copy rate | at least 0.95 per lane per cycle | 1.000 | 55, workload run |
| Notification rate | at least 0.95 per bank per cycle | 0.981 | 55, workload run |
| Scan chains | at most 300 flip-flops | 59, 79 and 15 chains of at most 240; every chain shifts in simulation | 55, `make check-scan` |
| Mutants | 85% of all, 70% in control | bank 26 of 30 and 19 of 20; replication 30 and 20; top 26 and 17 | 55 |
| Coverage | 90% of lines and branches | bank and replication 100% and 100%; top 99.6% and 99.0% | 55 |
| Power, workload run | none | bank 102.3 mW, replication 114.2 mW, top 532.2 mW | 55 |

Final drop:

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Clock | 0.8 ns, setup met | bank +9.9 ps, replication +4.5 ps, top +2.3 ps | 55 |
| Hold | met | bank +8.1 ps, replication +8.6 ps, top +8.0 ps in func and in shift | 55 |
| Flat timing | setup and hold met | func setup +8.2 ps, hold +7.0 ps; shift hold +7.0 ps (sign-off netlists and parasitics) | 55, `make checks` |
| DRC, LVS, router markers | none | sign-off DRC and LVS pass at every level; 0 markers | 55 |
| Cells, placed | bank 47,000 (four), replication 71,000, top 33,000 (estimates) | bank 89,651, replication 68,193, top 22,530 | 55 (layout) |
| Same floorplan as the base | macros, supply straps, die, rows, pins | equal at every level | 55, frozen check and `check-same-floorplan` |
| Utilization | bank at most 63%, replication at most 57% | bank 62.45%, replication 41.03% in the present outline | 55, `check-outline-fit` |
| Die area goals | as the base | as the base: replication and top missed | 55 |
| SLVT share | at most 28% | bank 5.02%, replication 8.75%, top 8.47% | 55, `make check-slvt` |
| Scan chains | at most 300 flip-flops | 59, 79 and 15 chains of at most 240; every chain shifts in simulation | 55, `make check-scan` |
| Static IR drop | 1.5% top + 1.5% partition | bank 0.94%, replication 0.49%, top 1.13% | 55, `check-ir-split` |
| Clock slew, typical corner | at most 60 ps | bank 26.1 ps, replication 29.5 ps, top 32.8 ps | 55 |
| Port register skew | within 40 ps of the mean | bank 19.5 ps, replication 36.5 ps, top 15.6 ps | 55 |
| Round latency | at most 15 cycles | 11 cycles; a priority round while class 0 holds a port 11 cycles | 55, workload and final runs |
| Copy rate | at least 0.95 per lane per cycle | 1.000 | 55, workload run |
| Notification rate | at least 0.95 per bank per cycle | 0.987 | 55, workload run |
| Onebank, held lane | 0.98 copies per lane and cycle, 0.25 | 1.000 and 0.250 | 55, onebank and final runs |
| Class ratio | 7 to 1 within 2% | 7.013; one bank 6.979; picker 7.000 with job entries free and short | 55, final run |
| Mutants | 85% of all, 70% in control | bank 27 of 30 and 19 of 20; replication 28 and 17 (lane buffer kept as written); top 26 and 16, lane buffer kept | 55 |
| Coverage | 90% of lines and branches | bank and replication 100% and 100%; top 99.6% and 99.1% | 55 |
| Power, workload run | none | bank 105.0 mW, replication 112.1 mW, top 540.6 mW | 55 |

## Closed and open

Closed:

- Specification, interface datasheet, partition interfaces, integration
  notes and the design review table (`doc/`), with rows S7 to S9 for the
  final drop's area, the strip's outline and the clock plan.
- Murphi models of the barrier protocol and the bank pipeline (`make model`,
  outside CI).
- RTL of all three levels in both revisions, at 8 copy lanes, frozen.
- Testbench and reference model: all twelve runs pass in the sign-off
  command's bench check at every level, with every memory started from
  seeded random contents and every header and bitmap that a run reads
  written by it; the idle-bit checks follow the state read. The final
  drop passes all thirteen runs of `make bench-final`.
- Synthesis of every level in both revisions, each netlist proved equal to
  its RTL in functional mode (`runs/synthesis.rst`).
- Layout of every level to GDS with 0 markers, each laid-out netlist
  proved equal to its RTL (`make equivalence-layout-LEVEL`, in CI).
- Clock plan of the die: flat timing passes (`runs/run39_clock_plan.rst`);
  no buffer chain in front of an output port holds more than one delay
  cell, where run 35 had about 190 ps of them on one port.
- Hold at every level's own sign-off of at least 5 ps in functional mode
  (base: bank +10.5 ps, replication +5.2 ps, top +7.6 ps, run 55).
- Reset runs: each reset alone after the other domain, both together,
  under traffic with an access in the first cycle after each release,
  swept over every core cycle of an access, and from random start states,
  each with a planted fault that fails it (`make xcheck`, in CI).
- Timing exceptions inside one clock: each has a proof or an assertion
  named beside it, and each assertion fails on a planted fault (`make
  exceptions`, in CI).
- The final drop fits its outline with room (design review S7), and S6 is
  closed in it. It is laid out in the base floorplan (runs 47 and 51) at
  every level without a marker, and its floorplan equals the base's (`make
  check-same-floorplan`: macros, supply straps, die and rows).
- Sign-off configurations of the final drop (`signoff/LEVEL-final.toml`),
  whose bench passes all twelve runs. The final run now also checks one
  bank's class ratio, the drains after a credit reload, the picker's
  ratio, a priority round's latency while class 0 holds a port (design
  review S5, 11 cycles against 15) and a full class 0 half with priority
  traffic on its lane (R2), and every final-drop run checks that no issue
  of a group follows while a copy of its earlier issue is still held (R2).
  Planted faults: the every-eighth grant removed from the drain, the lane
  emitter or the picker, and a job ended at emission, each fail it.
- Hand-off views of both revisions (`make views REV=base` or `REV=final`),
  with the LEF and Liberty under 5 MB committed in `views/` and compared
  with a fresh build by sign-off (`doc/integration.rst`).
- Planted faults of the design's own hazards: the B2 bypass removed, the
  job tag's barrier bit ignored, the picker's stall on a bitmap access
  dropped and an enable write that keeps old counts each fail a bench run
  (`[[fault]]` entries of the bank's configuration), and the final drop's
  every-eighth lane grant removed fails its class run.
- Own checks, each shown to fail on a bad input (see Checks below); `make
  checks` fails on a miss that `signoff/pending` does not list.
- The final top's last setup miss (-0.97 ps on one ingress path at its own
  sign-off on run 52) is mended by a scripted ECO in the finish stage
  (`flow/cre_top/eco.tcl`, layout run 53), which steps a delay cell down
  where hold allows.
- The final drop's picker keeps class 0's turn while job entries are short
  (layout run 52): the final run now checks the picker's ratio with entries
  free and short (7.000 both), and the final bank's mutant score rose from
  24 to 27 of 30 with runs aimed at its survivors.
- The final top's mutant score: the reset_core and errors runs now aim at
  the two survivors that no run reached (a link's credit reload term of
  its dropped-credit flag, and a group's epoch-loaded flag set in every
  cycle), and the check catches 26 of 30 (`doc/verification.rst`, section
  3.7). Its row in `signoff/pending` is removed.
- Release runs of both revisions from a clean checkout (`make signoff` with
  `--release`, run 55), on layouts rebuilt from scratch on a new machine,
  which gave the committed views of both revisions byte for byte.

Open (each is a row of `signoff/pending` with its figure):

- `cre_replication:goals:die_area_um2` and `cre_replication-final:...`: the
  strip is 27,344 um2 against at most 20,716 um2. Three trials at 54.0 um
  left 36% to 56% of the die over what detailed routing can fill at global
  route, against 16% at 71.28 um (`runs/run38_strip_outline.rst`). Meeting
  it needs another placement of the queue memories against the banks' lane
  pins.
- `cre_top:goals:die_area_um2` and `cre_top-final:...`: the die is 167,228
  um2 against at most 160,122 um2, since its height follows the strip's.

Open without a row:

- The release bars of the strip and the top of both revisions, which fail
  on the open outline goals above (and the top's check of levels on the
  strip's verdict).
- At 4 and 2 copy lanes the final drop's runs `final` (both counts) and
  `random-2` (4 lanes) fail (`make bench-final-lanes`, listed misses in
  `doc/verification.rst`, section 2.5). Two faults of the RTL are behind
  them. The job table reports finished barrier jobs lowest entry first, so
  a higher entry can wait 1,736 cycles for its report while its group stays
  at its old epoch (both revisions, not reached by any run at 8 lanes). In
  the final drop a class 0 pick can lose the last of its 12 entries to a
  waiting descriptor in every cycle (random-2). A round-robin report cuts
  the waits to 12 cycles, but its layout trial (run 54) stopped in the base
  top's clock plan, so neither fault is mended in this release. The block
  ships at 8 lanes, where every run of both revisions passes.
- The final drop's mutant checks of the strip and the top hold the lane
  buffer (`cre_repl_lane_buffer`) as written, with no mutant in it
  (`[[mutants.keep]]`): the check's own netlist of its class order lists
  holds 128 part-selects with a negative signed base, which the bench's
  simulator computes wrongly, so every run failed there with no mutant on.
  Those lists are judged only by the runs and by one planted fault
  (`doc/verification.rst`, section 3.6). The base revision's checks still
  draw mutants in the lane buffer. The check was tried again with the
  sign-off command at 1.6d without the keep entry, and failed as before.

Known limits, which no check judges and which have no row:

- The runs do not write every header of a bank before its first traffic,
  as the datasheet asks of software; they write, and check that they have
  written, every header and bitmap that they read.
- The final drop's twelve sign-off runs took 40.9 s at the bench check,
  above the 40 s that it asks for, which slows its gate and mutant checks
  without failing them; the base revision's took 30.8 s
  (`doc/verification.rst`, section 2.6).
- Job entries 12 to 15 are not reached by the idle-bit check, and a group's
  epoch after a disabling header write with another epoch is not defined
  by the datasheet; the runs make no such write.
- Surviving mutants of the bank (4 of 30) and the top (4 of 30) are argued
  equivalent or untestable from the datasheet in `doc/verification.rst`,
  section 3.
- The base top's least hold in shift mode is +2.5 ps at FF at its own
  sign-off (run 55), and flat timing's +2.6 ps.
- A core reset that falls while the APB side samples the bridge's result
  can in silicon return mixed `prdata` bits with `pslverr` low; simulation
  cannot show it.
- Two of the exception checks' planted faults (the forcing gate on one
  ingress ready, and on `pready`) pass, since the synchronous reset alone
  meets the bounds; the case values on the partitions' `scan_out` pins at
  the top have no proof.
- The top's layout is sensitive to small changes of its inputs: case
  values on pins without timing arcs moved its placement enough that the
  clock tree came out 58 ps shorter and the clock plan could not align the
  partitions (run 49). Those case values are read by sign-off alone.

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
| `make signoff REV=final` | the layouts, views and whole sign-off runs of one revision, then the own checks (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make bench` | every testbench run in the simulator |
| `make model` | the Murphi models (needs the Debian package rumur) |
| `make synth` | synthesis of every level in both revisions |
| `make layout` | every level of the base revision to GDS |
| `make checks` | the own checks on the layouts |
| `make signoff` | every level rebuilt, then the sign-off command on each, one at a time, and the own checks |

The final drop is built from the same sources with the define
`CRE_FINAL_DROP` (`REV=final`).
