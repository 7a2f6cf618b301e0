==============================
Metal-only change of the lane
==============================

1 Design
========

Release 1.4 changes the overlong page rule (Interface specification,
section 4.4) in the lane by a metal-only fix on release 1.3's routed lane.
The RTL change is ``eco/overlong_page_rtl.patch`` and the bench change
``eco/overlong_page_tb.patch``, both applied by make to a copy of the
sources in build/scan_lane_metal/src. The fix is ``eco/scan_lane_metal.tcl``,
run by ``make metal`` on a copy of the routed base lane. In the base
netlist the signal beat_awaiting reaches the two buffers' error flags
through two cells only: the flags' shared enable (_2462_) and their next
value (_0793_ = beat_awaiting & beat_valid | beat_last & beat_write, which
the tlast_seen flags share). The fix ties the enable's beat_awaiting input
to a spare tie net and gives both flags a copy of the next value without
that term, beat_last & beat_write, built from five spare gates of group 10:
into error[1]'s load term directly, and into error[0]'s with buffer 0's
select. The flags' next state then equals the changed RTL's in every state.
The script checks the base cells and nets that it expects, stops when a
spare of a kind lies beyond 30 um or a touched net has or gains a wire on
V4 to M6, and routes only the touched nets, on M2 to M4.

2 Attempts
==========

The attempts are given in the following table, with the lane's flow
figures after the change (SS setup and FF hold, ps) and the checks that
decided them. The base lane of the first three was build S1 (lane
+31.6 ps), that of the others release 1.3's lane (+42.6 ps).

=====  ==================================================  =============  ==================================================
Try    Fix                                                 Lane (flow)    Outcome
=====  ==================================================  =============  ==================================================
M1     error_d & !(awaited beat of the buffer), INV and    +27.2 / +13.3  the flags' D path, already the latest, took both
       AOI21 in front of each flag's D pin                                cells and 10 um of wire: 4.4 ps lost
M2     as M1 with AO22 as the AND                          +17.9 / +13.3  the AO22x1 drives the wire to D slowly
M3     as M1 with NAND2 and INV                            +20.2 / +13.3  not kept
M4     the load terms of _2465_ (A2) and _2463_ (B1)        +42.6 / +12.5  sign-off equiv: 2 of 4,717 registers' next states
       masked by !beat_awaiting                                           differ (error[0], error[1]); equal only in states
                                                                          where no buffer is filling and ended at once
M5     beat_awaiting taken out of both cones (tie and      +42.6 / +12.5  equiv and rtl pass; frozen fails on V4 and M5:
       three spares), beat_write taken from _1368_                        the router climbed to M5 for 3 um on net106,
                                                                          u_page_buffer/_0791_ and a tie net
M6     as M5 with beat_write from _1704_'s inputs, and     +42.6 / +12.5  equiv, rtl and frozen pass
       every touched net held to M2 to M4
=====  ==================================================  =============  ==================================================

M1 to M3 put the new term behind the flags' next state, whose path from
page_buffer_q is the lane's latest into those flags (1,100 ps at SS). M4
was found by simulating the flags' next state against the changed RTL's
synthesis on random register states, with one or two inputs of their cones
replaced by a function of the awaited beat. It holds only where no buffer
is filling and ended at once, which the RTL never reaches. The project's
own equivalence run with the core reset held for 16 cycles ended undecided
after 28 minutes, and sign-off's equiv, which compares next states
register by register, failed. The same search with every state allowed
gave M5. Its only net with wires above M4, _1368_, gained a pin; with
set_routing_layers and the router's layer range on the new nets only, the
router still went up to M5 on three nets. M6 takes beat_write from the
AND gate's two inputs, whose wires stay on M1 to M4, with one spare more,
and holds every touched net to M2 to M4. The search ran from scratch
scripts outside the repository; the fix rests on the equivalence checks,
not on the search.

The fix in the log of ``make metal``::

    metal: u_page_buffer/_2462_/A1 tied low by spare_g10_tie3
    metal: u_page_buffer/_2464_/A2 reads beat_last & beat_write
    metal: u_page_buffer/_2463_/B3 reads beat_last & beat_write & beat_buffer == 0
    metal: 5 spare gates and 1 spare tie cell, 15 nets touched
    metal: 5 new nets, 5 nets that lost a pin routed anew
    metal: the 15 touched nets have no wire on V4, M5, V5, M6

3 Checks before the release run
===============================

- Sign-off's frozen check of the changed lane against release 1.3's routed
  lane: base_layers, clock_tree, ports, pins and outline pass, and V4, M5,
  V5 and M6 are unchanged. Run with every layer from M1 to M4 and V1 to V3
  listed, it reported changes on those seven only.
- Sign-off's equiv (against the changed RTL's synthesis) and rtl checks
  pass. The project's own equivalence run proves the routed netlist equal
  to the changed RTL in 20 seconds.
- ``make overlong-test-base`` runs the changed bench's overlong run on
  release 1.3's lane, which fails as it must::

      BENCH FAIL overlong: bitmap mismatch, row group 1 beat 0: tdata ffffeffffeffffbf tuser 13d0001 tlast 0, expected tdata ffffeffffeffffbf tuser 03d0001 tlast 0 (cycle 645, time 646000)

  Bit 24 of tuser is the row group's error flag.
- ``make metal-test`` runs the script with M3 and M4 taken as frozen, and
  it stops: ``metal: _1364_ has base wires on M3``.

4 Bench and mutants
===================

The bench patch changes the reference model to the new rule, expects the
flag clear for the pages run's three overlong cases, and adds the overlong
checks: an overlong page alone (flag 0, PAGE_ERROR 1, no stale beat), a
short page, a short and an overlong page in one row group (flag 1), an
overlong page beside a dropped column (flag 0) and in a row group closed
without a column (flag 1), every page overlong, surplus tlasts held back
up to 200 cycles (flag 0, and the row group leaves only after the tlast),
and surplus beats after a core reset (counted as stale). They run as
``+test=overlong`` in ``scripts/run_bench.sh`` and at the end of the errors
run, because sign-off takes at most twelve runs (with a thirteenth it
failed: "bench/runs: 13 runs (at most 12)"). With the bench patch on
release 1.3's RTL, overlong, errors, pages and latency fail, the first as
in section 3. An overlong page whose tlast comes after its row group has
left cannot happen in either release, since the lane holds the page's
last half-word until tlast, so the bench checks that order instead.

The random runs now end with two queries in which every range is a single
value and then its complement, which sets every bit of every range word
to 1 and to 0 (commit f05c04a). The survivors listed as not reached in the
closure record, section 10.1, fared as follows, in sign-off's mutants
check with the bench's own runs.

==========  ====================================  ================================================
Mutant      Change                                Result
==========  ====================================  ================================================
lane 11     bit 19 of range word 21 stuck at 0    caught (random, seed 2)
merge 5     slot 31's gated clock inverted        survives; loads half a cycle early only when the
                                                  slot ring forbids it
merge 15    error flag of lane 0's link entry 2   survives; every lane 0 page ends in entry 3
            inverted                              (probe: no last half-word outside entry 3)
merge 102   lane 0's link entry 3 loads on every  survives; no lane holds two entries at once
            push                                  (probe: greatest fill 1 in every run)
merge 107   tracker slot 14 loads without         survives; descriptor fields move only with
            desc_valid                            desc_valid outside reset
==========  ====================================  ================================================

Equivalence runs of each mutated merge unit against the original, each
under an assumption about the neighbouring unit (descriptors follow the
slot ring; a lane's page is sixteen half-words; a lane's half-words come
at least four cycles apart; descriptor fields hold outside reset), left
the mutated signal unobserved at the merge's outputs. Each assumption is
argued, not proved, and the runs are outside the repository, so the four
stay listed as survivors. A queue of one row group per cycle in the skips
run gained nothing and was not kept.

5 Release 1.4 (run RC7)
=======================

Run RC7 is one ``make -j 3 SIGNOFF_CORES=12 signoff`` on commit a2d29a2
from a clean clone with an empty build folder (121 minutes on a loaded
machine). It rebuilt release 1.3's layouts, and the hashes of the
rebuilt lane's routed netlist, DEF and timing views equal those that
release 1.3 commits (sign-off rebuilt check). RC7 also compared the
lane's LEF with a committed copy, equal too; that copy carried the
router's name in its header and was taken out of the repository after
the run (commit 4949655), so the committed check is the hashes alone;
rerun on RC7's build at that commit, it passes. The sign-off verdicts
and figures are given in the following table (setup at SS, hold at FF in
the worst mode, ps).

=====================================  ==============  ==================================
Configuration                          Setup / hold    Verdict
=====================================  ==============  ==================================
scan_lane_metal (the changed lane)     +49.6 / +12.5   SIGNOFF PASS, 30 checks
bitmap_merge                           +34.4 / +13.5   SIGNOFF PASS, 28 checks
zone_scan with the changed lane        +34.2 / +7.3    SIGNOFF PASS, 29 checks
zone_scan_eco with the changed lane    +11.5 / +7.1    SIGNOFF PASS, 30 checks
=====================================  ==============  ==================================

The changed lane's frozen check reports 0 cells added, removed, moved or
resized and 15 nets routed again, with the base layers, clock tree, ports,
pins, outline and the masks of V4, M5, V5 and M6 as the base has them. Its
equiv (against the changed RTL's synthesis, 17,831 cells) and rtl checks
pass, its mutants are 27 of 30 and 19 of 20, and its setup and hold equal
release 1.3's lane. Coverage on the changed RTL is 100% of 1,253 lines and
424 branches. make metal-checks then passed every own check but make
late-change-timing on the base (bmp_tready -70.1 ps, listed): four-state
on the changed RTL and the final netlists, scan shift through the changed
lane's 4 chains and the top's 24, flat timing +32.8 / +8.6 ps (late change
+11.9 / +7.2 ps), the floorplan checks, the spare check (the changed lane
with 5 spares in use and one pin of its logic on a spare tie net), and the
late change's cell count (94 cells, 0.27%), equivalence, scan shift and
four-state. make metal-handoff built both revisions with the changed lane,
and the hand-off check passed in 18 of 18 sessions; its bad-folder test
failed both bad folders, as it must.
