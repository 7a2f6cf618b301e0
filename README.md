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
and a merge partition (`bitmap_merge`), 18 SRAM macros and about 146,000
cells after routing (4 x 23,273 in the lanes, 17,784 in the merge and
35,503 in the top, buffers, hold repair, clock tree and spare cells
included). Two revisions are built: the base, and the late change, an ECO
on the base's routed top that moves the bitmap bus to the south edge and
takes tighter page and bitmap budgets. Every level carries spare cells
for metal-only fixes (specification, section 6.8).

![Routed top level](runs/zone_scan_final.png)

![Routed lane](runs/scan_lane_final.png)

**Status.** Release 1.5 (run RC9, commit bb4e799, tag v1.5) is the release.
It mends seven faults of release 1.4's RTL at the header port, the resets,
stale beats and the status crossings (design review, rows F1 to F7), and
carries release 1.4's overlong page rule in its RTL. The lane and the top
are placed and routed again from the RTL, the merge is rebuilt from
unchanged sources and equals release 1.4's, and the top's ports keep
release 1.4's places. One `make signoff` from a clean checkout built every
level and the late change's ECO and signed off each: every level of both
revisions gives SIGNOFF PASS. The project's own checks pass, except `make
late-change-timing` on the base, which stays open on bmp_tready at its
late pin site (the late change's ECO repairs it); the floorplan check and
the hand-off passed on RC9's build after commits 1c8d7d5 and f26984c,
which change no layout input (record "Release 1.5", section 4).

After the release, commit 3e0fbc8 adds bench checks that reach the four
branches RC9 missed, and commits db90b0a and 863c0df make the workload
run's steady window 65,536 cycles, judged at 32,000 less the count's
slack (Specification, section 7.2), with the documents that go with it.
Run RC10 is one `make signoff` of commit 863c0df from a clean checkout:
every layout equals RC9's byte for byte, and every level of both
revisions gives SIGNOFF PASS again. Open items stand in `signoff/pending`
and below, with their figures and causes.

## Targets and results

The figures come from run RC10 of commit 863c0df: one
`make -j 3 SIGNOFF_CORES=12 signoff` from a clean checkout with an empty
build folder, followed by `make handoff` and `make hold-cells` on the same
build (record "Steady window and run RC10"). Its layouts, and so its
layout figures, equal those of run RC9 (release 1.5, record "Release
1.5"). Setup is read at SS with 5% OCV and hold at
FF, on extracted parasitics. Figures through the SRAMs rest on their
typical-only timing views, derated by 10%, and are estimates. The targets
and results are given in the following table.

| Target | Specification | Base revision | Late change | Where measured |
|---|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C | lane +35.5 ps, merge +34.4 ps, top +23.8 ps (release 1.4: +49.6, +34.4, +34.2 ps) | +22.9 ps | sign-off slack check |
| Hold at FF | no violation | lane +12.6 ps, merge +13.5 ps, top +6.3 ps, worst mode | +4.7 ps (worst mode) | sign-off slack check |
| Spare cells | at least 1% of placed cells, within 30 um of every cell | lane 360 in 12 groups (1.57%, 20.2 um), merge 270 in 9 (1.54%, 19.0 um), top 610 in 61 (1.75%, 24.9 um) | top as the base | `make check-spares` |
| Hold cells (routed) | top at most 6,000, block at most 16,000 | lane 1,995, merge 1,935, top 2,287; block 12,202 (release 1.4: 2,083, 1,935, 2,146; 12,413) | top 2,244 | `make hold-cells` |
| Fabric clock | 400 MHz | met (the top's hclk paths in func mode) | met | sign-off slack check |
| Port skew at port registers | at most 5% of the period or 30 ps | lane 17.4 ps, merge 5.1 ps, top 29.7 ps | 29.4 ps | sign-off clocks check |
| Clock pin slew at TT | at most 60 ps | lane 52.7 ps, merge 29.9 ps, top 27.5 ps | 27.5 ps | sign-off clocks check |
| Flat timing across the levels | no violation | setup +23.6 ps, hold +6.8 ps | setup +22.8 ps, hold +4.8 ps | `make flat-timing`, `make flat-timing-eco` |
| Scan | full scan, 24 chains, 100 MHz shift | 24 chains; shift passes through every chain of the final netlists; spare flops off the chains | shift passes through the 24 chains of the ECO's final netlist | `make checks` |
| Chain length | as planned (specification, section 9) | lane 1,180, merge 880, top 1,395 | unchanged | `make check-floorplan-final`, `make check-floorplan-eco` |
| Clock gating | registers that load together behind a gate | 22.04% of the top's own flops, 32.90% of a lane's, 43.22% of the merge's, 32.04% of the block's (spare flops counted apart) | unchanged | `make clock-gate-share` |
| SLVT share | at most 35% of cells | 0% at every level | 0% | `make slvt-share` |
| Partition utilization at start | 50% | lane 54.9%, merge 49.5% (band 45 to 55%) | unchanged | `make check-floorplan-final` |
| Outline, channels | 720 x 120 um (6:1), channels at most 12 um | 720 x 120 um, channels 8 to 12 um | unchanged | `make check-floorplan-final` |
| Static IR drop | 1.5% share of 3% per level | lane 0.25%, merge 0.70%, top 1.26% | 1.26% | sign-off ir check |
| DRC, LVS | no error beyond a stock block's | pass at every level | pass | sign-off runs |
| Cells, lane / merge / top's own (limits) | 40,000 / 36,000 / 24,000 | synthesized 17,831 / 12,296 / 17,943 | unchanged | sign-off size check |
| Power on the workload | (no limit) | lane 19.4 mW, merge 55.7 mW, top 156.1 mW | 156.1 mW | sign-off power check |
| Rows per 1,000 cycles (workload) | at least 28,000 | 31,958 | as the base | bench `test=workload`, sign-off goals check |
| Peak rows per 1,000 cycles | 32 rows per cycle; the workload's steady window at least 31,937.5 at page_ (32,000 less the count's slack, Specification, section 7.2) | 32,001 (2,097,224 values in 65,536 cycles) | as the base | bench `test=workload`; sign-off goals check (at least 32,000 on the count, see below) |
| Widths 12, 16 and 32, rows per 1,000 cycles | at least 21,120, 15,840 and 7,920 | 21,240, 15,925 and 7,969 | as the base | bench `test=width8` |
| Header to fetch, page-done to dispatch | at most 7 and 6 cycles | 3 and 3 | as the base | bench `test=latency` |
| Coverage | 90% lines and branches | 100% lines (1,299), 100% branches (455; release 1.5, run RC9: 451 of 455) | as the base | sign-off coverage check |
| Mutants caught | 85% of all, 70% of control logic | lane 27 of 30 and 18 of 20, merge 27 of 30 and 16 of 20, top 28 of 30 and 15 of 20 (two survivors lower the rate inside the window's slack, see below) | 28 of 30 and 15 of 20 | sign-off mutants check |
| Late change budgets | page 550 ps, bitmap 500 ps, no violation | bmp_tready -81.5 ps at its late site (bitmap outputs +73.6 ps, page inputs +21.1 ps) on the base at the late pin sites (open) | page inputs +25.5 ps, bitmap outputs +56.1 ps, bmp_tready +22.8 ps | `make late-change-timing`, `make late-change-timing-eco` |
| Late change cells changed | at most 3% | | 154 added, resized or moved (0.43%), 57 removed | `make eco-cell-count` |
| Hand-off constraints | read without the sign-off command | 9 of 9 sessions pass (3 modes, 3 corners) | 9 of 9 sessions pass (3 modes, 3 corners) | `make handoff` (`make handoff-check`) |
| Late change equivalence | netlist equal to the RTL and the base | | proved equal to both | `make equiv-eco` |

The lane and the top are placed and routed again from the RTL in this
release. The lane's setup (+35.5 ps) is 14 ps under release 1.4's: its
worst path, from a range limit to a range comparison's match bit
(`u_range_compare/high[96]` to `match_bits[4]`), came out slower in the new
placement. The merge is rebuilt from unchanged sources, and its netlist and
DEF equal release 1.4's. The top keeps every port where release 1.4 had it
(`flow/zone_scan.pins.tcl`, generated from release 1.4's floorplan by
`scripts/pin_places.py`).

## Release

Release 1.5 is commit bb4e799, run RC9. Commit 863c0df (run RC10) is
release 1.5 with the bench and documents changed as above, and the
README's figures come from run RC10. The state of each revision and level
is given in the following table.

| Release | Revision | Level | Sign-off | Run |
|---|---|---|---|---|
| 1.5 with the changed bench | Both | scan_lane | SIGNOFF PASS (28 checks) | RC10, commit 863c0df |
| 1.5 with the changed bench | Both | bitmap_merge | SIGNOFF PASS (28 checks) | RC10, commit 863c0df |
| 1.5 with the changed bench | Base | zone_scan | SIGNOFF PASS (29 checks) | RC10, commit 863c0df |
| 1.5 with the changed bench | Late change | zone_scan_eco | SIGNOFF PASS (30 checks, frozen base among them) | RC10, commit 863c0df |
| 1.5 | Both | scan_lane | SIGNOFF PASS (28 checks) | RC9, commit bb4e799 |
| 1.5 | Both | bitmap_merge | SIGNOFF PASS (28 checks) | RC9, commit bb4e799 |
| 1.5 | Base | zone_scan | SIGNOFF PASS (29 checks) | RC9, commit bb4e799 |
| 1.5 | Late change | zone_scan_eco | SIGNOFF PASS (30 checks, frozen base among them) | RC9, commit bb4e799 |
| 1.4 | Both | scan_lane_metal, bitmap_merge, zone_scan, zone_scan_eco | SIGNOFF PASS | RC7, commit a2d29a2 (tag v1.4) |
| 1.3 | Both | scan_lane, bitmap_merge, zone_scan, zone_scan_eco | SIGNOFF PASS | RC6, commit edc304d (tag v1.3) |

Release 1.4 changed the lane by a metal-only fix on its spare cells. Its
scripts, patches and sign-off configuration (`metal.mk`, `eco/overlong_*`,
`eco/scan_lane_metal.tcl`, `signoff/scan_lane_metal.toml`, `designs/*_metal.json`,
`views/release_1_3`) are no longer needed, because the RTL and bench now
hold that change. They stay in the tree outside the Makefile and CI, and
run at commit a2d29a2 (tag v1.4), whose Makefile includes them.

The open items are given in the following table.

| Item | Figure | Cause |
|---|---|---|
| Late change budgets on the base (late-change-timing, `signoff/pending`) | bmp_tready -81.5 ps at its late site (bitmap outputs +73.6 ps, page inputs +21.1 ps) | the bitmap bus keeps its east pins and paths in the base; moved to the south edge's east fifth without repair, bmp_tready's net is too long. The late change's ECO buffers the moved nets and meets it |
| Rate losses inside the steady window's slack | lane mutant 100 (the unpacker's last buffer set at every group of an open page instead of at its start) and top mutant 107 (lane 3 starts a page only once its buffer has ended) survive RC10; RC9's bench (a window of 16,384 cycles judged at 32,000, 320 row groups) caught both. Probes outside the repository, Verilator, seeds 1 to 4: mutant 100 reads 31,976 to 32,005 in the window and 31,941 to 31,953 overall, mutant 107 31,977 to 31,986 and 31,931 to 31,938, against 31,984 to 32,007 and 31,955 to 31,962 unmutated (seeds 1 to 8) | a loss under 62.5 rows per 1,000 cycles lies inside the count's slack, and the overall figure's limit is 28,000. A check that judges them needs a finer measure than section 7.2 defines (each lane's window, or the order in which a lane's buffers are fetched again); none is written |
| Sign-off's peak goal and the count's slack | the goal compares the window count with 32,000, without the slack; seed 1, which sign-off runs, reads 32,001, and seeds 2, 4, 5, 7 and 8 read 31,984 to 31,998 in Verilator | the goal (at least 32,000) is the specification's limit on the peak, and the bench can only count at page_, where the count differs from the rows decoded by up to 62.5 per 1,000 cycles either way. A seed whose count falls below 32,000 inside the slack would fail the goal while the run meets section 7.2 |
| START and both resets (design review, row F8) | a START whose request hresetn clears while the core is in reset, or within two clk edges of rst_n's fall, is lost, and so is a START waiting for the end of the quiet time if hresetn clears its request and rst_n falls before it is loaded | only a register that neither reset clears could keep it, and such a register has no defined value at power-up. Interface specification, section 6.3 states the outcome |
| Bench plans in the two simulators | the simulator builds other plans than Verilator from the same seed | the bench draws several random values inside one expression, whose order of evaluation the language leaves open. The workload run passes in both (seed 1: 32,001 in Verilator, 32,003 in the simulator; record "Steady window and run RC10", section 2) |

Release 1.4 (commit a2d29a2, tag v1.4, run RC7) is recorded in
"Metal-only change of the lane", release 1.3 (commit edc304d, tag v1.3,
run RC6) in "Spare cells of release 1.3", release 1.2 (commit 66f0998, tag
v1.2, run RC5) in "Hold cells by cause", release 1.1 (commit 662807a, tag
v1.1, run RC4) in the closure record, section 10, and release 1.0 (commit
db30765, tag v1.0) in the record "Release 1.0" in runs/.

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
| `scripts/run_bench.sh` | the testbench runs in Verilator (`--simulator` for the simulator): the twelve that sign-off takes, and eight that each hold one check of them alone |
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
| `make check-spares`, `make check-spares-test` | the spare cells of every routed level against the plan, and the check on a lane with groups missing and an open spare input |
| `make signoff` | every level and the late change's ECO to GDS, one whole recorded sign-off run a level and revision, then the own checks |
| `signoff run signoff/LEVEL.toml` | the sign-off of one level, one run at a time |

A build in another folder takes `BUILD=FOLDER`; sign-off then takes
`-D level_dir=FOLDER/LEVEL` for a partition and `-D build_dir=FOLDER` for
the top. Only the sign-off command's verdict signs a level off; the
project's own checks cover what it does not judge (scan shift, four-state
after reset, flat timing, SLVT share, floorplan and scan targets, and the
late change's budgets). Run RC10 of `make signoff` took 87 minutes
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
| Run records | `runs/*.rst`, `runs/runs.csv`, `runs/signoff.csv` | one record for each run that decided something; the last are "Steady window and run RC10", "Release 1.5", "Metal-only change of the lane" (release 1.4), "Spare cells of release 1.3", "Hold cells by cause" (release 1.2), "Hand-off constraints without the sign-off helper" and "Closure of every level" (section 10 for release 1.1) |
