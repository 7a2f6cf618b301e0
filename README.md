# chesterlite-scan

chesterlite-scan is the zone-map scan scheduler and bitmap merge of a
computational-storage SSD controller. It sits between the controller's DRAM
buffer manager (north) and its flash channel controllers (south). For each
page header it tests the page's minimum and maximum against up to four
ranges of its column, drops pages that cannot match, fetches the others,
decodes their bit-packed values in four lanes, and sends one selection
bitmap per row group, combined over four columns by a programmed boolean
table, strictly in row-group order. It is built in ASAP7 for 1.0 GHz at the
SS corner, as a top (`zone_scan`) with four lane partitions (`scan_lane`)
and a merge partition (`bitmap_merge`), 18 SRAM macros and about 158,000
cells after routing (4 x 23,203 in the lanes, 19,108 in the merge and
45,952 in the top, buffers, hold repair and clock tree included).

![Routed top level](runs/zone_scan_final.png)

**Status.** Not signed off at the top. The lane and merge partitions
pass the sign-off command (SIGNOFF PASS). In the top's last whole run 27
checks passed, DRC, LVS, IR drop, clocks, power, coverage, mutants and the
levels check among them. Slack failed by 2.5 ps of setup on one path and
by 9.9 ps of hold on three paths of the test modes. Exceptions failed only
because the constraints were edited while that run was in progress; a run
of the exceptions, constrained and sdc checks on the committed constraints
passes. The RTL is frozen at commit c20d444 (the
chesterlite-scan specification, section 13). The late change is built as
an ECO on the routed top (`make eco`), and its partial sign-off misses by
1.1 ps of setup on page_tvalid beside the base's three hold paths. Open
items stand in `signoff/pending` with their figures.

## Targets and results

The figures below come from one build folder and the sign-off runs
recorded in "Second whole sign-off of every level" (runs/). The top's
last runs judged the build of commit 2e96540, and the build of commit
68119b4 streams the same bytes. The partitions' layouts there are those
that their own passing runs judged, and a clean clone of an earlier commit
with the same partition flow rebuilt their streams byte for byte. Setup is read at SS
with 5% OCV and hold at FF, on extracted parasitics. Figures through the
SRAMs rest on their typical-only timing views, derated by 10%, and are
estimates.

| Target | Specification | Result | Where measured |
|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C | lane +43.7 ps, merge +43.7 ps, top -2.5 ps on one path (open) (sign-off) | "Second whole sign-off of every level", section 3 |
| Hold at FF | no violation | lane +14.0 ps, merge +12.5 ps, top -9.9 ps on three paths in the test modes (open) (sign-off, worst mode) | sign-off runs |
| Fabric clock | 400 MHz | met (sign-off, the top's hclk paths in func mode) | sign-off runs |
| Port skew at port registers | at most 5% of the period | lane 17.4 ps, merge 5.5 ps, top 12.3 ps (at SS) | sign-off clocks check |
| Clock pin slew at TT | at most 60 ps | lane 53.6 ps, merge 26.5 ps, top 29.0 ps | sign-off clocks check |
| Flat timing across the levels | no violation | setup +5.8 ps, hold +6.0 ps | `make flat-timing`; the same record, section 4 |
| Scan | full scan, 24 chains, 100 MHz shift | 24 chains, shift passes on every chain of the final netlists | `make scan-shift CHECKS_STAGE=final` |
| Top chain length | about 1,200 flops | 1,382 (open: the top's own logic holds 5,354 scan flops) | `scripts/check_floorplan.py` |
| SLVT share | at most 35% of cells | 0% | `make slvt-share` |
| Partition utilization at start | 50% | lane 51%, merge 59% at placement (open) | `scripts/check_floorplan.py` |
| Channel width | at most 12 um | 8 um | `scripts/check_floorplan.py` |
| Outline | 6:1 | 720 x 120 um | `flow/zone_scan.tcl` |
| Static IR drop | 1.5% share of 3% per level | lane 0.27%, merge 0.99%, top 1.32% | sign-off ir check |
| DRC, LVS | no error beyond a stock block's | every level: DRC and LVS pass | sign-off runs |
| Cells, lane / merge / top's own (limits) | 40,000 / 36,000 / 24,000 | synthesized 17,030 / 15,081 / 17,779 | sign-off size check |
| Rows per 1,000 cycles (workload) | at least 28,000 | 31,638 | bench `test=workload` |
| Peak rows per 1,000 cycles | at least 32,000 | 32,000 (estimated, see below) | bench `test=workload` |
| Header to fetch | at most 7 cycles | 3 | bench `test=latency` |
| Page-done to dispatch | at most 6 cycles | 3 | bench `test=latency` |
| Coverage | 90% lines and branches | 100%, 100% at every level | sign-off coverage check |
| Mutants caught | 85% of all, 70% of control logic | lane 27 of 30 and 18 of 20, merge 28 of 30 and 16 of 20 (partial runs with the current testbench; 26/17 and 26/14 in the whole runs, before its new checks), top 28 of 30 and 16 of 20 | sign-off mutants check |
| Late change budgets on the base layout | page 550 ps, bitmap 500 ps | page inputs -80.0 ps, bmp_tready -29.8 ps, bitmap outputs +67.3 ps (open) | `make late-change-timing` |
| Late change ECO, setup at its budgets | no violation | page_tvalid -1.1 ps (sign-off) and -0.6 ps (own), other page inputs +10.1 ps, bitmap outputs +37.6 ps, bmp_tready +22.9 ps (open) | "Late change ECO on the routed top" |
| Late change ECO, cells changed | at most 3% | 1,098 added, resized or moved (2.39%), 616 removed | `make eco-cell-count` |

The peak figure is estimated by the testbench from the bitmap times and the
decode schedule that they allow, since decoded rows cannot be counted at the
ports. Mutants that survive are listed with the reason that no check
catches them in section 5 of the same record. The late change budgets are the
base layout timed with the later revision's budgets and pin sites; the ECO
that must meet them has not been started.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design and bench checks on every
level (with coverage and mutants on the top's bench), the lane through
placement, the equivalence of the placed lane with
its RTL, the early sign-off of every level, and the floorplan and scan
check. Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, grid, scan and placement of every level |
| `make model` | the Murphi models of the slot and ordering protocol (outside CI) |
| `scripts/run_bench.sh` | the twelve testbench runs in Verilator (`--simulator` for the simulator) |
| `make checks` | four-state after reset, scan shift, SLVT share |
| `make equiv` | equivalence of each level's placed netlist with its RTL |
| `make gds` | every level through clock tree, routing and fill to GDS |
| `make checks CHECKS_STAGE=final`, `make checks-test` | the own checks on the routed netlists, and each on a bad input |
| `make flat-timing`, `make late-change-timing` | timing across the levels, and with the late change's budgets |
| `make eco`, `make eco-gds` | the late change's ECO on a copy of the routed top, and its GDS |
| `make eco-cell-count`, `make late-change-timing-eco`, `make check-floorplan-eco`, `make equiv-eco` | the ECO's own checks (each with a `-test` target on a bad input, `equiv-eco-base-test` for equivalence) |
| `make handoff` | the views for chip integration of both revisions (GDS, LEF, Liberty, netlists, SPEF, constraints) |
| `make signoff` | every level to GDS, one whole recorded sign-off run a level, then the own checks |
| `signoff run signoff/LEVEL.toml` | the sign-off of one level, one run at a time |

A build in another folder takes `BUILD=FOLDER`; sign-off then takes
`-D level_dir=FOLDER/LEVEL` for a partition and `-D build_dir=FOLDER` for
the top. Only the sign-off command's verdict signs a level off; the
project's own checks cover what it does not judge (scan shift, four-state
after reset, flat timing, SLVT share, floorplan and scan targets, and the
late change's budgets). `make signoff` has not yet been run whole from a
clean checkout: the runs recorded here were made with the same commands on
a build folder of this flow.

The project needs the sign-off command `signoff`, OpenROAD (pictures),
Verilator, KLayout, Python 3, Tcl, and the ASAP7 platform under
`$FLOW_HOME`. The synthesis, layout, simulation and equivalence tools and
their versions are listed in `tools/README.rst`. `make model` needs the
Debian package rumur.

## Documents

| Document | File | Contents |
|---|---|---|
| chesterlite-scan specification | `doc/specification.rst` | units, pipeline, resets, crossings, floorplan, clocking, RTL freeze |
| chesterlite-scan interface specification | `doc/interface.rst` | ports, formats, registers and the rules seen at them |
| chesterlite-scan design review | `doc/design_review.rst` | review findings with their fixes and covering runs |
| Protocol models | `doc/protocol_models.rst` | the protocol models and what they found |
| chesterlite-scan integration notes | `doc/integration.rst` | notes for chip integration and the hand-off views |
| Run records | `runs/*.rst`, `runs/runs.csv`, `runs/signoff.csv` | one record for each run that decided something; the last is "Second whole sign-off of every level" |
