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
the west column (layout run 37).

## Status

This is the third pass over the base revision. Every level is routed
without a router marker and streamed to GDS, and the laid-out netlists are
proved equal to the RTL. Both partitions are signed off: the whole sign-off
runs of `cre_replication` and `cre_bank` on layout run 37
end in SIGNOFF PASS. The top's whole run on layout run 37, with both
partitions as hardened blocks, ends in **SIGNOFF PASS** as well, so every
level of the base revision is signed off on the present layout. Flat timing
across the levels, an own check, still misses at the die's ports (see Open).

The present layout is run 37, made by the flow of the commit that holds
this README; it repeats run 35 cell for cell at every level. The layout figures come
from it (`runs/table.rst`, `runs/run35_port_clocks.rst`,
`runs/run36_bank_hold.rst`); the sign-off figures come from the runs named
in `runs/signoff.rst`. Continuous integration passed on a clean clone of
commit 0fba9ff in 12 minutes; the commit after it changes this README only.

**RTL freeze** is declared at commit c072de8. The base revision's RTL is
the same in every later commit. One later change touches the final drop
alone (commit 37d355f): its bank did not fit its frozen outline
(`check-outline-fit` read 64.72% against 63%), and its lane queues are now
tag lists over one slice store, which brings it to 62.49% while the base
netlist stays the same bit for bit. The outlines are fixed in
`flow/cre_bank/setup.tcl` and `flow/cre_replication/setup.tcl`.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Clock | 0.8 ns | routed, flow's extraction, SS: bank +9.6 ps, replication +1.0 ps, top +1.5 ps; hold at FF +1.3, +8.1 and +8.4 ps | run 37 |
| Sign-off slack | setup and hold met | bank setup +10.5 ps, hold +1.2 ps (run 37); replication +3.7 ps, +4.9 ps (run 37); top +10.6 ps, +5.2 ps, both modes (run 37) | runs/signoff.rst |
| Router markers | none | 0 at every level | run 37 |
| Cells, final drop | bank 47,000, replication 71,000, top 33,000 | bank 81,525, replication 62,945, top 9,747 (synthesis, before the final drop's lane queue change) | runs/synthesis.rst |
| Utilization, base | banks 59%, replication 51% | bank 59.38%, replication 38.35% (synthesized netlists in the frozen outlines, cells and macros over the core with the taps' share); routed 65.1% and 48.3% | `check-outline-fit`, run 37 |
| Utilization, final drop | bank at most 63%, replication at most 57% | bank 62.49% (+3.11 points), replication 48.65% (+10.30 points, over the plan's 6) | `check-outline-fit` |
| Channels between partitions | at most 12 um | held by the floorplan check | `make pnr-cre_top-check` |
| SLVT share | at most 28% | 5.55% (bank), 6.10% (replication), 7.27% (top) | `make check-slvt`, run 37 |
| Static IR drop | 1.5% top + 1.5% partition | bank 0.94% (run 37), replication 0.49%, top 1.10% (run 37); at most 2.03% for a partition and the top together (`make check-ir-split`) | runs/signoff.rst |
| Clock slew, typical corner | at most 60 ps | sign-off: bank 33.8 ps (run 37), replication 32.4 ps (run 37), top 27.1 ps (run 37) | runs/signoff.rst |
| Port register skew | within 40 ps of the mean | sign-off: bank 21.8 ps (run 37), replication 29.8 ps (run 37, 52.6 ps on run 34), top 15.0 ps (run 37) | runs/signoff.rst |
| Round latency | at most 15 cycles | 12 cycles | bench, workload run |
| Copy rate | at least 0.95 per lane per cycle | 1.000 | bench, workload run |
| Notification rate | at least 0.95 per bank per cycle | 0.981 | bench, workload run |
| Scan chains | at most 300 flip-flops | 59, 79 and 15 chains; every chain shifts in simulation | `make check-scan`, run 37 |
| Mutants | 26 of 30, 14 of 20 in control | bank 26 of 30 and 19 of 20 (run 37); replication 96.7% and 80% (run 37); top 26 of 30 and 17 of 20 (run 37) | runs/signoff.rst |
| Coverage | 90% of lines and branches | replication 100% of lines and branches (run 37); top 900 of 904 lines and 414 of 418 branches (CI function target, commit 0fba9ff) | runs/signoff.rst |
| Flat timing | setup and hold met | run 37 (as run 35), func SS: setup -51.5 ps at the strip's egress outputs, hold -33.0 ps at ingress inputs; FF hold -21.9 ps; paths between levels inside the die met (+3.2 ps) | runs/run35_port_clocks.rst |

## Closed and open

Closed:

- Specification, interface datasheet, partition interfaces, integration
  notes and the design review table (`doc/`).
- Murphi models of the barrier protocol and the bank pipeline (`make model`,
  outside CI).
- RTL of all three levels in both revisions, at 8 copy lanes, frozen.
- Testbench and reference model: all twelve runs pass in the sign-off
  command's bench check at every level and in the simulator at 8, 4 and 2
  lanes; the group sweep takes every group of every bank through four
  epochs, with groups of eight rounds in every bank.
- Synthesis of every level in both revisions, each netlist proved equal to
  its RTL in functional mode (`runs/synthesis.rst`).
- Layout of every level to GDS with 0 markers, each laid-out netlist
  proved equal to its RTL (`make equivalence-layout-LEVEL`, in CI).
- Sign-off of every level: the replication, the bank and the top end in
  SIGNOFF PASS on layout run 37. The strip's late lane register is mended by its
  routed ECO (`flow/port_clocks.tcl`), and the bank's mutant score reaches
  26 of 30 with the new sweep groups.
- Typical-corner clock slew at the memory leaves, by a clock buffer of its
  own for each memory (bank 33.8 ps, replication 32.4 ps at sign-off).
- The top's shift-mode output hold at scan_out[6] and its structure check.
- The final drop's bank fits its outline (62.49%).
- Own checks, each shown to fail on a bad input (see Checks below).

Open (each is a row of `signoff/pending` with its figure, where the sign-off
command judges it):

- Flat timing reads port budgets against the mean of every register of the
  die and misses at the strip's egress outputs (-51.5 ps setup at SS) and
  the ingress inputs (-33.0 ps hold at SS, -21.9 ps at FF). The top's own
  registers are clocked about 40 ps (SS) after the die's mean, and the top's
  sign-off counts from them; the paths from the partitions into the top
  rely on that lateness, so a fix needs a new split of the budgets between
  the levels (`runs/run35_port_clocks.rst`, section 5).
- The top's ingress inputs have a narrow window between setup at SS and
  hold at FF. On run 36 the top missed sign-off hold by 12.9 ps there while
  the flow read +1.2 ps, because sign-off takes another reference register
  for the port budgets with one corner loaded (`runs/run36_bank_hold.rst`).
  The bank keeps +1.3 ps of hold in its flow (+1.2 ps at sign-off) for that
  reason.
- The idle-bit part of the multicast run is timed by an offset measured on
  the present RTL (`doc/verification.rst`, section 2.8).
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
