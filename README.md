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
the west column (layout run 22).

## Status

This is the first full pass of the base revision. Every level is routed
without a router marker and streamed to GDS, and the laid-out netlists are
proved equal to the RTL. It is **not signed off**: the top level misses
setup on its port paths, and no level has a whole sign-off run that ends in
SIGNOFF PASS. The RTL is **not frozen**, since the top's port paths call for
an RTL change (see Open).

The layout figures come from layout runs 20 (partitions) and 22 (top) (`runs/`), made with the
flow and RTL of the commit that holds this README; the sign-off figures come
from the runs named in `runs/signoff.rst`. The top's figure depends on
how its partitions' views were written: two layouts with this flow on clean
checkouts, by continuous integration, both read -138 ps at the top on the
same port paths, against -57.9 ps in run 22, whose bank views were written
with four threads in place of six.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Clock | 0.8 ns | routed, flow's extraction, SS: bank +10.6 ps, replication -0.1 ps, top -57.9 ps; hold at FF +10.7, +8.1 and +10.0 ps | runs/run18_top_routing.rst, runs/table.rst |
| Sign-off slack | setup and hold met | bank (run 18) setup and hold met, 36 of 36 items; replication (run 20) setup -14 ps at 128 lane copy inputs, hold met; top (run 22) setup -61 ps on the credit ports into the replication | runs/signoff.rst |
| Router markers | none | 0 at every level | runs 20 and 22 |
| Cells, final drop | bank 47,000, replication 71,000, top 33,000 | bank 81,525, replication 62,945, top 9,747 (synthesis) | runs/synthesis.rst |
| Utilization, base | banks 59%, replication 51% | bank 65.3%, replication 49.9% (routed, cells, taps and macros over the core); outlines 186.6 x 153.4 um and 383.6 x 71.3 um, die 411.3 x 406.6 um | run 20 |
| Channels between partitions | at most 12 um | held by the floorplan check | `make pnr-cre_top-check` |
| SLVT share | at most 28% | 4.8% (bank), 6.1% (replication), 6.6% (top) | `make check-slvt`, run 20 |
| Static IR drop | 1.5% top + 1.5% partition | bank 0.94% (VDD) and 0.89% (VSS), run 18; replication 0.40% on both, run 20; top not measured (its power check stopped on a configuration entry, removed since) | runs/signoff.rst |
| Round latency | at most 15 cycles | 12 cycles | bench, workload run |
| Copy rate | at least 0.95 per lane per cycle | 1.000 | bench, workload run |
| Notification rate | at least 0.95 per bank per cycle | 0.981 | bench, workload run |
| Scan chains | at most 300 flip-flops | 59, 79 and 15 chains; every chain shifts in simulation | `make check-scan` |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 13 of 20 in control | doc/verification.rst, section 3.1 |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.0% of branches | doc/verification.rst, section 3.2 |
| Flat timing | setup and hold met | func SS: setup -36.3 ps, hold +11.6 ps; FF hold +3.4 ps; shift met | runs/signoff.rst, section 4 |

## Closed and open

Closed:

- Specification, interface datasheet, partition interfaces, integration
  notes and the design review table (`doc/`).
- Murphi models of the barrier protocol and the bank pipeline (`make model`,
  outside CI).
- RTL of all three levels in both revisions, at 8 copy lanes.
- Testbench and reference model: all twelve runs pass in the sign-off
  command's bench check.
- Synthesis of every level in both revisions, each netlist proved equal to
  its RTL in functional mode (`runs/synthesis.rst`).
- Layout of every level to GDS: floorplan, power grid, scan swap and
  stitching, clock trees, global and detailed routing, fill, partition views
  written one corner a session, and the GDS stream with the cells' layouts.
  Each level routes without a marker and its laid-out netlist is proved
  equal to its RTL (`make equivalence-layout-LEVEL`).
- Own checks, each shown to fail on a bad input: floorplan and scan targets,
  scan shift through every chain, SLVT share, drop split between levels,
  four-state reset runs and flat timing (see Checks below).

Open (each is a row of `signoff/pending` with its figure, where the sign-off
command judges it):

- Top port paths miss setup by up to 58 ps on the credit ports into the replication (run 22). The top's
  registers sit about 600 ps deep in the clock tree, balanced against the
  partitions, and the derates take a tenth of that from every port path;
  the ingress words pass five gates before their first register. The cure
  is a register on each ingress word at the port and the strip's egress and
  credit registers at its east edge, an RTL change that is not made yet, so
  RTL freeze is not declared (`runs/run18_top_routing.rst`).
- Clock slew at the typical corner: 46 of 11,798 bank registers see 63 ps
  against 60 after routing (sign-off of run 18's bank).
- Whole sign-off runs: the bank's whole run on run 18 was stopped by the
  machine's memory limit after 90 minutes, before its DRC and mutant checks,
  with everything else listed in `runs/signoff.rst`; the replication's whole run on run 20 was stopped after 42 minutes to make room for the top's, before its clock, gate-level simulation, mutant and DRC checks; the top's whole run on run 22 ended with SIGNOFF FAIL: beside stale rows of the open list, it failed setup (-61 ps on the credit ports), the reset reaching clock-gate enables, the partitions' missing runs (levels) and the record check, which needs a run with `--record`. In its DRC, LVS, routing, grid and gate-level checks every item passed but a stale row of the open list. No partition has a whole run that ends in a verdict.
- Mutants: 25 of 30 and 13 of 20 in control logic are caught, against 26 and 14. The survivors that a test can reach sit in the scheduler state of single groups (`doc/verification.rst`, section 3.1).
- Cell counts are above the estimates: the bank has 81,525 cells in the
  final drop against 47,000, because it holds 256 group states in
  flip-flops; its outline is therefore 186.6 x 153.4 um against the planned
  165 x 135 um, and the die 411 x 407 um against 380 x 370 um. The final
  drop's area has not been checked against the base outlines yet.
- Final drop: one class alone from one bank fills 0.800 of a lane, since four
  credits of a class cover four of the five cycles of the credit loop
  (`doc/design_review.rst`, S6).
- The reset run from an unknown state fails when `rst_n` alone is applied:
  the APB side stays unknown and reaches the core through the bridge. The
  interface datasheet (section 7.3) now requires both resets at power-up;
  the run stays in `make xcheck` as a listed miss and is left out of CI.
- Coverage is measured by the sign-off command's coverage check but does not
  join CI until RTL freeze.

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
| Reset from an unknown state | `make xcheck` | the RTL and the synthesized netlists start unknown; after each reset and both, no ready, valid, interrupt or error output may be unknown |
| Flat timing | `make flat-timing-routed`, `make flat-timing` | the top's netlist linked with each partition copy's netlist and parasitics, both modes, SS and FF, one session each; from the finished layouts' own extraction, or from the sign-off runs' netlists and parasitics |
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
| `make ci` | the test command: what continuous integration runs (`.ci/run`): function checks at every level with mutants at the top, synthesis and layout of every level to GDS, the stage gate, the floorplan, scan shift, SLVT and reset checks with their bad inputs, the equivalence of every laid-out netlist and the early constraint checks |
| `make bench` | every testbench run in the simulator |
| `make model` | the Murphi models (needs the Debian package rumur) |
| `make synth` | synthesis of every level in both revisions |
| `make layout` | every level of the base revision to GDS |
| `make checks` | the own checks on the layouts |
| `make signoff` | every level rebuilt, then the sign-off command on each, one at a time, and the own checks |

The final drop is built from the same sources with the define
`CRE_FINAL_DROP` (`REV=final`).
