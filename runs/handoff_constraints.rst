================================================
Hand-off constraints without the sign-off helper
================================================

1 Cause
=======

The constraints of release 1.1 placed every port budget of zone_scan at a reference pin that
the sign-off command's helper chose in the session (at_mean_arrival, the register nearest
the mean clock arrival of the top's registers). The hand-off folders shipped them as they
were, so they sourced the helper from its install path, which a chip team's timer does not
have. The helper also propagates clk and hclk as a side effect of measuring them.

2 Fix
=====

The reference part of zone_scan.sdc (lines 76 to 86 of release 1.1) and of
zone_scan.late.sdc (lines 10 and 11) moved to zone_scan.reference.sdc, which both now
source. The layout flow and sign-off read it with the helper as before. make handoff runs
scripts/handoff_reference_pins.tcl in one OpenROAD session per revision and corner, with
that corner's Liberty views, the routed top's DEF and its SPEF, sources the func mode with
the helper and keeps the pins that each at_mean_arrival call returned. Each folder then
holds a generated zone_scan.reference_pins.tcl and, under the name zone_scan.reference.sdc,
constraints/zone_scan.reference.handoff.sdc, which reads the pins of the corner named in
zone_scan_corner and propagates both clocks. Every other constraint file ships unchanged.

3 Runs
======

Every run read the RC4 build (release 1.1, commit 662807a) through a build folder of links
to its routed databases, DEF, netlists, SPEF and views, so that no layout stage could
start. The layout outputs were marked old with make -o. The commands were the following.

.. code-block:: sh

   make -j 4 BUILD=FOLDER -o ... handoff-base handoff-eco
   make BUILD=FOLDER HANDOFF_CHECK_JOBS=3 handoff-check
   make BUILD=FOLDER handoff-check-test

The folders were written from the working tree of commit c29c012 with the generator and
the check of the two commits after it, so their MANIFEST and pin files name c29c012.

3.1 Reference pins
------------------

The generator's 12 pins (two clocks, three corners, two revisions) are equal to the pins in
the constraints that sign-off wrote back in its own RC4 sessions, in every mode. The late
budgets' own calls gave the same pins as the base budgets' in every eco session. A first
trial ran the generator in the place-and-route shell on the base top's database and SPEF. At SS it gave
u_scheduler/desc_row_group[1]$_DFFE_PP_/CLK for clk and
u_registers/range_high[377]$_DFFE_PP_/CLK for hclk, where sign-off had chosen
u_scheduler/s2_retest$_SDFF_PP0_/CLK and u_registers/range_high[420]$_DFFE_PP_/CLK, so
the generator runs in OpenROAD. OpenROAD cannot read the place-and-route database, so it reads the
DEF. The flow's SPEF names the hierarchy divider as /, with which OpenROAD finds no
instance of the flat top, so a copy with | as divider is read, as in sign-off's own
extraction. The two SPEF files are otherwise equal.

3.2 Check
---------

The check's sessions read only the folder and the kit's Liberty. Each printed lines such as
the following (base, func, slow).

.. code-block:: text

   handoff_check: 1374 port delays with a reference pin, 0 without
   handoff_check: clk reference u_scheduler/s2_retest$_SDFF_PP0_/CLK
   handoff_check: hclk reference u_registers/range_high[420]$_DFFE_PP_/CLK
   handoff_check: 1 unconstrained endpoints, 0 beyond the sign-off modes'
   handoff_check: func slow setup worst 7.7 ps, outside the partitions 7.7 ps at u_output/count[3]$_DFF_P_/D
   handoff_check: func slow hold worst 29.4 ps, outside the partitions 30.9 ps at u_scheduler/credits[4]$_DFF_P_/SI
   handoff_check: PASS func slow

The 1,374 port delays are 1,200 on clk and 174 on hclk, as in sign-off's sessions. The one
unconstrained endpoint is the first stage of the rst_n synchronizer in func mode, which
only a set_max_delay bounds. The test modes have none.

The worst slacks of the check and of sign-off's RC4 run are given in the following table,
in ps, as setup / hold. The check's figures are for endpoints outside the partitions, the
part of the design that sign-off times at this level with the partitions as Liberty
views.

========  =======  =======  =============  =============  =======
Revision  Mode     Corner   Check          Sign-off RC4   Verdict
========  =======  =======  =============  =============  =======
Base      func     slow     7.7 / 30.9     7.7 / 30.9     PASS
Base      func     typical  177.8 / 17.2   177.8 / 17.2   PASS
Base      func     fast     267.0 / 4.9    267.0 / 4.9    PASS
Base      capture  slow     4600.4 / 30.9  4600.4 / 30.9  PASS
Base      capture  typical  4986.8 / 17.2  4986.8 / 17.2  PASS
Base      capture  fast     5197.1 / 4.9   5197.1 / 4.9   PASS
Base      shift    slow     4600.4 / 30.9  4600.4 / 30.9  FAIL
Base      shift    typical  4986.8 / 17.2  4986.8 / 17.2  FAIL
Base      shift    fast     5197.1 / 10.9  5197.1 / 4.9   FAIL
Late      func     slow     9.2 / 30.9     9.2 / 30.9     PASS
Late      func     typical  140.6 / 18.4   140.6 / 18.4   PASS
Late      func     fast     207.7 / 6.8    207.7 / 6.8    PASS
Late      capture  slow     4599.7 / 30.9  4599.7 / 30.9  PASS
Late      capture  typical  4986.5 / 18.4  4986.5 / 18.4  PASS
Late      capture  fast     5196.9 / 6.8   5196.9 / 6.8   PASS
Late      shift    slow     4599.7 / 30.9  4599.7 / 30.9  FAIL
Late      shift    typical  4986.5 / 18.8  4986.5 / 18.4  FAIL
Late      shift    fast     5196.9 / 6.8   5196.9 / 6.8   FAIL
========  =======  =======  =============  =============  =======

In func and capture mode the check gives sign-off's figure to 0.1 ps in all 12 sessions,
so the shipped constraints place the budgets and exceptions where sign-off places them. Of
the 18 sessions 12 pass and make handoff-check fails.

The six shift sessions fail. Each reports 10,136 unconstrained endpoints (the SI pins of
about 8,900 flops in the partitions and the top, 1,024 D pins in the lanes, and output
ports such as bmp_tdata), where the allowed list holds none in shift mode. Their setup
figures equal sign-off's, but the hold figure of the base at FF is 10.9 ps against 4.9 ps,
and of the late change at TT 18.8 ps against 18.4 ps. Sign-off's shift figures equal its
capture figures. The cause is given in section 3.3. Over every endpoint, the flat run's worst hold
at SS is 29.4 ps, on a path inside a partition, which sign-off times in the partition's
own run.

3.3 Clock gates in shift
------------------------

The six shift sessions lost the registers behind the clock gates. The kit's
ICGx1 views hold the clock arcs under the condition (ENA) + (!ENA * SE), and
with scan_en held at 1 by case analysis the timer passes no edge through a
gate, so every gated flop (8,942 over the block) is unclocked and its SI and
D pins and the outputs behind it are unconstrained. Sign-off's sessions read
run-time copies of the sequential views without that condition. The check
now does the same, from the kit's files into its report folder, and fails
if a view holds no such condition. On the RC4 folder the base's shift
session at FF then read 0 unconstrained endpoints and +4.9 ps of hold,
sign-off's figure. The integration notes (section 7) tell a chip team that
times the shift mode in OpenSTA to read the views so.

3.4 Release run RC5
-------------------

make handoff and make handoff-check-test ran on the build of run RC5
(commit 66f0998, clean checkout), after make signoff. Each folder holds 21
files. All 18 sessions passed, and every session's worst setup and hold
outside the partitions equal sign-off's RC5 figure for that mode and corner,
with the same reference pins. The figures are given in the following table,
in ps, as setup / hold.

========  =======  ==============  ==============
Revision  Corner   func            capture, shift
========  =======  ==============  ==============
Base      slow     15.7 / 31.0     382.1 / 31.0
Base      typical  181.0 / 19.1    577.8 / 19.1
Base      fast     260.5 / 4.9     684.3 / 4.9
Late      slow     11.4 / 31.0     382.1 / 31.0
Late      typical  142.3 / 19.1    577.8 / 19.1
Late      fast     210.0 / 5.0     684.3 / 5.0
========  =======  ==============  ==============

The func sessions report one unconstrained endpoint (the first stage of the
rst_n synchronizer, which only a set_max_delay bounds), the test modes none.
The capture and shift figures are equal, since the crossings are cut the
same way in both and scan_en decides only the case analysis.

.. code-block:: text

   handoff_check: 0 unconstrained endpoints, 0 beyond the sign-off modes'
   handoff_check: shift fast setup worst 684.3 ps, outside the partitions 684.3 ps at u_bridge/status_stale_beats[0]$_SDFFE_PP0P_/D
   handoff_check: shift fast hold worst 4.9 ps, outside the partitions 4.9 ps at u_spine/port_data[199]$_DFF_P_/D
   handoff_check: PASS shift fast
   handoff-check: 18 of 18 sessions pass

3.5 Bad inputs
--------------

make handoff-check-test copied the base folder twice. The first copy holds the release's
zone_scan.func.sdc and zone_scan.sdc, which source the helper. The second has the slow
corner's clk pin renamed. The check failed both, as it must.

.. code-block:: text

   handoff_check: FAIL zone_scan.func.sdc: source reads /opt/signoff/sdc.tcl, outside the hand-off folder and the kit
   handoff-check-test: the check failed the bad folder helper, as it must
   handoff_check: FAIL zone_scan.func.sdc: zone_scan.reference.sdc: no pin u_scheduler/s2_retest$_SDFF_PP0__missing/CLK in the netlist, the clk reference at slow
   handoff-check-test: the check failed the bad folder pin, as it must

On the RC5 build the test failed both bad folders again, the second on the
renamed pin cfg_far_data[10]$_DFFE_PP__missing/CLK.

4 Not checked
=============

* On the RC4 build the six shift sessions failed on unconstrained endpoints (section 3.2)
  until the check read the sequential views without the clock gates' condition (section
  3.3). The RC4 folders were not read again in full after that change.
* The generator sources the func mode only. Sign-off's RC4 sessions chose the same pins in
  capture and shift, which the shipped file assumes. A later layout where the modes differ
  would not be noticed.
* The check does not fail on negative slack. It judges the constraints, and sign-off and
  make flat-timing judge the timing.
* The check refuses files read by source, open, exec and the timer's read commands. A file
  read by another command (such as an activity file) is not caught.
* make flat-timing-eco ran in RC5 (+12.4 ps setup, +5.8 ps hold). Its late budgets now
  take the flat run's given reference pin, as the base budgets already did, where they used
  to take the register nearest the mean over every partition's registers as well.
* The Liberty views of the top (zone_scan_slow.lib and the others) are written with the
  flow's constraints in the place-and-route shell, which still source the helper. The views
  hold no constraint, so the hand-off does not depend on it.
* The shipped folders were read in OpenSTA only.
