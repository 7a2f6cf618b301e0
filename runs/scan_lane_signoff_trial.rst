=================================
Lane sign-off, first whole trials
=================================

1 Runs
======

The routed lane of run A4 (record "Partitions from clock tree to GDS,
first") was judged twice by the sign-off command. The first run read
``build/scan_lane/final.def`` and stopped in every layout and timing check,
because the DEF reader refused the soft placement blockages that the
floorplan puts beside the memories' pin edges::

    ERROR (DEFPARS-6543): The defined BLOCKAGES PLACEMENT statement has either
    COMPONENT, PUSHDOWN, SOFT or PARTIAL defined.

Its gate simulation also failed every run at cycle 1, since the netlist
starts from random register values and the testbench judged bitmap beats
before the power-up reset had reached the registers. Lock, design, size,
coverage and mutants passed.

The second run read a copy of the same DEF without the blockages
(``-D stage=final_trial``), with the testbench now ignoring bitmap beats and
fetch requests until rst_n has been low for 12 cycles.

2 Result of the second run
==========================

The second run passed 22 checks, among them slack in every mode at both
corners, clocks, sdc, constrained, exceptions, equiv, rtl, crossings,
gatesim (24 of 24), power, ir, drc and lvs. Two checks failed::

    FAIL  structure    fail unread_input: 1 unread inputs not listed under
                       [[allow]] what = "unread_input": test_mode
    FAIL  electrical   fail port_buffers: 3 ports meet logic with no buffer
                       or pad between: cfg_valid, dispatch_valid, link_credit

3 Fixes
=======

The fixes that followed are given in the following table.

=========================  ==============================================================
Fault                      Fix
=========================  ==============================================================
DEF refused                placement deletes its blockages before the placed DEF is written
Gate simulation at cycle 1 the testbench judges outputs only after the power-up reset acted
test_mode unread           listed under [[allow]] with its reason, for both partitions
Ports without a buffer     placement puts a buffer on every switching port
=========================  ==============================================================

Bench, coverage and mutants were left out of the second run, having passed
in the first. Antenna had nothing to judge, since ASAP7 has no antenna
rules.
