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

**Status.** Release 1.0 (commit db30765), not signed off as a whole. One
`make signoff` from a clean checkout rebuilt every level of both revisions
and ran every sign-off configuration (record "Release 1.0" in runs/). The
lane and the merge pass (SIGNOFF PASS). The top of each revision gives
SIGNOFF OPEN: every other check passes, DRC, LVS, IR drop and slack in
every mode among them (the late change at 550 ps by +0.7 ps), and only the
goals check stays open, on the peak rate of the workload. Open items
stand in `signoff/pending` with their figures and causes. After the
release, a lane that decodes a page from its first written word met the
peak goal in build W1 (branch `first-word-decode`), but the late change's
ECO did not close on the top built with it, so main keeps the release's
design (closure record, section 9).

## Targets and results

Every figure comes from the release run of commit db30765 (record
"Release 1.0" in runs/): one `make signoff` from a clean checkout, whose
base layouts equal those of build C11 and whose late change equals the ECO
run E10, byte for byte in their final DEF. Five of the late change's own
checks and its SLVT share were run on the same build afterwards, at
commit ee69cbe, and its flat timing at 36cfd2c (same record, section 4). Setup is read at SS
with 5% OCV and hold at FF, on extracted parasitics. Figures through the
SRAMs rest on their typical-only timing views, derated by 10%, and are
estimates. The targets and results are given in the following table.

| Target | Specification | Base revision | Late change | Where measured |
|---|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C | lane +37.5 ps, merge +36.1 ps, top +7.8 ps | +0.7 ps (page_tvalid at 550 ps) | sign-off slack check |
| Hold at FF | no violation | lane +9.7 ps, merge +7.3 ps, top +6.9 ps (worst mode) | +5.9 ps (worst mode) | sign-off slack check |
| Fabric clock | 400 MHz | met (the top's hclk paths in func mode) | met | sign-off slack check |
| Port skew at port registers | at most 5% of the period or 30 ps | lane 17.4 ps, merge 6.0 ps, top 13.8 ps | 13.4 ps; clock trees unchanged (sign-off frozen check) | sign-off clocks check |
| Clock pin slew at TT | at most 60 ps | lane 53.0 ps, merge 29.9 ps, top 26.4 ps | 26.4 ps | sign-off clocks check |
| Flat timing across the levels | no violation | setup +7.8 ps, hold +7.0 ps | setup +4.0 ps, hold +5.8 ps | `make flat-timing`, `make flat-timing-eco` |
| Scan | full scan, 24 chains, 100 MHz shift | 24 chains; shift passes through every chain of the final netlists | shift passes through the 24 chains of the ECO's final netlist | `make checks CHECKS_STAGE=final`, `make scan-shift-eco` |
| Chain length | as planned (specification, section 9) | lane 1,113, merge 880, top 1,382 (planned 1,382 from the top's clock split) | unchanged; bitmap pins on the south edge's east fifth (floorplan check, 52 items) | `make check-floorplan-final`, `make check-floorplan-eco` |
| Clock gating | registers that load together behind a gate | 22.67% of the top's own flops, 34.86% of a lane's, 43.22% of the merge's, 33.52% of the block's | unchanged | `make clock-gate-share` |
| SLVT share | at most 35% of cells | 0% at every level | 0% | `make slvt-share`; `scripts/slvt_share.py` on the ECO's DEF |
| Partition utilization at start | 50% | lane 53.6%, merge 49.5% | unchanged | `make check-floorplan-final` |
| Outline, channels | 720 x 120 um (6:1), channels at most 12 um | 720 x 120 um, channels 8 to 12 um | unchanged | `make check-floorplan-final` |
| Static IR drop | 1.5% share of 3% per level | lane 0.31%, merge 0.70%, top 1.26% | 1.26% | sign-off ir check |
| DRC, LVS | no error beyond a stock block's | pass at every level | pass | sign-off runs |
| Cells, lane / merge / top's own (limits) | 40,000 / 36,000 / 24,000 | synthesized 17,030 / 12,296 / 17,751 | unchanged | sign-off size check |
| Power on the workload | (no limit) | lane 18.8 mW, merge 55.5 mW, top 153.9 mW | top 153.6 mW | sign-off power check |
| Rows per 1,000 cycles (workload) | at least 28,000 | 31,638 | RTL unchanged | bench `test=workload` |
| Peak rows per 1,000 cycles | at least 32,000 | 31,812 in a steady window of the workload run (open) | RTL unchanged | bench `test=workload` |
| Header to fetch, page-done to dispatch | at most 7 and 6 cycles | 3 and 3 | RTL unchanged | bench `test=latency` |
| Coverage | 90% lines and branches | 100%, 100% at every level | RTL unchanged | sign-off coverage check |
| Mutants caught | 85% of all, 70% of control logic | lane 27 of 30 and 18 of 20, merge 27 of 30 and 16 of 20, top 28 of 30 and 16 of 20 | top 28 of 30 and 16 of 20 | sign-off mutants check |
| Late change budgets | page 550 ps, bitmap 500 ps, no violation | page inputs -86.0 ps, bitmap outputs +31.4 ps, bmp_tready -107.1 ps, on the base at the late pin sites (open) | page inputs +1.6 ps, bitmap outputs +41.1 ps, bmp_tready +3.9 ps | `make late-change-timing`, `make late-change-timing-eco` |
| Late change cells changed | at most 3% | | 1,295 added, resized or moved (2.89%), 678 removed | `make eco-cell-count` |
| Late change equivalence | netlist equal to the RTL and the base | | proved equal to both | `make equiv-eco` |

The peak is counted at page\_ over 16,384 cycles from 1,024 cycles after
the first page beat of the workload run (specification, section 7.2),
whose answers take 24 to 40 cycles; with every answer at 24 cycles the
same window reads 32,000. The lane that decodes a page from its first
written word, on branch `first-word-decode`, reads 32,000 in this window
(closure record, section 9); main keeps the release's lane, since the late
change's ECO does not close on the top built with it. The page inputs cannot meet 550 ps on the base,
because their hold at FF asks about 82 ps of delay, most of it the 5%
derates on both whole clock latencies of a budget counted from a reference
register, and that delay costs about three times as much at SS
("Closure of every level", section 5). The ECO meets it by taking off the
hold padding that the fast corner leaves room for, on the port paths and on
page_tvalid's fanout branches ("Late change ECO on the routed top",
section 8).

## Release

Release 1.0 is commit db30765. One `make signoff` from a clean checkout of
it, with an empty build folder, rebuilt every level of both revisions to
GDS, ran the sign-off command whole on every configuration, and ran the
project's own checks (record "Release 1.0" in runs/, 135 minutes). Five
of the late change's own checks did not run in it, because the recipe's
checks stopped at the first failing one (late-change-timing on the base);
they were run on the same build at commit ee69cbe, whose recipe keeps
going, and passed. `make handoff` built the views of both revisions from
the same build. The design is not signed off as a whole: the state of each
revision and level is given in the following table.

| Revision | Level | Sign-off | Run |
|---|---|---|---|
| Base | scan_lane | SIGNOFF PASS | release run, commit db30765 |
| Base | bitmap_merge | SIGNOFF PASS | release run, commit db30765 |
| Base | zone_scan | SIGNOFF OPEN: 28 checks pass, goals open (peak rate) | release run, commit db30765 |
| Late change | scan_lane, bitmap_merge | the base's partitions, unchanged (SIGNOFF PASS above) | release run, commit db30765 |
| Late change | zone_scan_eco | SIGNOFF OPEN: 29 checks pass (frozen base among them), goals open (peak rate) | release run, commit db30765 |

The release run did not use the release bars (`signoff run --release`),
under which an open item fails. The partitions pass under them too (SIGNOFF
PASS, 29 checks each, on the same build); both top configurations would
fail under them on the same goal. The open items in `signoff/pending` are the following.

| Item | Figure | Cause |
|---|---|---|
| Peak rows per 1,000 cycles (zone_scan and zone_scan_eco goals) | 31,812 against 32,000 | every idle lane cycle of the window (354 of 65,536) is a lane whose next page has some but not all of its beats written, since a page starts only once its buffer has ended. Decoding from the first written word (branch `first-word-decode`) reads 32,000 and passes every other check of the base top in sign-off, but the late change's ECO on that top misses the page budget by 9 ps or more in fourteen variants, so it is not kept (closure record, section 9) |
| Late change budgets on the base (late-change-timing) | page -86.0 ps, bmp_tready -107.1 ps | the base keeps its own budgets (450 ps, and bmp_tready at its east site); the late change revision meets them |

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
| `make flat-timing`, `make flat-timing-eco`, `make late-change-timing` | timing across the levels, of the base and of the late change, and the base with the late change's budgets |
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
late change's budgets). The release run of `make signoff` took 135
minutes on 15 cores (`make -j 3 SIGNOFF_CORES=8 signoff`).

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
| Run records | `runs/*.rst`, `runs/runs.csv`, `runs/signoff.csv` | one record for each run that decided something; the last are "Closure of every level", "Late change ECO on the routed top" and "Release 1.0" |
