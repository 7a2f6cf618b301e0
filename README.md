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
and a merge partition (`bitmap_merge`), 18 SRAM macros and about 150,000
cells after routing (4 x 22,002 in the lanes, 17,256 in the merge and
44,767 in the top, buffers, hold repair and clock tree included). Two
revisions are built: the base, and the late change, an ECO on the base's
routed top that moves the bitmap bus to the south edge and takes tighter
page and bitmap budgets.

![Routed top level](runs/zone_scan_final.png)

**Status.** Not signed off, and release 1.0 has not been made. On the
base revision the lane and the merge pass the sign-off command (SIGNOFF
PASS), and the top's whole run gives SIGNOFF OPEN: 28 checks pass, DRC,
LVS, IR drop and slack in every mode among them, and only the goals check
stays open, on the peak rate of its workload. The late change revision is
built by `make eco`; its partial sign-off passes the frozen and electrical
checks and misses setup by 2.2 ps on the page inputs at 550 ps. Open items
stand in `signoff/pending` with their figures and causes.

## Targets and results

The base figures come from build C11 and the whole sign-off runs recorded
in "Closure of every level" (runs/): the lane judged at commit 3d7347d, the
merge at 2561a7f and the top at 3cb12e5, with the same partition layouts
and RTL. The late change figures come from the ECO run E9 on the same
base (script of commit aa29032), recorded in "Late change ECO on the
routed top". Setup is read at SS
with 5% OCV and hold at FF, on extracted parasitics. Figures through the
SRAMs rest on their typical-only timing views, derated by 10%, and are
estimates. The targets and results are given in the following table.

| Target | Specification | Base revision | Late change | Where measured |
|---|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C | lane +37.5 ps, merge +36.1 ps, top +7.8 ps | -2.2 ps on 11 paths from page_tvalid at 550 ps (open), otherwise met | sign-off slack check |
| Hold at FF | no violation | lane +9.7 ps, merge +7.3 ps, top +6.9 ps (worst mode) | +5.6 ps (worst mode) | sign-off slack check |
| Fabric clock | 400 MHz | met (the top's hclk paths in func mode) | met | sign-off slack check |
| Port skew at port registers | at most 5% of the period or 30 ps | lane 17.4 ps, merge 6.0 ps, top 13.8 ps | clock trees unchanged (sign-off frozen check) | sign-off clocks check |
| Clock pin slew at TT | at most 60 ps | lane 53.0 ps, merge 29.9 ps, top 26.4 ps | clock trees unchanged | sign-off clocks check |
| Flat timing across the levels | no violation | setup +7.8 ps, hold +7.0 ps | not run | `make flat-timing` |
| Scan | full scan, 24 chains, 100 MHz shift | 24 chains; shift passes through every chain of the final netlists | chains unchanged | `make checks CHECKS_STAGE=final` |
| Chain length | as planned (specification, section 9) | lane 1,113, merge 880, top 1,382 (planned 1,382 from the top's clock split) | unchanged; bitmap pins on the south edge's east fifth (floorplan check, 52 items) | `scripts/check_floorplan.py` |
| Clock gating | registers that load together behind a gate | 22.67% of the top's own flops, 34.86% of a lane's, 43.22% of the merge's, 33.52% of the block's | unchanged | `make clock-gate-share` |
| SLVT share | at most 35% of cells | 0% at every level | not run | `make slvt-share` |
| Partition utilization at start | 50% | lane 53.6%, merge 49.5% | unchanged | `scripts/check_floorplan.py` |
| Outline, channels | 720 x 120 um (6:1), channels at most 12 um | 720 x 120 um, channels 8 to 12 um | unchanged | `scripts/check_floorplan.py` |
| Static IR drop | 1.5% share of 3% per level | lane 0.31%, merge 0.70%, top 1.26% | not run | sign-off ir check |
| DRC, LVS | no error beyond a stock block's | lane and merge pass, top passes | not run | sign-off runs |
| Cells, lane / merge / top's own (limits) | 40,000 / 36,000 / 24,000 | synthesized 17,030 / 12,296 / 17,751 | unchanged | sign-off size check |
| Power on the workload | (no limit) | lane 18.8 mW, merge 55.5 mW, top 153.9 mW | not run | sign-off power check |
| Rows per 1,000 cycles (workload) | at least 28,000 | 31,638 | RTL unchanged | bench `test=workload` |
| Peak rows per 1,000 cycles | at least 32,000 | 31,812 in a steady window of the workload run (open) | RTL unchanged | bench `test=workload` |
| Header to fetch, page-done to dispatch | at most 7 and 6 cycles | 3 and 3 | RTL unchanged | bench `test=latency` |
| Coverage | 90% lines and branches | 100%, 100% at every level | RTL unchanged | sign-off coverage check |
| Mutants caught | 85% of all, 70% of control logic | lane 27 of 30 and 18 of 20, merge 27 of 30 and 16 of 20, top 28 of 30 and 16 of 20 | RTL unchanged | sign-off mutants check |
| Late change budgets | page 550 ps, bitmap 500 ps, no violation | page inputs -92.2 ps, bitmap outputs +70.8 ps, bmp_tready -57.7 ps, on the base at the late pin sites | page inputs -6.2 ps (open), bitmap outputs +40.9 ps, bmp_tready +11.8 ps | `make late-change-timing`, `make late-change-timing-eco` |
| Late change cells changed | at most 3% | | 1,330 added, resized or moved (2.97%), 668 removed | `make eco-cell-count` |
| Late change equivalence | netlist equal to the RTL and the base | | proved equal to both | `make equiv-eco` |

The peak is counted at page\_ over 16,384 cycles from 1,024 cycles after
the first page beat of the workload run (specification, section 7.2),
whose answers take 24 to 40 cycles; with every answer at 24 cycles the
same window reads 32,000. The page inputs cannot meet 550 ps on the base,
because their hold at FF asks about 82 ps of delay, most of it the 5%
derates on both whole clock latencies of a budget counted from a reference
register, and that delay costs about three times as much at SS
("Closure of every level", section 5).

## Release

Release 1.0 has not been made: `make signoff` has not been run whole from a
clean checkout, and neither revision is signed off at every level. The
state of each level and revision, from the runs named in the table, is
given in the following table.

| Revision | Level | Sign-off | Run |
|---|---|---|---|
| Base | scan_lane | SIGNOFF PASS | whole run, commit 3d7347d |
| Base | bitmap_merge | SIGNOFF PASS | whole run, commit 2561a7f |
| Base | zone_scan | SIGNOFF OPEN: every check passes but goals (peak rate) | whole run, commit 3cb12e5 |
| Late change | zone_scan_eco | not signed off: slack fails by 2.2 ps on 11 page_tvalid paths at 550 ps; frozen and electrical pass; the other checks not run | partial run, "Late change ECO on the routed top" |

The open items in `signoff/pending` are the following.

| Item | Figure | Cause |
|---|---|---|
| Peak rows per 1,000 cycles (zone_scan and zone_scan_eco goals) | 31,812 against 32,000 | the workload's answers of 24 to 40 cycles leave a lane without its next page for a few cycles a page; with every answer at 24 cycles the window reads 32,000 |
| Late change, page inputs at 550 ps (zone_scan_eco slack, late-change-timing-eco) | -2.2 ps in sign-off, -6.2 ps in the own check | about 82 ps of hold delay at FF that a budget counted from a reference register needs, which the ECO can take off only where hold leaves room |
| Late change budgets on the base (late-change-timing) | page -92.2 ps, bmp_tready -57.7 ps | the base keeps its own budgets; the ECO meets the bitmap budgets and misses the page one as above |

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
| `make checks` | four-state after reset, scan shift, SLVT share, clock gating share |
| `make equiv` | equivalence of each level's placed netlist with its RTL |
| `make gds` | every level through clock tree, routing and fill to GDS |
| `make checks CHECKS_STAGE=final`, `make checks-test` | the own checks on the routed netlists, and each on a bad input |
| `make flat-timing`, `make late-change-timing` | timing across the levels, and with the late change's budgets |
| `make eco`, `make eco-gds` | the late change's ECO on a copy of the routed top, and its GDS |
| `make eco-cell-count`, `make late-change-timing-eco`, `make check-floorplan-eco`, `make equiv-eco`, `make scan-shift-eco`, `make four-state-eco` | the ECO's own checks (each with a `-test` target on a bad input, `equiv-eco-base-test` for equivalence; the last two use the scripts of `make checks` and their tests) |
| `make handoff` | the views for chip integration of both revisions (GDS, LEF, Liberty, netlists, SPEF, constraints) |
| `make signoff` | every level and the late change's ECO to GDS, one whole recorded sign-off run a level and revision, then the own checks |
| `signoff run signoff/LEVEL.toml` | the sign-off of one level, one run at a time |

A build in another folder takes `BUILD=FOLDER`; sign-off then takes
`-D level_dir=FOLDER/LEVEL` for a partition and `-D build_dir=FOLDER` for
the top. Only the sign-off command's verdict signs a level off; the
project's own checks cover what it does not judge (scan shift, four-state
after reset, flat timing, SLVT share, floorplan and scan targets, and the
late change's budgets). `make signoff` has not been run whole from a
clean checkout: the runs recorded here were made with the same commands on
a build folder of this flow, one level at a time.

The project needs the sign-off command `signoff`, OpenROAD (pictures and
the extraction of routed layouts),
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
| Run records | `runs/*.rst`, `runs/runs.csv`, `runs/signoff.csv` | one record for each run that decided something; the last are "Closure of every level" and "Late change ECO on the routed top" |
