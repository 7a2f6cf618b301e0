=================================
Lane sign-off, first whole pass
=================================

1 Run
=====

The lane was rebuilt from synthesis to GDS in a folder of its own
(``make scan_lane-gds BUILD=build/part_final``) with the flow after the
fixes of the record "Lane sign-off, first whole trials", and judged in full
with ``signoff run signoff/scan_lane.toml -D level_dir=build/part_final/scan_lane
-j 4 --record``. The run took 31 minutes and wrote the figures in
``runs/signoff.csv``. Its report ends::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 108 s
    PASS  lvs          7 of 7 items passed, 140 s
    PASS  grid         7 of 7 items passed, 177 s
    PASS  routing      6 of 6 items passed, 356 s
    PASS  placement    4 of 4 items passed, 473 s
    PASS  rtl          6 of 6 items passed, 476 s
    PASS  crossings    4 of 4 items passed, 484 s
    PASS  parasitics   3 of 3 items passed, 586 s
    PASS  electrical   19 of 19 items passed, 587 s
    PASS  corners      14 of 14 items passed, 588 s
    PASS  slack        54 of 54 items passed, 588 s
    PASS  macros       7 of 7 items passed, 739 s
    PASS  bench        15 of 15 items passed, 1174 s
    PASS  power        3 of 3 items passed, 1202 s
    PASS  coverage     3 of 3 items passed, 1282 s
    PASS  constrained  26 of 26 items passed, 1363 s
    PASS  exceptions   3 of 3 items passed, 1363 s
    PASS  clocks       15 of 15 items passed, 1363 s
    PASS  sdc          29 of 29 items passed, 1364 s
    PASS  ir           2 of 2 items passed, 1444 s
    PASS  gatesim      24 of 24 items passed, 1716 s
    PASS  drc          3 of 3 items passed, 1751 s
    PASS  mutants      2 of 2 items passed, 2115 s
    SIGNOFF PASS scan_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

2 Figures
=========

The main figures of the run are given in the following table.

==========================  ============
Figure                      Value
==========================  ============
Setup slack, worst mode     +43.7 ps
Hold slack, worst mode      +14.0 ps
Clock latency (SS)          219.6 ps
Clock skew                  22.3 ps
Clock pin slew (TT)         53.6 ps
Placed cells                23,203
Utilization                 55.4%
Power (workload)            18.9 mW
Static IR drop              0.27%
Router markers, DRC         0, 0
Lines and branches covered  100%, 100%
Mutants caught              86.7% of 30, 85% of 20 in control
==========================  ============

The SRAM figures rest on the memories' typical-only timing views, derated by
10%, so paths through them are estimates. Antenna had nothing to judge,
because ASAP7 has no antenna rules.
