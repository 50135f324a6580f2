# Tilefish-RTR

Tilefish-RTR is the SR-IOV request router of a PCIe x16 Gen5 endpoint. It
classifies every downstream request header against the BARs of 4 PFs and their
VFs, queues it per function and class in one of eight hardened tiles, and
delivers it with its function number, one header a cycle at 850 MHz on ASAP7.
The block serves 1,024 functions (`FUNCS_PER_TILE` = 128) with 48 SRAM macros,
six in each tile, and is handed to chip integration as one hard macro.

![routed block](doc/top_layout.png)

The routed block of release 1.1 (569.952 x 286.048 um, route-17-top after ECO
1): two rows of four tiles facing the spine that holds the top's own logic. The
hatched square in the lower half of the spine is the process-monitor keep-out,
and the hatched strip below it the channel that is left empty under it. M4 to
M9 are left out of the picture.

## Status

Release 1.1 is commit aaadb59, tagged `v1.1`. Its top is that of release
1.0 after ECO 1, a metal-only change that reroutes the 47 clock trunks that ran
on M1 to M5 ([eco/README.rst](eco/README.rst), run eco-1-top). One
`make signoff RELEASE=1` in a clean clone (signoff-12, recorded in runs/)
rebuilt both levels from their RTL to GDS, the ECO included, and ran the
sign-off command with its release bars on the tile and on the ECO's top, then
the own checks.
Both levels gave SIGNOFF PASS with the release bars, the record check
compared both with `runs/signoff.csv`, and every own check passed, each of the
ten fault cases refused by its check. The design is **signed off**. The
top's four routing rule counts are zero, where release 1.0 left 47 clock nets
on M1 to M5.

`signoff/pending` is empty. `make handoff` on the same build wrote the views
that the integration notes describe, the top's from the ECO's database. Every
figure below comes from signoff-12 and its own checks unless the row names
another run. Release 1.0 (commit 4decde1, tagged `v1.0`, signoff-10) stays
buildable. The commits after v1.1 change records, documents and the sharing of
script code only: the routing rules reports of all three layouts and the ECO's
patched DEF were rebuilt with them and are byte for byte those of the release. The tools, their versions and which of them runs each step are
listed in [tools/README.rst](tools/README.rst).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Functions | 1,024 to 2,048 | 1,024 | plan |
| Throughput | 850 M/s | 850 M/s | testbench run `workload`, signoff-12-top |
| Idle latency, header in to header out | 11 cycles | 10 cycles | testbench run `latency`, signoff-12-top |
| Sign-off, tile / top | SIGNOFF PASS | SIGNOFF PASS / SIGNOFF PASS, both with the release bars | signoff-12-tile, signoff-12-top |
| Tile setup, func, SS / TT / FF | 0 ps | +82.0 / +290.4 / +330.1 ps | signoff-12-tile |
| Tile hold, func, FF / TT / SS | 0 ps | +12.8 / +23.7 / +40.1 ps | signoff-12-tile |
| Top setup, func, SS / TT / FF | 0 ps | +74.7 / +269.5 / +333.8 ps | signoff-12-top |
| Top hold, func, FF / TT / SS | 0 ps | +17.9 / +31.8 / +46.1 ps | signoff-12-top |
| Top setup, shift (100 MHz), SS | 0 ps | +2,768.6 ps, `scan_en` timed as an input | signoff-12-top |
| Port budgets (530, 470, 590, 470, 1,180 ps) | met | met at SS, TT and FF in both modes | signoff-12-top |
| Flat timing, func: setup SS / hold FF | 0 ps | +34.2 / +13.2 ps | own check |
| Clock skew, tile | 80 ps | 57.4 ps (flops and memories, SS) | own check |
| Clock skew, block | 100 ps | 81.2 ps (SS), 54.8 ps (FF) | own check |
| Insertion delay, tile | 350 ps | 285.2 ps (SS) | own check |
| Insertion delay, top | 600 ps | 589.0 ps (SS) | own check |
| Skew the SoC may put between the clock pins | none | `ctl_clk` 63 ps late or 33 ps early | own check, clocks-1-top |
| Static IR drop, block | 2.5% per rail | 0.83% or less: top 0.39% of its 1.5%, tile 0.44% of its 1.0% | signoff-12-top, signoff-12-tile |
| Tile utilization at RTL freeze | 52% | 51.9% | own check |
| Channels between tiles | 12 um | 12.000 um | own check |
| Outline | about 2:1 | 569.952 x 286.048 um (1.993:1) | floorplan |
| SLVT share, tile / top | 35% | 0.3% / 11.0% | own check |
| Rule: clock nets on M5-M6 (tile), M6-M7 (top) | 0 | 0 / 0 | own check |
| Rule: padding, tile / top | 0 | 0 / 0 | own check |
| Rule: every fifth M6 track free in each tile | 0 | 0 in the tile, 0 over the tiles | own check |
| Rule: every fourth M7 track free | 0 | 0 | own check |
| ECO 1: cells added, removed, resized, moved / nets rerouted | 0 | 0, 0, 0, 0 / 47 | signoff-12-top |
| Process-monitor keep-out in the abstract | open on M1 to M5 | open, with a channel on M1 and M3 to the south edge | own check |
| Scan shift | every chain | 4 tile chains, 37 top chains | own check |
| Mutants caught, all / control, tile | 85% / 70% | 90% / 100% | signoff-12-tile |
| Mutants caught, all / control, top | 85% / 70% | 93% / 95% | signoff-12-top |
| Line and branch coverage | 90% | 100% / 100% at both levels | signoff-12 |
| Cells, tile | about 27,000 | 28,127 logic, 32,311 placed | signoff-12-tile |
| Cells, top | about 18,000 | 49,853 logic, 67,255 placed | signoff-12-top |
| Cells, block | about 234,000 | 274,869 logic, 325,743 placed | signoff-12 |
| Power, typical, on the workload | none | 410.5 mW, 395.3 in the tiles | signoff-12-top |
| CI time | 20 minutes (aim) | 24.0 minutes, the top's design check setting it, against 31.9 at release 1.0 | ci-5, ci-4 |

The memories have typical-only timing and power views, so the slacks through
them, the memory clock arrivals, the power and the drop are estimates. The top
holds 2.8 times its logic cell estimate, most of it the merge buffers that let
one tile stream alone at one header a cycle (the plan, section "Cell
counts").

Open items, each also in the integration notes, section "Open items":

- The design rule check drew the sign-off command's default windows, not the
  whole layout.
- The sign-off command's timer counts a maximum output delay from the late
  clock arrival at the reference register, so its output slacks are about
  50 ps larger than the flow's timer finds on the same files.
- The abstract of release 1.1 opens the process monitor's keep-out and a
  channel from it to the south edge on M1 and M3. The monitor's supply drop
  along that channel is not checked, and the global router did not find the
  channel without guides.
- Surviving mutants: a counter's upper bits, which no run of a reasonable
  length reaches, a sparse pair of requests in one group of the top's pick
  order, bank 1's free slot, the tail table's write clock, and bit 4 of the
  tile's requester hash, for which the tile's testbench has no test yet
  (mutants-2).
- CI takes 24.0 minutes (ci-5) against its aim of 20. The top's design check
  sets it, and most of its mutant check goes to reading the RTL, drawing the
  mutants, building their simulator and trying the survivors for equivalence,
  not to the runs themselves (mutants-2).

## Using it

The sign-off command `signoff` must be installed; the rest of the tools, and
which of them runs each step, are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the landing checks (runs `make ci`) |
| `make ci` | design, testbench, coverage and mutants at both levels, the tile through global placement, equivalence of its netlist, the floorplan rules and early sign-off at both levels |
| `make sim` | every testbench run in the simulator |
| `make model` | the Murphi models of the protocol and of the tile pipeline |
| `make final-tile views-tile` | the tile to GDS and its views for the top |
| `make final-top views-top` | the top of release 1.0 to GDS and its views |
| `make final-top-eco1 views-top-eco1` | ECO 1 on the routed top, to GDS, and its views |
| `make signoff` | both levels from their sources to GDS, the top through its ECO, the sign-off command on the tile and the ECO's top, then the own checks (`RELEASE=1` adds the release bars) |
| `make own-checks` | scan shift, reset, clocks, clock pin skew, scan enable timing, Vt share, utilization, flat timing, the routing rules and the keep-out in the abstract |
| `make handoff HANDOFF_RUN=NAME` | GDS, abstract, Liberty and constraints of each corner, netlist, SPEF, pin order, scan chains, rules report and a manifest naming the commit and run, for each level in `build/handoff/` |
| `make handoff-read` | the top's hand-off read into the static timer with a one-instance netlist, at each corner |
| `make power-sources` | the drop check's feed points of both levels, from the top's floorplan |

Build results go to `build/`; a stage is redone when the content of one of its
inputs changes. `make ci` runs the top's design check beside the other steps,
which follow one another, on 15 cores at most, and writes each step's log to
`build/ci/`. The specification is in doc/: the plan, the interface
specification, the tile schedule, the top units, the floorplan, the models, the
own checks, the design review and the integration notes. runs/ holds the table
of runs and a record of each run that decided something.
