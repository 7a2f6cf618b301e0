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
and a merge partition (`bitmap_merge`), 18 SRAM macros and 157,000 cells
after routing (4 x 23,203 in the lanes, 19,108 in the merge and 46,028 in
the top, buffers, hold repair and clock tree included).

![Routed top level](runs/zone_scan_final.png)

**Status: not signed off.** The lane and merge partitions pass the sign-off
command (SIGNOFF PASS, records `runs/scan_lane_signoff.rst` and
`runs/merge_top_signoff.rst`). The top fails slack on
scan ports in func mode, port-register skew, clock-pin slew and the levels
check (record `runs/merge_top_signoff.rst`). Every open item stands in
`signoff/pending` with its figure. The RTL is not frozen, and the late
change's ECO has not been started.

## Targets and results

The figures below come from the runs named in the last column (records in
`runs/`), made on the flow of this commit. The lane's passing run came
before the merge's own clock buffers were added to the clock tree stage;
that change is switched off for the lane, so its flow is unchanged. Setup is read at SS with 5% OCV and hold
at FF, on extracted parasitics. Figures through the SRAMs rest on their
typical-only timing views, derated by 10%, and are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C | lane +43.7 ps, merge +43.7 ps (sign-off); top -964.8 ps on a scan input in func mode (sign-off), +14.2 ps in the flow | `runs/scan_lane_signoff.rst`, `runs/merge_top_signoff.rst` |
| Hold at FF | no violation | lane +14.0 ps, merge +12.5 ps (sign-off); top -11.5 ps in the test modes (sign-off) | same |
| Flat timing across the levels | no violation | setup -366.1 ps, hold -18.5 ps (open) | `make flat-timing` |
| Fabric clock | 400 MHz | met in the flow; top sign-off open | |
| Scan | full scan, 24 chains, 100 MHz shift | 24 chains, shift simulation passes on every chain | `make scan-shift` |
| SLVT share | at most 35% of cells | 0% | `make slvt-share` |
| Partition utilization at start | 50% | lane 51%, merge 59% at placement (open) | `make check-floorplan` |
| Channel width | at most 12 um | passes | `make check-floorplan` |
| Outline | 6:1 | 720 x 120 um | `flow/zone_scan.tcl` |
| Static IR drop | 1.5% share of 3% per level | lane 0.27%, merge 0.99%; the top passes the sign-off check | `runs/scan_lane_signoff.rst`, `runs/merge_top_signoff.rst` |
| DRC, LVS | no error beyond a stock block's | lane and merge: 0 markers, LVS passes; top: DRC and LVS pass | `runs/merge_top_signoff.rst` |
| Cells, lane / merge / top's own | 40,000 / 36,000 / 24,000 | synthesized 17,030 / 15,081 / 17,718 | sign-off size check, trial synthesis |
| Rows per 1,000 cycles (workload) | at least 28,000 | 31,638 | bench `test=workload` |
| Peak rows per 1,000 cycles | at least 32,000 | 32,000 | bench `test=workload` |
| Header to fetch | at most 7 cycles | 3 | bench `test=latency` |
| Page-done to dispatch | at most 6 cycles | 3 | bench `test=latency` |
| Late change budgets on the base layout | page 550 ps, bitmap 500 ps | page inputs -89.3 ps, bmp_tready -48.0 ps (open) | `runs/late_change_timing.rst` |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 28 of 30, 16 of 20 at the top | bench |

The peak figure is estimated by the testbench from the bitmap times and the
decode schedule that they allow, since decoded rows cannot be counted at the
ports. The ECO of the late change has not been started.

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
| `make flat-timing`, `make late-change-timing` | timing across the levels, and with the late change's budgets |
| `signoff run signoff/LEVEL.toml` | the sign-off of one level, one run at a time |

The project needs the sign-off command `signoff`, OpenROAD (pictures),
Verilator, KLayout, Python 3, Tcl, and the ASAP7 platform under
`$FLOW_HOME`. The synthesis, layout, simulation and equivalence tools and
their versions are listed in `tools/README.rst`. `make model` needs the
Debian package rumur.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | units, pipeline, resets, crossings, floorplan and clocking |
| `doc/interface.rst` | ports, formats, registers and the rules seen at them |
| `doc/design_review.rst` | review findings with their fixes and covering runs |
| `doc/protocol_models.rst` | the protocol models and what they found |
| `doc/integration.rst` | notes for chip integration |
