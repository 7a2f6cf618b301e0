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
and a merge partition (`bitmap_merge`), 18 SRAM macros and about 145,000
cells after routing (4 x 22,843 in the lanes, 17,256 in the merge and
36,524 in the top, buffers, hold repair and clock tree included). Two
revisions are built: the base, and the late change, an ECO on the base's
routed top that moves the bitmap bus to the south edge and takes tighter
page and bitmap budgets.

![Routed top level](runs/zone_scan_final.png)

**Status.** Release 1.2 (run RC5, commit 66f0998). One `make signoff` from
a clean checkout rebuilt every level of both revisions and ran every
sign-off configuration: every level of both revisions gives SIGNOFF PASS.
The project's own checks pass, except `make late-change-timing` on the
base, which stays open on bmp_tready and the bitmap outputs at their late
pin sites (the late change's ECO repairs both). `make handoff` built both
revisions with constraints that stand alone, and its check passed in all
18 sessions. Release 1.2 takes the top's hold cells from 12,948 to 4,174:
the tester pulses one clock in each capture cycle, so the paths between
clk and hclk are crossings in every mode (specification, section 9.1), and
hold repair at the top may take the LVT delay cells. Open items stand in
`signoff/pending` with their figures and causes.

## Targets and results

Every figure comes from run RC5 of commit 66f0998 (record "Hold cells by
cause", section 5): one `make -j 3 SIGNOFF_CORES=12 signoff` from a clean
checkout with an empty build folder, which built both revisions, ran the
sign-off command on every configuration and then the project's own
checks, followed by `make handoff` and `make hold-cells` on the same
build. The partitions' layouts are equal to those of release 1.1. Setup is read at SS with 5% OCV and hold at FF,
on extracted parasitics. Figures through the SRAMs rest on their
typical-only timing views, derated by 10%, and are estimates. The targets
and results are given in the following table.

| Target | Specification | Base revision | Late change | Where measured |
|---|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C | lane +46.1 ps, merge +36.1 ps, top +15.7 ps | +11.4 ps | sign-off slack check |
| Hold at FF | no violation | lane +10.5 ps, merge +7.3 ps, top +4.9 ps (worst mode) | +5.0 ps (worst mode; +6.8 ps in release 1.1, see below) | sign-off slack check |
| Hold cells (routed) | (no limit) | lane 1,935, merge 2,002, top 4,174 (12,948 in release 1.1); block 13,916 (22,690) | top 4,036 | `make hold-cells` |
| Fabric clock | 400 MHz | met (the top's hclk paths in func mode) | met | sign-off slack check |
| Port skew at port registers | at most 5% of the period or 30 ps | lane 16.9 ps, merge 6.0 ps, top 14.3 ps | 14.0 ps; clock trees unchanged (sign-off frozen check) | sign-off clocks check |
| Clock pin slew at TT | at most 60 ps | lane 53.6 ps, merge 29.9 ps, top 27.6 ps | 27.6 ps | sign-off clocks check |
| Flat timing across the levels | no violation | setup +14.0 ps, hold +6.5 ps | setup +12.4 ps, hold +5.8 ps | `make flat-timing`, `make flat-timing-eco` |
| Scan | full scan, 24 chains, 100 MHz shift | 24 chains; shift passes through every chain of the final netlists | shift passes through the 24 chains of the ECO's final netlist | `make checks CHECKS_STAGE=final`, `make scan-shift-eco` |
| Chain length | as planned (specification, section 9) | lane 1,180, merge 880, top 1,382 (planned 1,382 from the top's clock split) | unchanged; bitmap pins on the south edge's east fifth (floorplan check, 52 items) | `make check-floorplan-final`, `make check-floorplan-eco` |
| Clock gating | registers that load together behind a gate | 22.67% of the top's own flops, 32.90% of a lane's, 43.22% of the merge's, 32.24% of the block's | unchanged | `make clock-gate-share` |
| SLVT share | at most 35% of cells | 0% at every level | 0% | `make slvt-share`; `scripts/slvt_share.py` on the ECO's DEF |
| Partition utilization at start | 50% | lane 54.9%, merge 49.5% (band 45 to 55%) | unchanged | `make check-floorplan-final` |
| Outline, channels | 720 x 120 um (6:1), channels at most 12 um | 720 x 120 um, channels 8 to 12 um | unchanged | `make check-floorplan-final` |
| Static IR drop | 1.5% share of 3% per level | lane 0.42%, merge 0.70%, top 1.26% | 1.26% | sign-off ir check |
| DRC, LVS | no error beyond a stock block's | pass at every level | pass | sign-off runs |
| Cells, lane / merge / top's own (limits) | 40,000 / 36,000 / 24,000 | synthesized 17,760 / 12,296 / 17,518 | unchanged | sign-off size check |
| Power on the workload | (no limit) | lane 19.1 mW, merge 55.5 mW, top 155.0 mW (155.6 mW in release 1.1) | top 155.0 mW | sign-off power check |
| Cell area, placed cells of the top | (no limit) | 4,722.9 um2, 36,524 cells (5,844.3 um2 and 46,937 in release 1.1) | 4,718.1 um2, 36,463 cells | sign-off size and area figures |
| Rows per 1,000 cycles (workload) | at least 28,000 | 31,858 | RTL unchanged | bench `test=workload`, sign-off goals check |
| Peak rows per 1,000 cycles | at least 32,000 | 32,000 in a steady window of the workload run | RTL unchanged | bench `test=workload`, sign-off goals check |
| Header to fetch, page-done to dispatch | at most 7 and 6 cycles | 3 and 3 | RTL unchanged | bench `test=latency` |
| Coverage | 90% lines and branches | 100%, 100% at every level | RTL unchanged | sign-off coverage check |
| Mutants caught | 85% of all, 70% of control logic | lane 26 of 30 and 18 of 20, merge 27 of 30 and 16 of 20, top 28 of 30 and 16 of 20 | top 28 of 30 and 16 of 20 | sign-off mutants check |
| Late change budgets | page 550 ps, bitmap 500 ps, no violation | page inputs +12.2 ps, bitmap outputs -45.9 ps, bmp_tready -94.1 ps, on the base at the late pin sites (open) | page inputs +15.1 ps, bitmap outputs +25.1 ps, bmp_tready +13.9 ps | `make late-change-timing`, `make late-change-timing-eco` |
| Late change cells changed | at most 3% | | 105 added, resized or moved (0.29%), 154 removed | `make eco-cell-count` |
| Hand-off constraints | read without the sign-off command | 9 of 9 sessions pass (3 modes, 3 corners) | 9 of 9 | `make handoff-check`, `make handoff-check-test` |
| Late change equivalence | netlist equal to the RTL and the base | | proved equal to both | `make equiv-eco` |

The peak is counted at page\_ over 16,384 cycles from 1,024 cycles after
the first page beat of the workload run (specification, section 7.2), and
the workload run fails below it. A lane decodes a page from its first
written word, so a lane no longer waits for a page that has begun to
arrive. The base carries the late page budget itself: the flow times the
page inputs at 550 ps, the page port registers have no load enable, and
repair behind the top's tree uses LVT cells, whose delay changes less
between SS and FF (specification, section 10). The late change's hold
(+5.0 ps) is 1.8 ps under release 1.1's: its ECO takes hold buffers off the
page inputs to reach their 550 ps budget, down to a floor of 8 ps in its
own timing. The mutants that survive are those of release 1.1, listed with
their verdicts in the closure record, section 10.1, five of them as
stimulus that the bench does not reach.

## Release

Release 1.2 is commit 66f0998, tag v1.2, run RC5. The state of each
revision and level is given in the following table.

| Revision | Level | Sign-off | Run |
|---|---|---|---|
| Base | scan_lane | SIGNOFF PASS | RC5, commit 66f0998 |
| Base | bitmap_merge | SIGNOFF PASS | RC5, commit 66f0998 |
| Base | zone_scan | SIGNOFF PASS (29 checks) | RC5, commit 66f0998 |
| Late change | scan_lane, bitmap_merge | the base's partitions, unchanged (SIGNOFF PASS above) | RC5, commit 66f0998 |
| Late change | zone_scan_eco | SIGNOFF PASS (30 checks, frozen base among them) | RC5, commit 66f0998 |

`make handoff` built the views of both revisions from the RC5 build, with
each mode's constraints reading their reference pins from a generated file
instead of the sign-off command's install path. The open item in
`signoff/pending` is the following.

| Item | Figure | Cause |
|---|---|---|
| Late change budgets on the base (late-change-timing) | bmp_tready -94.1 ps, bitmap outputs -45.9 ps at their late sites (page inputs +12.2 ps) | the bitmap bus keeps its east pins and paths in the base; moved to the south edge's east fifth without repair, its nets are too long. Three attempts on the base missed bmp_tready (closure record, section 5); the late change's ECO buffers the moved nets and meets both (+13.9 and +25.1 ps) |

Release 1.1 (commit 662807a, tag v1.1, run RC4) is recorded in the closure
record, section 10, and release 1.0 (commit db30765, tag v1.0) in the record
"Release 1.0" in runs/.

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
| `make handoff` | the views for chip integration of both revisions (GDS, LEF, Liberty, netlists, SPEF, constraints with each corner's reference pins), then `make handoff-check` |
| `make handoff-check`, `make handoff-check-test` | each hand-off folder's constraints timed flat in OpenSTA from the folder alone, for every mode and corner, and the check on two bad folders |
| `make hold-cells` | the hold cells of every routed level and of the late change, by cause |
| `make signoff` | every level and the late change's ECO to GDS, one whole recorded sign-off run a level and revision, then the own checks |
| `signoff run signoff/LEVEL.toml` | the sign-off of one level, one run at a time |

A build in another folder takes `BUILD=FOLDER`; sign-off then takes
`-D level_dir=FOLDER/LEVEL` for a partition and `-D build_dir=FOLDER` for
the top. Only the sign-off command's verdict signs a level off; the
project's own checks cover what it does not judge (scan shift, four-state
after reset, flat timing, SLVT share, floorplan and scan targets, and the
late change's budgets). Run RC5 of `make signoff` took 93 minutes
on 15 cores (`make -j 3 SIGNOFF_CORES=12 signoff`).

The project needs the sign-off command `signoff`, OpenROAD and OpenSTA
(pictures, the extraction of routed layouts and the hand-off
constraints),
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
| Run records | `runs/*.rst`, `runs/runs.csv`, `runs/signoff.csv` | one record for each run that decided something; the last are "Hold cells by cause" (release 1.2), "Hand-off constraints without the sign-off helper", "Closure of every level" (section 10 for release 1.1) and "Late change ECO on the routed top" |
