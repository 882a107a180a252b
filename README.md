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
the west column (layout run 33).

## Status

This is the second pass over the base revision. Every level is routed
without a router marker and streamed to GDS, and the laid-out netlists are
proved equal to the RTL. It is **not signed off**: no level has a whole
sign-off run that ends in SIGNOFF PASS (see Open).

The present layout is run 33, which rebuilt run 20's partitions and run
27's top cell for cell from the flow of the commit that holds this README.
The layout figures come from it (`runs/table.rst`,
`runs/run24_port_paths.rst`); the sign-off figures come from the runs named
in `runs/signoff.rst`. Continuous integration passed on a clean clone of
commit 2b89398 in 29 minutes; the commits after it change records,
documents and the list of open items only.

**RTL freeze** is declared at commit c072de8: the RTL of both revisions is
the same in every later commit. The changes before it were the ones that
the first pass's sign-off runs called for: the core reset passes one
register after its synchronizer, so that no clock gate sees the reset pin
through the synchronizer's test bypass, and the credit returns are
registered at the block's ports. Egress registers at the ports were tried
and taken out again (no room at the east edge, run 32). The outlines are
fixed in `flow/cre_bank/setup.tcl` and `flow/cre_replication/setup.tcl`
at the values that the base netlists gave in run 20. The final drop's bank
does not fit its outline by the measure that sized it (64.72% against
63%), which is open below; a later RTL change of the final drop's lane
queues can rest on that check's failure.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Clock | 0.8 ns | routed, flow's extraction, SS: bank +10.6 ps, replication -0.1 ps, top +0.6 ps; hold at FF +10.7, +8.1 and +8.2 ps | run 33 |
| Sign-off slack | setup and hold met | bank (run 20) setup and hold met, 36 of 36 items; replication (run 33) setup -14 ps at 128 lane copy inputs, hold met; top (run 33) functional setup +0.025 ps and hold met, shift-mode output hold -261 ps at scan_out[6] | runs/signoff.rst |
| Router markers | none | 0 at every level | run 33 |
| Cells, final drop | bank 47,000, replication 71,000, top 33,000 | bank 81,525, replication 62,945, top 9,747 (synthesis) | runs/synthesis.rst |
| Utilization, base | banks 59%, replication 51% | bank 59.38%, replication 38.35% (synthesized netlists in the frozen outlines, cells and macros over the core with the taps' share); routed 65.3% and 49.9% | `make -f scripts/checks.mk check-outline-fit`, run 33 |
| Utilization, final drop | bank at most 63%, replication at most 57% | bank 64.72% (fails), replication 48.65% | `check-outline-fit` |
| Channels between partitions | at most 12 um | held by the floorplan check | `make pnr-cre_top-check` |
| SLVT share | at most 28% | 4.8% (bank), 6.1% (replication), 6.6% (top) | `make check-slvt`, run 20 |
| Static IR drop | 1.5% top + 1.5% partition | bank 0.94% (VDD), run 20; replication 0.40%, run 20; top 0.51%, run 33 | runs/signoff.rst |
| Clock slew, typical corner | at most 60 ps | bank 68.5 ps at 13 registers (run 20; 61.5 ps on run 29's tree) | runs/signoff.rst |
| Round latency | at most 15 cycles | 12 cycles | bench, workload run |
| Copy rate | at least 0.95 per lane per cycle | 1.000 | bench, workload run |
| Notification rate | at least 0.95 per bank per cycle | 0.981 | bench, workload run |
| Scan chains | at most 300 flip-flops | 59, 79 and 15 chains; every chain shifts in simulation | `make check-scan` |
| Mutants | 26 of 30, 14 of 20 in control | top 25 of 30 and 13 of 20 (CI, present RTL); bank 17 and 11 (run 20), 13 and 12 (run 29); replication passed (run 33) | runs/signoff.rst |
| Coverage | 90% of lines and branches | 100% of lines and branches (bank run 20, replication run 33); 99.6% and 99.0% at the top | runs/signoff.rst |
| Flat timing | setup and hold met | run 33, func SS: setup -3.1 ps, hold -3.0 ps; FF hold -0.8 ps; shift SS hold -280.6 ps at scan_out[6] | runs/signoff.rst |

## Closed and open

Closed:

- Specification, interface datasheet, partition interfaces, integration
  notes and the design review table (`doc/`).
- Murphi models of the barrier protocol and the bank pipeline (`make model`,
  outside CI).
- RTL of all three levels in both revisions, at 8 copy lanes, frozen.
- Testbench and reference model: all twelve runs pass in the sign-off
  command's bench check at every level.
- Synthesis of every level in both revisions, each netlist proved equal to
  its RTL in functional mode (`runs/synthesis.rst`).
- Layout of every level to GDS with 0 markers, each laid-out netlist
  proved equal to its RTL (`make equivalence-layout-LEVEL`, in CI).
- The top's credit port paths (-61 ps at sign-off) and the reset reaching
  clock-gate enables, by the RTL changes above; the top's whole run on
  run 33 passes its slack in functional mode and its crossing check.
- Own checks, each shown to fail on a bad input (see Checks below); the
  outline fit check is new.
- Coverage joins CI at the top.

Open (each is a row of `signoff/pending` with its figure, where the sign-off
command judges it):

- Whole sign-off runs: the bank's on run 20 ended SIGNOFF FAIL on its
  mutant score, and its run on run 29 on the clock slew; the replication's
  on run 33 ended SIGNOFF FAIL on its structure check (allow entries that
  match no finding), with lane input setup (-14 ps) and clocks open; the
  top's on run 33 ended SIGNOFF FAIL on the same structure fault, with the
  shift-mode hold of scan_out[6], the mutant score and the partitions'
  runs (levels) open. Everything else passed at the top, the crossing
  check and functional setup among them.
- Clock slew at the typical corner, bank (68.5 ps) and replication (the
  flow reads up to 107.8 ps at leaves that carry memory clock pins). Strong
  buffers on those leaves cured it in run 29 but moved the partitions'
  registers earlier against the top's, whose egress outputs then missed
  setup by up to 142 ps.
- Replication lane inputs: -14 ps at sign-off against -0.1 ps in the flow.
- Mutants: the top's score is one short of each bar; the bank's own draw
  catches 13 to 17 of 30. The survivors sit in the scheduler state of
  single groups, which the bench cannot sweep within its time limit
  (`doc/verification.rst`, section 3).
- Final drop: the bank's synthesized final drop needs 64.72% of its frozen
  outline (limit 63%, 5.34 points over the base against 4), since each
  lane keeps a full 16-entry queue per class. One class alone from one
  bank fills 0.800 of a lane (`doc/design_review.rst`, S6). An earlier form
  of the random run failed in the final drop for a cause not found
  (`doc/verification.rst`, section 5).
- Flat timing: shift-mode hold at scan_out[6], whose chain now ends in an
  APB clock register while the port's hold is also checked against the
  core clock; an exception for it matched no path in the early check of
  the placed top and was not kept.
- The reset run from an unknown state fails when `rst_n` alone is applied
  (listed miss, `make xcheck`).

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
| Outline fit | `make -f scripts/checks.mk check-outline-fit` | both revisions' synthesized netlists in the frozen partition outlines, cells and macros over the core with the taps' share; the final drop at most 63% in the bank and 57% in the replication |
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
