========================================
Merge and top, first whole sign-off runs
========================================

1 Merge
=======

The merge was rebuilt to GDS in a clean folder (``make bitmap_merge-gds
BUILD=build/part_final``) and judged with ``signoff run
signoff/bitmap_merge.toml -D level_dir=build/part_final/bitmap_merge -j 4
--record``. A first attempt stopped on 16 unread bits of the shared
configuration bus (cfg_data[31:16]), which are now listed with their
reason. The second run ends::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  grid         7 of 7 items passed, 46 s
    PASS  placement    4 of 4 items passed, 52 s
    PASS  design       14 of 14 items passed, 59 s
    PASS  size         2 of 2 items passed, 61 s
    PASS  structure    7 of 7 items passed, 65 s
    PASS  lvs          7 of 7 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  macros       7 of 7 items passed, 496 s
    PASS  crossings    4 of 4 items passed, 552 s
    PASS  routing      6 of 6 items passed, 588 s
    PASS  bench        15 of 15 items passed, 638 s
    PASS  coverage     3 of 3 items passed, 641 s
    PASS  parasitics   3 of 3 items passed, 681 s
    PASS  electrical   19 of 19 items passed, 681 s
    PASS  slack        54 of 54 items passed, 682 s
    PASS  corners      14 of 14 items passed, 682 s
    PASS  rtl          7 of 7 items passed, 698 s
    PASS  power        3 of 3 items passed, 734 s
    PASS  ir           2 of 2 items passed, 972 s
    PASS  exceptions   3 of 3 items passed, 1225 s
    PASS  constrained  26 of 26 items passed, 1226 s
    FAIL  clocks       12 of 15 items passed, 1226 s
    PASS  sdc          29 of 29 items passed, 1226 s
    PASS  drc          3 of 3 items passed, 1292 s
    PASS  gatesim      24 of 24 items passed, 1292 s
    PASS  mutants      2 of 2 items passed, 2191 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL bitmap_merge (not signed off): 26 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every check passed but clocks: 258 of 3,517 register clock pins reached
76.6 ps of slew at TT against 60 ps, on the leaves that the sixteen bank
clock pins were hung on after the tree. The flow now gives each bank a clock
buffer of its own, fed from the leaf's parent net. The merge was taken again
from the clock tree to GDS and judged once more, with this result::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 65 s
    PASS  macros       7 of 7 items passed, 101 s
    PASS  crossings    4 of 4 items passed, 116 s
    PASS  lvs          7 of 7 items passed, 135 s
    PASS  equiv        6 of 6 items passed, 153 s
    PASS  rtl          7 of 7 items passed, 478 s
    PASS  parasitics   3 of 3 items passed, 588 s
    PASS  corners      14 of 14 items passed, 589 s
    PASS  electrical   19 of 19 items passed, 589 s
    PASS  slack        54 of 54 items passed, 589 s
    PASS  routing      6 of 6 items passed, 620 s
    PASS  bench        15 of 15 items passed, 624 s
    PASS  coverage     3 of 3 items passed, 936 s
    PASS  power        3 of 3 items passed, 1085 s
    PASS  exceptions   3 of 3 items passed, 1235 s
    PASS  constrained  26 of 26 items passed, 1235 s
    PASS  clocks       15 of 15 items passed, 1235 s
    PASS  sdc          29 of 29 items passed, 1236 s
    PASS  ir           2 of 2 items passed, 1347 s
    PASS  gatesim      24 of 24 items passed, 1348 s
    PASS  drc          3 of 3 items passed, 1397 s
    PASS  mutants      2 of 2 items passed, 2303 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bitmap_merge: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The main figures of the passing run are given in the following table.

==========================  ============
Figure                      Value
==========================  ============
Setup slack, worst mode     +43.7 ps
Hold slack, worst mode      +12.5 ps
Clock pin slew (TT)         26.5 ps
Placed cells                19,108
Utilization                 62.0%
Power (workload)            57.7 mW
Static IR drop              0.99%
Lines and branches covered  100%, 100%
Mutants caught              86.7% of 30, 70% of 20 in control
==========================  ============

2 Top
=====

The top, built on the routed partitions' views, was judged with
``signoff run signoff/zone_scan.toml -j 4``. A first attempt stopped in
every netlist check, because the written netlist held a cell and a net both
named clock_pad_1; the trunk's nets now take a suffix. The second run's
lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 45 s
    FAIL  structure    4 of 6 items passed, 48 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 96 s
    PASS  rtl          6 of 6 items passed, 272 s
    PASS  equiv        6 of 6 items passed, 339 s
    PASS  grid         7 of 7 items passed, 403 s
    PASS  placement    4 of 4 items passed, 570 s
    PASS  crossings    11 of 11 items passed, 573 s
    PASS  parasitics   3 of 3 items passed, 763 s
    PASS  electrical   19 of 19 items passed, 763 s
    FAIL  slack        48 of 54 items passed, 765 s
    PASS  corners      14 of 14 items passed, 765 s
    PASS  lvs          7 of 7 items passed, 810 s
    PASS  bench        16 of 16 items passed, 1163 s
    PASS  macros       15 of 15 items passed, 1251 s
    PASS  power        4 of 4 items passed, 1254 s
    PASS  coverage     4 of 4 items passed, 1318 s
    PASS  ir           2 of 2 items passed, 1666 s
    PASS  routing      6 of 6 items passed, 1683 s
    FAIL  clocks       19 of 24 items passed, 2097 s
    PASS  exceptions   3 of 3 items passed, 2097 s
    PASS  constrained  26 of 26 items passed, 2097 s
    PASS  sdc          30 of 30 items passed, 2099 s
    PASS  gatesim      24 of 24 items passed, 2102 s
    PASS  mutants      2 of 2 items passed, 3589 s
    PASS  drc          3 of 3 items passed, 4209 s
    FAIL  levels       0 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL zone_scan (not signed off): 25 passed; failed: structure, slack, clocks, levels, record; not applicable: frozen, antenna, rebuilt, faults

The failures and their causes are given in the following table.

==========  ===========================================================  ==========================================
Check       Report                                                       Cause
==========  ===========================================================  ==========================================
structure   17 constant outputs, 6 unread inputs                         AHB-Lite constants, reserved fetch fields; now listed
slack       func SS -964.8 ps, scan_in[1] to an hclk register's SI       the chain's first flop is in the west region, far from its south pin
slack       func SS -111.6 ps, u_output to scan_out[3]                   a chain of the east stage ends far from its pin
slack       capture and shift FF hold -11.5 ps                           status copies in u_bridge, clk to hclk in phase
clocks      port registers up to 78.2 ps from the mean at SS (limit 50)  49 of 561 port registers on short branches
clocks      slew 72.1 ps at TT on 47 pins (limit 60)                     leaves beside the header FIFO's memory clock pins
==========  ===========================================================  ==========================================

Each stands in the pending list with its figure. The levels check also
fails, since the partitions' passing runs judged the clean rebuilds and not
the views that the top was built on, and record fails because the top's
figures were not recorded by a run of their own. DRC, LVS, IR drop, power,
gate simulation, coverage and mutants passed at the top.
