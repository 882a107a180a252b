# Miltenberg-CRE

Miltenberg-CRE is the barrier and multicast replication engine of a 64-port
switch, in ASAP7 at 1.25 GHz. Four ingress links bring barrier notifications
and multicast descriptors, four bank partitions count arrivals per group and
round and issue the next round's copies, and a replication partition queues
the copies per port and drains eight credit-based egress links. Registers are
reached over APB at 100 MHz. The block has three levels: `cre_top`,
`cre_bank` (placed four times) and `cre_replication`, with 52 SRAM macros.

![Placed top level, base revision](runs/cre_top_placed.png)

The picture shows the top level of the base revision after placement, with
the four banks north and south of the replication strip and the top's own
cells in the west column (layout run 14).

## Status

This is the trial netlist, placed at full size at every level. It is **not
signed off**: no level has a clock tree or routing yet, and the sign-off
command has run only its lock, design, bench and mutant checks and its early
constraint checks. The layout figures come from layout run 14 (`runs/`),
made on the RTL of commit `f8299a2`; the bench figures from the sign-off
command's bench check on the same RTL.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Clock | 0.8 ns | placed WNS (SS, ideal clocks): bank +23.3 ps, replication +28.9 ps, top +16.3 ps; hold -10.9, -6.9, -6.8 ps before any tree | runs/run14_new_chain_counts.rst |
| Cells, final drop | bank 47,000, replication 71,000, top 33,000 | bank 81,525, replication 62,945, top 9,747 (synthesis) | runs/synthesis.rst, bank from its last synthesis |
| Utilization, base | banks 59%, replication 51% | bank 63.6%, replication 44.4% (placed, with scan); outlines 186.6 x 153.4 um and 383.6 x 71.3 um, die 411.3 x 406.6 um | run 14 |
| Channels between partitions | at most 12 um | held by the floorplan check | `make pnr-cre_top-check` |
| SLVT share | at most 28% | at most 10.8% (bank, final drop, synthesis) | runs/synthesis.rst |
| Static IR drop | 1.5% top + 1.5% partition | not measured by sign-off yet; the flow's static estimate at placement is 0.92% (bank), 1.24% (replication), 0.75% (top) | run 14 |
| Round latency | at most 15 cycles | 12 cycles | bench, workload run |
| Copy rate | at least 0.95 per lane per cycle | 1.000 | bench, workload run |
| Notification rate | at least 0.95 per bank per cycle | 0.981 | bench, workload run |
| Scan chains | at most 300 flip-flops | 59, 79 and 15 chains per bank, replication and top | runs/synthesis.rst |

## Closed and open

Closed:

- Specification, interface datasheet, partition interfaces, integration
  notes and the design review table (`doc/`), with the second review's six
  cases settled in the specification.
- Murphi models of the barrier protocol and the bank pipeline, each under a
  minute, with a self-test in which every rejected alternative fails
  (`make model`, outside CI).
- RTL of all three levels in both revisions, at 8 copy lanes; the final
  drop is written under its define, so pins and chain counts are fixed.
- Testbench and reference model: all twelve runs pass in the sign-off
  command's bench check (22 s together), and at 4 and 2 lanes in the
  simulator.
- Synthesis of every level in both revisions, each netlist proved equal to
  its RTL in functional mode (`runs/synthesis.rst`).
- Floorplan, power grid, pins, scan swap and stitching, and placement of all
  three levels at full size; setup met at placement at every level.

Open (each is a row of `signoff/pending` with its figure):

- Mutants: 21 of 30 and 10 of 20 in control logic are caught, against 26
  and 14. The survivors sit in single group states of the bank scheduler
  and in a few enables that the runs do not reach.
- Cell counts are above the estimates: the bank has 81,525 cells in the
  final drop against 47,000, because it holds 256 group states in flip-flops;
  its outline is therefore 186.6 x 153.4 um against the planned 165 x 135 um,
  and the die 411 x 407 um against 380 x 370 um. The top has 9,747 cells
  against 33,000. Fewer copy lanes would not bring the bank near its estimate
  (`runs/synthesis.rst`, section 6).
- Final drop: one class alone from one bank fills 0.800 of a lane, since
  four credits of a class cover four of the five cycles of the credit loop;
  the 7:1 class rate has no bench run yet.
- At the top, 136 endpoints fed by constants of the base revision inside the
  replication, and the partitions' scan outputs, have no timing arc in the
  partitions' views.
- Clock trees, routing, GDS, hand-off views, flat timing, the scan shift
  simulation, the four-state reset simulation and every check of a whole
  sign-off run have not been made.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface datasheet, partition interfaces, integration notes, design review, model checking, verification plan |
| `rtl/` | the RTL, one module per file; `rtl/macros/` holds the simulation models of the two SRAM macros |
| `tb/`, `model/` | the self-checking testbench and its reference model |
| `murphi/` | Murphi models of the barrier protocol and the bank pipeline (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the layout flow: setup, floorplan, clock and ECO files per level, driven by make |
| `signoff/`, `designs/`, `design.json` | sign-off configurations, locked limits and the list of open items (`signoff/pending`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions (`tools/README.rst`) |
| `runs/` | run table, run records, synthesis counts and layout pictures |
| `scripts/` | the project's own checks (floorplan and scan targets) |

## Building and testing

The project needs the installed tools listed in `tools/README.rst` and the
sign-off command `signoff`, which is the project's sign-off. `build/` is
created by make (on a development machine it is a link to a cache folder).

| Command | What it does |
|---|---|
| `make ci` | the test command: what continuous integration runs (`.ci/run`): function checks at every level with mutants at the top, synthesis and placement of every level, the stage gate, the floorplan check and the early constraint checks |
| `make bench` | every testbench run in the simulator |
| `make model` | the Murphi models (needs the Debian package rumur) |
| `make synth` | synthesis of every level in both revisions |
| `make layout` | every level of the base revision through `LAST_STAGE` (default `place`) |
| `make signoff` | every level rebuilt, then the sign-off command on each |

The final drop is built from the same sources with the define
`CRE_FINAL_DROP` (`REV=final`).
