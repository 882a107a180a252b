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
the west column (layout run 34).

## Status

This is the third pass over the base revision. Every level is routed
without a router marker and streamed to GDS, and the laid-out netlists are
proved equal to the RTL. It is **not signed off**: no level has a whole sign-off run that ends in
SIGNOFF PASS. The replication's run on the present layout passed 26
checks and failed one item of one: a single lane input register sits
52.6 ps after the mean clock arrival at SS, against 40 (see Open).

The present layout is run 34, made by the flow of the commit that holds
this README: each memory has a clock buffer of its own, and the APB clock's
scan chain sits on a fixed port pair. The layout figures come from it
(`runs/table.rst`, `runs/run34_memory_clocks.rst`); the sign-off figures
come from the runs named in `runs/signoff.rst`. Continuous integration passed on a clean clone of
commit 2b7907b in 45 minutes; the commits after it change records,
documents and the list of open items only.

**RTL freeze** is declared at commit c072de8. The base revision's RTL is
the same in every later commit. One later change touches the final drop
alone (commit 37d355f): its bank did not fit its frozen outline
(`check-outline-fit` read 64.72% against 63%), and its lane queues are now
tag lists over one slice store, which brings it to 62.49% while the base
netlist stays the same bit for bit. The outlines are fixed in
`flow/cre_bank/setup.tcl` and `flow/cre_replication/setup.tcl`.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Clock | 0.8 ns | routed, flow's extraction, SS: bank +9.6 ps, replication +1.0 ps, top +0.6 ps; hold at FF +1.3, +8.1 and +1.7 ps | run 34 |
| Sign-off slack | setup and hold met | replication (run 34) setup +3.7 ps, hold +4.9 ps, 36 of 36 items; top (run 34, `--only` slack and constraint checks) setup +0.95 ps at SS, hold +0.59 ps at FF, both modes, 39 of 39 items; bank: no sign-off run on run 34 (run 20: met) | runs/signoff.rst |
| Router markers | none | 0 at every level | run 34 |
| Cells, final drop | bank 47,000, replication 71,000, top 33,000 | bank 81,525, replication 62,945, top 9,747 (synthesis, before the final drop's lane queue change) | runs/synthesis.rst |
| Utilization, base | banks 59%, replication 51% | bank 59.38%, replication 38.35% (synthesized netlists in the frozen outlines, cells and macros over the core with the taps' share); routed 65.1% and 48.3% | `check-outline-fit`, run 34 |
| Utilization, final drop | bank at most 63%, replication at most 57% | bank 62.49% (+3.11 points), replication 48.65% (+10.30 points, over the plan's 6) | `check-outline-fit` |
| Channels between partitions | at most 12 um | held by the floorplan check | `make pnr-cre_top-check` |
| SLVT share | at most 28% | 5.55% (bank), 6.10% (replication), 10.32% (top) | `make check-slvt`, run 34 |
| Static IR drop | 1.5% top + 1.5% partition | replication 0.49% (run 34); bank 0.94% (run 20); top 0.51% (run 33) | runs/signoff.rst |
| Clock slew, typical corner | at most 60 ps | flow's extraction, run 34: bank 31.5 ps, replication 42.7 ps (57.7 and 107.8 on run 33); sign-off: replication 32.4 ps (run 34), bank 68.5 ps (run 20, the tree before this change) | runs/run34_memory_clocks.rst |
| Round latency | at most 15 cycles | 12 cycles | bench, workload run |
| Copy rate | at least 0.95 per lane per cycle | 1.000 | bench, workload run |
| Notification rate | at least 0.95 per bank per cycle | 0.981 | bench, workload run |
| Scan chains | at most 300 flip-flops | 59, 79 and 15 chains; every chain shifts in simulation | `make check-scan`, run 34 |
| Mutants | 26 of 30, 14 of 20 in control | top 26 of 30 and 17 of 20 (CI on commit 2b7907b: PASS); bank 21 of 30 and 19 of 20 (`--only mutants`); replication passed (run 34) | runs/signoff.rst |
| Coverage | 90% of lines and branches | replication 100% of lines and branches (run 34); top 900 of 904 lines and 414 of 418 branches (CI function target) | runs/signoff.rst |
| Flat timing | setup and hold met | run 34, func SS: setup -32.1 ps at the strip's egress outputs, hold -9.8 ps at ingress inputs; FF hold -17.4 ps; paths between levels inside the die met (+2.0 ps) | runs/run34_memory_clocks.rst |

## Closed and open

Closed:

- Specification, interface datasheet, partition interfaces, integration
  notes and the design review table (`doc/`).
- Murphi models of the barrier protocol and the bank pipeline (`make model`,
  outside CI).
- RTL of all three levels in both revisions, at 8 copy lanes, frozen.
- Testbench and reference model: all twelve runs pass in the sign-off
  command's bench check at every level; the rounds and reconfig runs now
  sweep every group of every bank through four epochs.
- Synthesis of every level in both revisions, each netlist proved equal to
  its RTL in functional mode (`runs/synthesis.rst`).
- Layout of every level to GDS with 0 markers, each laid-out netlist
  proved equal to its RTL (`make equivalence-layout-LEVEL`, in CI).
- Typical-corner clock slew at the memory leaves, by a clock buffer of its
  own for each memory: the replication's sign-off run reads 32.4 ps
  (68.0 on run 33) and its egress port registers are within the skew
  limit; the bank's is read on the flow's extraction only (31.5 ps).
- The replication's lane inputs (-14 ps at sign-off on run 33, +3.7 ps on
  run 34) and its structure check.
- The top's shift-mode output hold at scan_out[6] and its structure check:
  the APB clock's chain is fixed on port pair 6, each scan port is timed
  to its own chain's clock, and the allow entries use the check's wildcard.
- The top's mutant score (26 of 30, 17 of 20).
- The final drop's bank fits its outline (62.49%).
- Own checks, each shown to fail on a bad input (see Checks below).

Open (each is a row of `signoff/pending` with its figure, where the sign-off
command judges it):

- Whole sign-off runs on layout run 34: the replication's ended SIGNOFF
  FAIL on the port-register skew at SS of one lane input register
  (`g_lane[6].g_bank[0].u_buffer.slot_data[150]`, 52.6 ps after the mean
  against 40; 1 of 2,824); its 26 other checks passed, slack, mutants,
  DRC, LVS and IR drop among them. The top and the bank
  have no whole run on run 34; their last whole runs (top on run 33, bank
  on runs 20 and 29) are in `runs/signoff.rst`. The top's slack, structure,
  electrical and constraint checks were run alone on run 34 (see the
  table).
- Bank mutants: 21 of 30 over all modules (at least 26); the survivors
  that were read need a group of eight rounds, a bitmap slot used on both
  sides of index 64, or a one-cycle issue delay that the datasheet does not
  bound (`doc/verification.rst`, section 3).
- The bank's hold margin in the flow fell to +1.3 ps at a scan input on run
  34 (+10.7 on run 33); flat timing reads port budgets against the mean of
  every register of the die and misses at the strip's egress outputs
  (-32.1 ps) and the ingress inputs (-17.4 ps hold at FF).
- Final drop: the replication's step is 10.30 points against the plan's 6
  (it fits the 57% limit). Two of its runs fail on the earlier and the
  present RTL alike: onebank reads 0.800 copies per lane and cycle from one
  bank against 0.98, and final reads 0.200 copies per cycle for class 1 on
  a lane that class 0 holds, against one in four. Both follow from class 0
  holding four of the lane's five buffer entries (design review S6,
  `doc/verification.rst`, section 5).
- The bench writes only some headers of a bank before its first traffic
  and relies on the simulator starting memories at zero
  (`doc/verification.rst`, section 4).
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
