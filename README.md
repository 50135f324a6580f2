# Tilefish-RTR

Tilefish-RTR is the SR-IOV request router of a PCIe x16 Gen5 endpoint. It
classifies every downstream request header against the BARs of 4 PFs and their
VFs, queues it per function and class in one of eight hardened tiles, and
delivers it with its function number, one header a cycle at 850 MHz on ASAP7.
The block serves 1,024 functions (`FUNCS_PER_TILE` = 128) with 48 SRAM macros,
six in each tile, and is handed to chip integration as one hard macro.

![routed block](doc/top_layout.png)

The routed block of release 1.2 (569.952 x 286.048 um, route-17-top after ECO
1 and ECO 2): two rows of four tiles facing the spine that holds the top's own
logic. The hatched square in the lower half of the spine is the process-monitor
keep-out, and the hatched strip below it the channel that is left empty under
it. M4 to M9 are left out of the picture.

## Status

Release 1.2 adds FUNC_ENABLE, the per-PF Memory Space Enable, VF Enable and VF
MSE (interface specification, section "Function enables"). It is built as ECO 2,
a functional change patched at named pins of release 1.1's routed top, with
every other cell and net held ([eco/eco2/README.rst](eco/eco2/README.rst), run
eco-2-top). The tile is unchanged. Release 1.2's RTL and top testbench are
patches in `eco/eco2/` that make applies to copies, so `rtl/` and the layouts of
1.0 and 1.1 stay as they were.

Release 1.2 is commit a21bfce, the commit that signoff-15 built. Later commits
add the derivative, documents and run records, split release 1.2's bench runs
into processes of their own, add a check of the class alternation on header out
to the top bench's run `np_hold`, and make some layout scripts serve both products;
`make final-top-eco2` in a clean clone of 6dff7fa rebuilt release 1.2's layouts
unchanged (rebuild-1). One `make signoff RELEASE=1` in a clean
clone (signoff-15, recorded in runs/) rebuilt both levels from their RTL to GDS,
the top through ECO 1 and ECO 2, ran the sign-off command with its release bars
on the tile and on ECO 2's top, then the own checks on ECO 2's database.
The sign-off command gave SIGNOFF PASS with the release bars on both levels (`rtr_tile` 29 checks passed, `rtr_top_eco2` 31). The record check compared both levels with `runs/signoff.csv`,
whose rows of `rtr_top_eco2` runs of their own wrote first (eco-2-record, and
eco-2-power for the power). Release 1.2 is **signed off**.
Every own check passed, and each of the eleven fault cases was refused by its check. `signoff/pending` holds no row of release 1.2's levels. `make handoff` on the same build wrote
the views that the integration notes describe, the top's from ECO 2's database,
with scan chain 36 at 2,040 flops. Every figure below comes from signoff-15 and
its own checks unless the row names another run. The tools, their versions and
which of them runs each step are listed in [tools/README.rst](tools/README.rst).

The derivative at 2,048 functions, `rtr_tile_f256` and `rtr_top_f256`, has
been through its first full pass and its RTL is frozen. It is not signed off.
Its figures and open items are in the section "Derivative at 2,048 functions"
below.

## Releases

| Release | Commit | Levels | Release run |
| --- | --- | --- | --- |
| 1.0 | 4decde1 | `rtr_tile`, `rtr_top` | signoff-10 |
| 1.1 | aaadb59 | `rtr_tile`, `rtr_top_eco1` (ECO 1 on the top of 1.0) | signoff-12 |
| 1.2 | a21bfce | `rtr_tile`, `rtr_top_eco2` (ECO 2 on the top of 1.1) | signoff-15 |

The repository holds no tags. An earlier release is rebuilt from its commit:
clone the repository into an empty folder, check out the commit, make `build`
an empty folder, and run `make signoff RELEASE=1` there. That commit's README
gives its figures, and `make handoff HANDOFF_RUN=NAME` writes its views. The
later releases start from the earlier layouts, which make rebuilds unchanged:
ECO 1 from the routed top of 1.0, and ECO 2 from ECO 1's.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Functions | 1,024 to 2,048 | 1,024 | plan |
| Throughput | 850 M/s | 850 M/s | testbench run `workload`, signoff-15-top |
| Idle latency, header in to header out | 11 cycles | 10 cycles | testbench run `latency`, signoff-15-top |
| Sign-off, tile / top | SIGNOFF PASS | SIGNOFF PASS / SIGNOFF PASS, release bars | signoff-15-tile, signoff-15-top |
| Tile setup, func, SS / TT / FF | 0 ps | +82.0 / +290.4 / +330.1 ps | signoff-15-tile |
| Tile hold, func, FF / TT / SS | 0 ps | +12.8 / +23.7 / +40.1 ps | signoff-15-tile |
| Top setup, func, SS / TT / FF | 0 ps | +70.4 / +268.1 / +333.6 ps | signoff-15-top |
| Top hold, func, FF / TT / SS | 0 ps | +17.9 / +31.8 / +46.4 ps | signoff-15-top |
| Top setup, shift (100 MHz), SS | 0 ps | +2,766.4 ps, `scan_en` timed as an input | signoff-15-top |
| Port budgets (530, 470, 590, 470, 1,180 ps) | met | met at SS, TT and FF in both modes | signoff-15-top |
| Flat timing, func: setup SS / hold SS / hold FF | 0 ps | +34.2 / +24.1 / +13.2 ps | own check |
| Clock skew, tile | 80 ps | 57.4 ps (flops and memories, SS) | own check |
| Clock skew, block | 100 ps | 80.6 ps (SS, 74,563 sinks) | own check |
| Insertion delay, tile | 350 ps | 285.2 ps (SS) | own check |
| Insertion delay, top | 600 ps | 589.0 ps (SS) | own check |
| Skew the SoC may put between the clock pins | none | `ctl_clk` 56 ps late or 34 ps early (63 and 33 in 1.1) | own check with the hand-off's extraction (56.8 and 39.2 ps), eco-2-top with the sign-off extraction |
| ECO 2's paths from FUNC_ENABLE into `core_clk` | at least the lead's hold slack, +34.2 ps | hold +58.0 ps at FF, setup +210.5 ps at SS | eco-2-top |
| Static IR drop, block | 2.5% per rail | top 0.39% (2.76 mV) of its 1.5% share, tile 0.44% (3.08 mV) of its 1.0% | signoff-15-top, signoff-15-tile |
| Tile utilization at RTL freeze | 52% | 51.9% | own check |
| Channels between tiles | 12 um | 12.000 um | own check |
| Outline | about 2:1 | 569.952 x 286.048 um (1.993:1) | floorplan |
| SLVT share, tile / top | 35% | 0.3% / 11.0% | own check |
| Rule: clock nets on M5-M6 (tile), M6-M7 (top) | 0 | 0 / 0 | own check |
| Rule: padding, tile / top | 0 | 0 / 0 | own check |
| Rule: every fifth M6 track free in each tile | 0 | 0 in the tile, 0 over the tiles | own check |
| Rule: every fourth M7 track free | 0 | 0 | own check |
| ECO 2: cells added, removed, resized, moved / nets rerouted | none but the patch's | 289 cells added, 0 removed, resized or moved / 448 nets (the 16 clock-tree changes are the listed exceptions) | signoff-15-top |
| Process-monitor keep-out in the abstract | open on M1 to M5 | open, with a channel on M1 and M3 to the south edge | own check |
| Scan shift | every chain | 4 tile chains, 37 top chains (chain 36: 2,040 flops) | own check |
| Mutants caught, all / control, tile | 85% / 70% | 90% / 100% | signoff-15-tile |
| Mutants caught, all / control, top | 85% / 70% | 93% / 95% | signoff-15-top |
| Line and branch coverage | 90% | 100% / 100% at both levels | signoff-15 |
| Cells, tile | about 27,000 | 28,127 logic cells, 32,311 placed | signoff-15-tile |
| Cells, top | about 18,000 | 48,650 logic cells (release 1.2's synthesized RTL), 67,544 placed | signoff-15-top |
| Cells, block | about 234,000 | 273,666 logic cells, 326,032 placed | signoff-15 |
| Power, typical, on the workload | none | 410.5 mW (eco-2-power, compared in signoff-15-top) | signoff-15-top |
| CI time | 30 minutes, with the derivative | 21.4 minutes (about 1,285 s) alone on the machine, the derivative's checks included; 26.0 minutes in ci-8 beside a sign-off run | ci-11 |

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
- The abstract opens the process monitor's keep-out and a channel from it to
  the south edge on M1 and M3. The monitor's supply drop along that channel is
  not checked, and the global router did not find the channel without guides.
- ECO 2 lowered the lag that the SoC may put between the clock pins from 63 to
  56 ps, through the VF MSE gate on the BAR range paths (run eco-2-top). The
  block holds no spare cells, so a later functional change needs base-layer
  cells again.
- ECO 2's route needed eight rounds that close the sites of new cells which
  the held wiring shuts in; the limit is twenty.
- The testbench runs take 41 s together in signoff-15 against the sign-off
  command's advice of 40 s. At the head of the repository the same runs take
  31.5 s, with waits that end on their cause and every check kept (run
  bench-time-1); the commit of release 1.2 keeps its bench.
- Surviving mutants in signoff-15: in the tile, the free-slot search of bank 1,
  the tail table's write clock and a slot's return; at the top, the free-slot
  search of bank 1, the masked search of one tile's pick order and the setting
  of a free slot in one tile's enqueue (runs mutants-3 and signoff-15).
- CI took 26.8 minutes on release 1.2 (ci-6). Its critical path was the top's
  design check, and in it the compile of the testbench: the register file's run
  and the five enable runs of release 1.2 made one function of 290,000 lines of
  C++, which took 17 minutes to compile on one core, for the bench, the
  coverage and the mutant builds alike. Each of those runs now has a process of
  its own, and the bench compiles in 1 min 12 s on 3 threads. CI now also
  covers the derivative. ci-8 passed in 26.0 minutes, the derivative's top design
  check last at 1,558 s, on a machine that other runs shared (release 1.2's top
  design check took 1,055 s). ci-9, alone on the machine at commit 9d3f05e,
  passed in 22.2 minutes, and release 1.2's top mutants came out 28 of 30 and
  19 of 20 as in signoff-15 (ci-8 had 27 and 18, with one proof killed for
  memory). ci-11, alone on the machine at commit a53d360, with the class
  alternation check in the top bench's run `np_hold`, passed in 21.4 minutes
  with the same mutant counts at both levels of both products.

## Derivative at 2,048 functions

The derivative sets `FUNCS_PER_TILE` to 256, so that the block serves the
requirements' 2,048 functions (4 PFs and 2,044 VFs) with the same clocks,
ports, macros, budgets and release 1.2's function. Its levels are
`rtr_tile_f256` and `rtr_top_f256`, laid out anew
([derivative/derivative.mk](derivative/derivative.mk), `flow/rtr_tile_f256/`,
`flow/rtr_top_f256/`). Its RTL and benches are copies of `rtl/` and `tb/` with
release 1.2's patches and then the derivative's own (`derivative/rtl.patch`,
`derivative/tb.patch`), so that `rtl/` and the layouts of releases 1.0 to 1.2
stay as they were. With the derivative's rules in, `make final-top-eco2` in a
clean clone rebuilt release 1.2 unchanged (run rebuild-1: ECO 2's final DEF
66c21f7c, its netlist ba1d4279, ECO 1's DEF 925892bf). Both levels carry spare
cells (doc/spare_cells.rst), and a clock-layer stage after routing joins the
clock nets that the router left below the clock layers.

**RTL freeze.** The derivative's RTL is frozen as it stands since commit
17e69fd: no placed or routed path of either level called for an RTL change, so
`derivative/rtl.patch` holds only `FUNCS_PER_TILE` and the module names. At the
freeze the tile's cells take 51.7% of its free core (route-3-tile-f256), the
tile's outline is 163.296 x 139.872 um and the top's 689.184 x 344.608 um
(2.000 : 1, channels of 12 um, spine 64.864 um). The floorplan document,
section "Derivative at 2,048 functions", derives them.

![routed derivative block](doc/top_f256_layout.png)

The first full pass, after which this is not yet signed off (closure and
release 2.0 follow). Its layouts are route-3 of both levels, whose RTL,
constraints and layout scripts are those of commit 2be2f82 and have not changed
since, and signoff-18 ran them with the benches of commit c3efd88:

| Figure | Limit | `rtr_tile_f256` | `rtr_top_f256` | Run |
| --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed | SIGNOFF FAIL, 26 passed; power, ir and levels found no report of the tile | signoff-18-tile, signoff-18-top |
| Logic cells / placed cells | the sign-off command's size check | 52,857 / 60,289 | 49,925 / 70,674 | signoff-18, own check |
| Worst setup (sign-off) | 0 ps | +90.1 ps | +88.2 ps | signoff-18 |
| Worst hold (sign-off) | 0 ps | +5.3 ps | +16.7 ps | signoff-18 |
| Flat timing, func: setup SS / hold SS / hold FF | 0 ps | | +53.5 / +32.3 / +5.9 ps | own check |
| Flat timing, shift: setup SS / hold FF | 0 ps | | +2,871.0 / +5.9 ps | own check |
| Insertion delay, SS | 350 / 600 ps | 296.6 ps | 646.1 ps (not met; `ctl_clk` 614.7 ps) | own check |
| Clock skew, SS | 80 / 100 ps | 57.9 ps | 97.9 ps | own check |
| Skew the SoC may put between the clock pins | lead 33 ps (DR-23) | | `ctl_clk` 66.4 ps late or 26.3 ps early (not met) | own check |
| Utilization at the floorplan | 52% | 51.7% | | own check |
| Channels | 12 um | | 12.000 um | own check |
| SLVT share | 35% | 0.8% | 9.9% | own check |
| Four rules (clock layers, padding, M6, M7 tracks) | 0 | 0, 0, 0, - | 0, 0, 0, 0 | own check |
| Scan shift | every chain | 4 chains of 3,028 to 3,030 flops | 37 chains | own check |
| Four-state reset | every control output known | known from cycle 8 | known from cycle 8 | own check |
| Spare cells | about 1% | 70 groups, 1.06% of logic cells | 62 groups, 0.99% | own check |
| Keep-out in the abstract | open on M1 to M5 | | open, channel on M1 and M3 | own check |
| Power, typical, workload | none | 52.6 mW | not measured (the power check stopped for the tile's missing report) | signoff-18 |
| Throughput, lowest of one tile or one function alone | 850 M/s | | 850 M/s | ci-8 |
| Idle latency | 11 cycles | | 10 cycles | ci-8 |
| Mutants caught, all / control | 85% / 70% | 93% / 100% (28 of 30, 20 of 20) | 87% / 90% (26 of 30, 18 of 20) | ci-8, ci-9, ci-11 |
| Testbench run time | 40 s (advice) | 19.4 s (ci-8) | 89 s (ci-11; 95 s in ci-9, 127 s in ci-8 beside other runs) | ci-8, ci-9, ci-11 |

Open items of the derivative (the failed checks among them stand in
`signoff/pending`: `rtr_top_f256` power, ir and levels, and the own check
`check_clocks_top_f256`):

- The top's sign-off run (signoff-18-top) began while the tile's run was still
  writing its report, and its power, ir and levels checks read no report of the
  tile. Its other 26 checks passed, drc and mutants among them. The top's run
  must be repeated after a whole run of the tile. The repeat on 14 threads
  (signoff-19-top) ran out of memory after 14 minutes; one on 8 threads with
  nothing beside it is next.
- The top's clock tree misses the insertion budget at SS: its own flops arrive
  548 to 646 ps after the pin (`ctl_clk`'s 574 to 615 ps), against 600 ps, on a
  trunk that runs about 140 um down the middle channel and 345 um along the
  spine to each end. The product's settings were kept, and no tree for the new
  outline was tried (DR-23 asks for one).
- The lead that the SoC may give `ctl_clk` over `core_clk` is 26.3 ps, under
  the 33 ps of DR-23, and no hold padding was added yet.
- The derivative's limits hold no outline goal yet.
- The spare flops are clocked without a gate (264 sinks in all), and the reset
  check simulates the RTL, which holds no spare cell.
- The derivative's top bench runs take 89 s together (ci-11), over the sign-off
  command's advice of 40 s. Most of it is the sweep of every queue of every
  tile, which the mutant check needs (a quarter sweep left 25 of 30 and 13 of
  20 caught).
- The top's placed timing, before any timing repair, misses by 236 ps on the
  AXI input paths of `ctl_clk` (route-3-top-f256). The tree stage's repair
  closes them (+54 ps at global route), as in the product.

## Using it

The sign-off command `signoff` must be installed; the rest of the tools, and
which of them runs each step, are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the landing checks (runs `make ci`) |
| `make ci` | design, testbench, coverage and mutants of release 1.2's tile and top and of the derivative's tile and top, both tiles through global placement with the equivalence of their netlists and the floorplan rules, and early sign-off of release 1.2's levels |
| `make sim` | every testbench run in the simulator |
| `make model` | the Murphi models of the protocol and of the tile pipeline |
| `make final-tile views-tile` | the tile to GDS and its views for the top |
| `make final-top views-top` | the top of release 1.0 to GDS and its views |
| `make final-top-eco1 views-top-eco1` | ECO 1 on the routed top, to GDS, and its views |
| `make final-top-eco2 views-top-eco2` | ECO 2 (FUNC_ENABLE) on ECO 1's routed top, to GDS, and its views |
| `make eco2-sources` | release 1.2's RTL and testbench, patched copies of `rtl/` and `tb/` |
| `make signoff` | both levels from their sources to GDS, the top through ECO 1 and ECO 2, the sign-off command on the tile and ECO 2's top, then the own checks (`RELEASE=1` adds the release bars) |
| `make own-checks` | scan shift, reset, clocks, clock pin skew, scan enable timing, Vt share, utilization, flat timing, the routing rules and the keep-out in the abstract |
| `make handoff HANDOFF_RUN=NAME` | GDS, abstract, Liberty and constraints of each corner, netlist, SPEF, pin order, scan chains, rules report and a manifest naming the commit and run, for each level in `build/handoff/` |
| `make handoff-read` | the top's hand-off read into the static timer with a one-instance netlist, at each corner |
| `make power-sources` | the drop check's feed points of both levels, from the top's floorplan |
| `make f256-sources` | the derivative's RTL and testbenches, patched copies of `rtl/` and `tb/` |
| `make final-tile-f256 views-tile-f256 final-top-f256 views-top-f256` | the derivative's levels to GDS, through the clock-layer stage, and their views |
| `make signoff-top-f256` | the sign-off command on the derivative's tile, then its top (`RECORD=1` writes their figures) |
| `make own-checks-f256` | the own checks on the derivative's databases and RTL, the spare cells' check included |
| `make power-sources-f256` | the drop check's feed points of the derivative's levels |

Build results go to `build/`; a stage is redone when the content of one of its
inputs changes. `make ci` runs the four design checks side by side, on 3 threads each, with a
step that takes both tiles through placement, whose stages keep their own thread
counts (4 and 8), and writes each step's log to `build/ci/`. The specification is in doc/: the plan, the interface
specification, the tile schedule, the top units, the floorplan, the models, the
own checks, the design review and the integration notes. runs/ holds the table
of runs and a record of each run that decided something.
