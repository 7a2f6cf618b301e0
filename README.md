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
cells after routing (4 x 23,246 in the lanes, 17,784 in the merge and
34,756 in the top, buffers, hold repair, clock tree and spare cells
included). Two revisions are built: the base, and the late change, an ECO
on the base's routed top that moves the bitmap bus to the south edge and
takes tighter page and bitmap budgets. Every level carries spare cells
for metal-only fixes (specification, section 6.8).

![Routed top level](runs/zone_scan_final.png)

![Routed lane with the metal-only change](runs/scan_lane_metal_final.png)

**Status.** Release 1.4 (run RC7, commit a2d29a2) is the release. One
`make signoff` from a clean checkout rebuilt release 1.3's layouts of
every level from the committed files, changed the lane by a metal-only
fix on its spare cells (an overlong page no longer sets its row group's
error flag, interface specification, section 4.4), and signed off the
changed lane, the merge and both tops with the changed lane in all four
instances: every level of both revisions gives SIGNOFF PASS. Release 1.3 (run RC6, commit edc304d, tag v1.3)
gives every level spare cells; every level of both revisions gives
SIGNOFF PASS there. The project's own checks pass in both, except `make
late-change-timing` on the base, which stays open on bmp_tready at its
late pin site (the late change's ECO repairs it). Open items stand in
`signoff/pending` with their figures and causes.

## Targets and results

The figures of release 1.4 come from run RC7 of commit a2d29a2: one
`make -j 3 SIGNOFF_CORES=12 signoff` from a clean checkout with an empty
build folder, followed by `make metal-handoff` on the same build. Those of
release 1.3 come from run RC6 of commit edc304d (record "Spare cells of
release 1.3"), followed by `make hold-cells`. Both tops keep release 1.3's
layouts in release 1.4, so their own figures are the same in both runs.
Setup is read at SS with 5% OCV and hold at FF, on extracted parasitics.
Figures through the SRAMs rest on their typical-only timing views, derated
by 10%, and are estimates. The targets and results are given in the
following table.

| Target | Specification | Base revision | Late change | Where measured |
|---|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C | lane (changed) +49.6 ps, merge +34.4 ps, top +34.2 ps (release 1.3 the same; release 1.2: +46.1, +36.1, +15.7 ps) | +11.5 ps | sign-off slack check |
| Hold at FF | no violation | lane +12.5 ps, merge +13.5 ps, top +7.3 ps, worst mode (release 1.3 the same) | +7.1 ps (worst mode) | sign-off slack check |
| Spare cells | at least 1% of placed cells, within 30 um of every cell | lane 360 (1.58%, 20.4 um), merge 270 (1.54%, 19.0 um), top 590 in 59 groups (1.73%, 23.3 um) | top as the base | `make check-spares` |
| Metal-only change of the lane | spare and tie cells only, base layers, M5, M6 and their vias frozen | 5 spare gates and 1 spare tie cell of group 10; 0 cells added, moved, resized or removed; 15 nets routed again; masks M1 to M4 and V1 to V3 change | the same lane | sign-off frozen check of `scan_lane_metal`, `make metal` |
| Equivalence of the change | equal to the changed RTL | equiv (against its resynthesis) and rtl pass | | sign-off equiv and rtl checks of `scan_lane_metal` |
| Hold cells (routed) | top at most 6,000, block at most 16,000 | lane 2,083, merge 1,935, top 2,146; block 12,413 (release 1.2: 4,174 and 13,916) | top 2,029 | `make hold-cells` (RC6) |
| Fabric clock | 400 MHz | met (the top's hclk paths in func mode) | met | sign-off slack check |
| Port skew at port registers | at most 5% of the period or 30 ps | lane 15.4 ps, merge 5.1 ps, top 16.2 ps | 16.1 ps; clock trees unchanged (sign-off frozen check) | sign-off clocks check |
| Clock pin slew at TT | at most 60 ps | lane 51.2 ps, merge 29.9 ps, top 25.6 ps | 25.6 ps | sign-off clocks check |
| Flat timing across the levels | no violation | setup +32.8 ps, hold +8.6 ps, with the changed lane | setup +11.9 ps, hold +7.2 ps | `make flat-timing`, `make flat-timing-eco` |
| Scan | full scan, 24 chains, 100 MHz shift | 24 chains; shift passes through every chain of the final netlists, the changed lane's included; spare flops off the chains | shift passes through the 24 chains of the ECO's final netlist | `make metal-checks` |
| Chain length | as planned (specification, section 9) | lane 1,180, merge 880, top 1,382 | unchanged | `make check-floorplan-final`, `make check-floorplan-eco` |
| Clock gating | registers that load together behind a gate | 22.67% of the top's own flops, 32.90% of a lane's, 43.22% of the merge's, 32.24% of the block's (spare flops counted apart) | unchanged | `make clock-gate-share` |
| SLVT share | at most 35% of cells | 0% at every level | 0% | `make slvt-share` |
| Partition utilization at start | 50% | lane 54.9%, merge 49.5% (band 45 to 55%) | unchanged | `make check-floorplan-final` |
| Outline, channels | 720 x 120 um (6:1), channels at most 12 um | 720 x 120 um, channels 8 to 12 um | unchanged | `make check-floorplan-final` |
| Static IR drop | 1.5% share of 3% per level | lane 0.31%, merge 0.70%, top 1.26% | 1.26% | sign-off ir check |
| DRC, LVS | no error beyond a stock block's | pass at every level | pass | sign-off runs |
| Cells, lane / merge / top's own (limits) | 40,000 / 36,000 / 24,000 | synthesized 17,760 (changed RTL 17,831) / 12,296 / 17,542 | unchanged | sign-off size check |
| Power on the workload | (no limit) | lane 19.4 mW, merge 55.6 mW, top 156.2 mW | top 156.2 mW | sign-off power check |
| Cell area, placed cells of the top | (no limit) | 4,648.6 um2, 34,756 cells (release 1.2: 4,722.9 um2, 36,524) | 4,646.0 um2 | sign-off size and area figures |
| Rows per 1,000 cycles (workload) | at least 28,000 | 31,858 | as the base | bench `test=workload`, sign-off goals check |
| Peak rows per 1,000 cycles | at least 32,000 | 32,000 in a steady window of the workload run | as the base | bench `test=workload`, sign-off goals check |
| Header to fetch, page-done to dispatch | at most 7 and 6 cycles | 3 and 3 | as the base | bench `test=latency` |
| Coverage | 90% lines and branches | 100% lines (1,253), 100% branches (424) on the changed RTL | as the base | sign-off coverage check |
| Mutants caught | 85% of all, 70% of control logic | lane 27 of 30 and 19 of 20, merge 27 of 30 and 16 of 20, top 28 of 30 and 16 of 20 | top 28 of 30 and 16 of 20 | sign-off mutants check |
| Late change budgets | page 550 ps, bitmap 500 ps, no violation | page inputs +12.9 ps, bitmap outputs +10.5 ps, bmp_tready -70.1 ps, on the base at the late pin sites (open) | page inputs +11.9 ps, bitmap outputs +36.9 ps, bmp_tready +29.6 ps | `make late-change-timing`, `make late-change-timing-eco` |
| Late change cells changed | at most 3% | | 94 added, resized or moved (0.27%), 141 removed | `make eco-cell-count` |
| Hand-off constraints | read without the sign-off command | 9 of 9 sessions pass (3 modes, 3 corners), with the changed lane | 9 of 9 sessions pass (3 modes, 3 corners), with the changed lane_ECO | `make metal-handoff` (`make handoff-check`) |
| Late change equivalence | netlist equal to the RTL and the base | | proved equal to both | `make equiv-eco` |

The spare cells were placed after global placement with the level's own
cells locked, so no placed cell moved. The merge's setup (+34.4 ps) is
1.7 ps under release 1.2's: its worst path, from the arbiter's read
pointer to a link buffer's fill count, came out slower once the merge was
placed round 306 spare cells and clocked with 36 more sinks. The lane's
change adds five spare gates on early inputs of the error flags' last
cells and leaves the lane's setup and hold as release 1.3 has them. The late change's flat setup (+11.9 ps) is 0.5 ps under release 1.2's for
the same kind of cause. Lane mutant 11 is now caught, by range limits
spread over every bit of every range word in the random runs. The merge's
survivors 5, 15, 102 and 107 stay listed in the record "Metal-only change
of the lane", section 4, with what was tried. RC7's make clock-gate-share
counted the spare flops as ungated registers (block 31.91%); the script
counts them apart from commit c6893b2, and on RC7's netlists it gives the
shares of the table.

## Release

Release 1.4 is commit a2d29a2, run RC7. The README's figures of release
1.4 and 1.3 come from runs RC7 and RC6. The state of each revision and
level is given in the following table.

| Release | Revision | Level | Sign-off | Run |
|---|---|---|---|---|
| 1.4 | Both | scan_lane_metal (the changed lane, in all four instances) | SIGNOFF PASS (30 checks, frozen base and rebuilt views among them) | RC7, commit a2d29a2 |
| 1.4 | Both | bitmap_merge | SIGNOFF PASS | RC7, commit a2d29a2 |
| 1.4 | Base | zone_scan with the changed lane | SIGNOFF PASS (29 checks) | RC7, commit a2d29a2 |
| 1.4 | Late change | zone_scan_eco with the changed lane | SIGNOFF PASS (30 checks, frozen base among them) | RC7, commit a2d29a2 |
| 1.3 | Base | scan_lane | SIGNOFF PASS | RC6, commit edc304d |
| 1.3 | Base | bitmap_merge | SIGNOFF PASS | RC6, commit edc304d |
| 1.3 | Base | zone_scan | SIGNOFF PASS (29 checks) | RC6, commit edc304d |
| 1.3 | Late change | zone_scan_eco | SIGNOFF PASS (30 checks, frozen base among them) | RC6, commit edc304d |

Release 1.4 is made as a chip team makes a metal-only fix: its build
rebuilds release 1.3's databases from the committed files (the base's RTL,
bench and scripts are release 1.3's, and `make signoff-base` is release
1.3's sign-off), applies the RTL and bench changes as patches in `eco/` to
a copy, and makes the fix by `eco/scan_lane_metal.tcl` on a copy of the
routed lane, in build/scan_lane_metal. The tops with the changed lane are
judged in build/metal, a build folder of links with their own merged
streams and views. The rebuilt base lane equals release 1.3's: the hashes of
its routed netlist, DEF and timing views are committed in
`views/release_1_3` and compared by sign-off's rebuilt check (RC7 also
compared the lane's LEF, with which it agreed; that copy was taken out at
commit 4949655 because its header named the router). A full
re-spin from the new RTL would instead synthesize the changed page buffer
and place and route every level again, with new base masks; its logic
would equal the fix's, and its layout, cells and timing would differ.

The open item in `signoff/pending` is the following.

| Item | Figure | Cause |
|---|---|---|
| Late change budgets on the base (late-change-timing) | bmp_tready -70.1 ps at its late site (bitmap outputs +10.5 ps, page inputs +12.9 ps) | the bitmap bus keeps its east pins and paths in the base; moved to the south edge's east fifth without repair, bmp_tready's net is too long. Three attempts on the base missed it (closure record, section 5); the late change's ECO buffers the moved nets and meets it (+29.6 ps) |

Release 1.2 (commit 66f0998, tag v1.2, run RC5) is recorded in "Hold cells
by cause", release 1.1 (commit 662807a, tag v1.1, run RC4) in the closure
record, section 10, and release 1.0 (commit db30765, tag v1.0) in the
record "Release 1.0" in runs/.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design and bench checks on every
level (with coverage and mutants on the top's bench) and on the top with
release 1.4's changed RTL and bench, the lane through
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
| `make check-spares`, `make check-spares-test` | the spare cells of every routed level against the plan, and the check on a lane with groups missing and an open spare input |
| `make metal`, `make metal-views` | release 1.4's change: the patched sources and their synthesis, the metal-only fix on a copy of the routed lane, its GDS, SPEF, picture and timing views, in build/scan_lane_metal |
| `make metal-build`, `make metal-checks`, `make metal-handoff` | the build folder of the tops with the changed lane (build/metal), the own checks there, and the hand-off of both revisions with the changed lane |
| `make metal-test`, `make overlong-test`, `make overlong-test-base` | the fix's layer check with M3 and M4 taken as frozen (must stop), and the overlong bench run on the changed RTL (passes) and on release 1.3's (must fail) |
| `make base-views` | the hashes of the routed base lane's netlist, DEF and timing views, which release 1.3 commits in `views/release_1_3` |
| `make signoff-base` | release 1.3's sign-off: every level and the late change's ECO to GDS, one whole recorded run a level and revision with the base lane, then the own checks |
| `make signoff` | release 1.4's sign-off: release 1.3's layouts, the lane's change, the merge, the changed lane and both tops with it, one whole recorded run each, then `make metal-checks` |
| `signoff run signoff/LEVEL.toml` | the sign-off of one level, one run at a time |

A build in another folder takes `BUILD=FOLDER`; sign-off then takes
`-D level_dir=FOLDER/LEVEL` for a partition and `-D build_dir=FOLDER` for
the top. Only the sign-off command's verdict signs a level off; the
project's own checks cover what it does not judge (scan shift, four-state
after reset, flat timing, SLVT share, floorplan and scan targets, and the
late change's budgets). Run RC7 of `make signoff` took 121 minutes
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
| Run records | `runs/*.rst`, `runs/runs.csv`, `runs/signoff.csv` | one record for each run that decided something; the last are "Metal-only change of the lane" (release 1.4), "Spare cells of release 1.3", "Hold cells by cause" (release 1.2), "Hand-off constraints without the sign-off helper" and "Closure of every level" (section 10 for release 1.1) |
