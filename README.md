# Tilefish-RTR

Tilefish-RTR is the SR-IOV request router of a PCIe x16 Gen5 endpoint. It
classifies every downstream request header against the BARs of 4 PFs and their
VFs, queues it per function and class in one of eight hardened tiles, and
delivers it with its function number, one header a cycle at 850 MHz on ASAP7.
The block serves 1,024 functions (`FUNCS_PER_TILE` = 128) with 48 SRAM macros,
six in each tile.

![routed tile](doc/tile_layout.png)

The routed tile (133.5 x 110.8 um): header banks at the east and west edges,
attribute banks over the link and tail register files in the inner columns,
standard cells between them.

## Status

Not signed off as a block, and the RTL is not frozen. The tile is signed off:
the sign-off command gives SIGNOFF PASS on the routed tile (run
signoff-2-tile).
The top is placed, and its placed setup slack at the slow corner misses the
placement target by 138 ps. A trial route of the top reached detailed routing
with a clock tree that misses its insertion and skew targets. Figures below are
from the commit that holds this file unless a run is named; each run is
recorded in runs/.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 850 M/s | 850 M/s | bench `workload` |
| Idle latency | 11 cycles | 10 cycles | bench `latency` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff-2-tile |
| Tile setup, slow corner | 0 ps | +101.6 ps | signoff-2-tile |
| Tile hold, fast corner | 0 ps | +11.2 ps | signoff-2-tile |
| Tile clock skew | 80 ps | 12.5 ps at flops, 46.9 ps with the memories | signoff-1-tile, own check |
| Tile insertion delay | 350 ps | 230 ps mean, 271.7 ps latest | signoff-1-tile, own check |
| Tile static IR drop | 1.0% | 0.50%, fed over all M6 pins | signoff-1-tile |
| Tile rule counts: clock layers, padding, M6 tracks | 0 | 0, 0, 0 | route-3-tile |
| Tile SLVT share | 35% | 0.5% | route-3-tile |
| Tile utilization at RTL freeze | 52% | 52.1% (open) | own check on route-3-tile |
| Tile mutants caught | 85% / 70% | 90% / 100% | signoff-2-tile |
| Top placed setup, slow corner | -59 ps | -197.1 ps (open) | place-4-top |
| Top mutants caught | 85% / 70% | 90% / 85% | mutants-1 |
| Top insertion and skew | 600 ps / 100 ps | 797 ps / 353 ps (open) | route-3-top, trial |
| M7 reservation at the top | 0 | not measured | |
| Block outline | about 2:1 | 569.952 x 285.536 um | place-1-top |
| Channels between tiles | 12 um | 12.000 um | own check |
| Cells, tile | about 27,000 | 28,138 synthesized | synth-2-tile |
| Cells, top | about 18,000 | 49,329 synthesized | place-4-top |

The top holds 2.7 times its estimate, most of it the 96 merge buffer entries
of 166 bits that let one tile stream alone at one header a cycle. Open items
stand in `signoff/pending` with their figures. The top's whole sign-off has not
been run.

## Using it

The sign-off command `signoff` must be installed; the rest of the tools, and
which of them runs each step, are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the landing checks (runs `make ci`) |
| `make ci` | design, bench, coverage and mutants at both levels, the tile through global placement, equivalence of its netlist, the floorplan rules and early sign-off at both levels |
| `make sim` | every bench run in the simulator |
| `make model` | the Murphi models of the protocol and of the tile pipeline |
| `make final-tile views-tile` | the tile to GDS and its views for the top |
| `make own-checks` | scan shift, reset, clocks, Vt share, utilization and flat timing |
| `make signoff-top` | the sign-off command at both levels |

The specification is in doc/: plan.rst (design), interface.rst (ports and
registers), tile_schedule.rst, top_units.rst, floorplan.rst, model.rst,
checks.rst and design_review.rst. runs/ holds the table of runs and a record of
each run that decided something.
