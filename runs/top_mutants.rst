=================================================
Peak rate at the ports and the top's mutant runs
=================================================

1 Peak rate
===========

The bench's peak figure (bench_peak_rows_per_kilocycle) used to be an estimate
built from the bitmap times and a decode schedule that they allow, and it read
exactly 32,000. The testbench now counts rows at page\_ in a steady window of
the workload run (widths 1 to 8, answers after 24 to 40 cycles), as the
Specification, section 7.2, defines it. Every value accepted at page\_ is
decoded exactly once and page_tready stays high through a query, so rows are
counted there and not at bmp\_, where up to 32 row groups can wait behind a
slow one. The window is the following.

==========  ==================================================================
Item        Value in the workload run
==========  ==================================================================
Start       Cycle 1,482, which is 1,024 cycles after the first page beat
Length      16,384 cycles, to cycle 17,866
Counted     521,216 values, those whose last bit lies in a beat accepted in
            the window
Condition   Window end before the last fetch (cycle 20,957): met
==========  ==================================================================

The bench check of the sign-off command (``signoff run
signoff/zone_scan.toml --only bench -D build_dir=/work/main/build/part_final
-j 3 --out /var/cache/tbwork-build/so_bench``, testbench of commit 9dc2ea5)
passed its 16 items in 168 s with these figures::

    PASS  bench        16 of 16 items passed, 168 s
    figures: bench_rows_per_kilocycle=31638 bench_peak_rows_per_kilocycle=31812
             bench_header_to_fetch_cycles=3 bench_done_to_dispatch_cycles=3

The peak figure is 31,812 rows per 1,000 cycles, short of the limit of 32,000.
It is reported as measured. The other three figures are unchanged. The same
check on the testbench with the port trace (43431fe, output folder
so_bench_final) passed in 144 s with the same four figures, and
scripts/run_bench.sh gave them too, with all 12 runs passing.

To find the cause, a scratch copy of the testbench (not committed) took the
answer time of the workload run from a plusarg. The same window then read as
follows.

=======================  ==========================  ========================
Answer time (cycles)     Steady window (per 1,000)   Overall rate (per 1,000)
=======================  ==========================  ========================
24 to 40 (workload)      31,812                      31,638
24, every page           32,000                      31,775
32, every page           31,875                      31,713
40, every page           31,804                      31,623
=======================  ==========================  ========================

With every answer at 24 cycles the lanes never wait and the window counts
exactly 32 rows per cycle (524,288 values). Longer answers, with the page
beats interleaved, leave a lane without its next page for a few cycles per
page, which the Specification, section 7.3, allows for. The miss is therefore
set by the workload's answer times and not by the decode rate. The limit and
the workload run stay as they are, so the goal bench_peak_rows_per_kilocycle
misses by 188 rows per 1,000 cycles.

The window check was seen to fail once: the scratch copy with a window of
20,000 cycles stopped with ``BENCH FAIL workload: peak window ends at cycle
21482, after the last fetch at 20957``.

2 Mutant runs of the top
========================

The mutants check was run three times on the top, each time as
``signoff run signoff/zone_scan.toml --only mutants -D
build_dir=/work/main/build/part_final -j 3 --out FOLDER`` with FOLDER under
/var/cache/tbwork-build. The first run used the testbench as committed before
this work (5078436), from a detached copy of that commit. The second used the
testbench with the steady window (9dc2ea5), and the third the testbench with
the port trace of section 3 (43431fe). Their figures are given in the
following table.

==================  =======  ================  ================  =====  =======
Folder              Bench    All               Control logic     Time   Verdict
==================  =======  ================  ================  =====  =======
so_mut_top          5078436  28 of 30 (93.3%)  16 of 20 (80.0%)  736 s  PASS
so_mut_top_final    9dc2ea5  28 of 30 (93.3%)  16 of 20 (80.0%)  748 s  PASS
so_mut_top_trace    43431fe  28 of 30 (93.3%)  16 of 20 (80.0%)  740 s  PASS
==================  =======  ================  ================  =====  =======

The bars are 85% and 70%. All three runs drew the same 50 mutants and left
the same six alive, which are also those of the top's last whole sign-off run.
The command did not try the survivors for differences that no output uses,
because the design is too large, and no survivor was proved equivalent.

3 Survivors of the top
======================

Each survivor was followed through the RTL to the ports, and its port trace
was compared with the design's. The testbench prints, under +trace_ports,
every change of every output (the three streams, scan_out and the AHB-Lite
outputs) with its cycle. Each of the 12 runs was repeated from the mutants
check's own build (so_mut_top_trace, its mutants/runs/NUMBER.log.cmd lines with
+trace_ports added), once without a mutant and once with each survivor. All 72
traces of the survivors were identical to the design's, cycle by cycle, while
the same comparison showed caught mutants 0 and 1 diverging. None of the six
changes what the Interface specification lets a port show, so no testbench
check was added for them. Their verdicts are given in the following table.

======  ==============================================  ============  ================================
Mutant  Change                                          Verdict       Reason
======  ==============================================  ============  ================================
11      A lower-half write to bank 0 clears bit 55      unreachable   the upper half of an entry is
                                                                      never written before its lower
                                                                      half
19      Lane 1 page memory 1 output follows the         equivalent    read data is taken only after
        address while disabled                                        an enabled read, or for rows
                                                                      that are not live
96      Header port register loads in every cycle       equivalent    every reader is qualified by
                                                                      in_valid
102     Spine west_last loads in every cycle            equivalent    the lanes read it only with
                                                                      west_valid
103     Far configuration data loads in every cycle     equivalent    lanes 2 and 3 and the merge
                                                                      read it only with cfg_far_valid
106     Bank grant pointers reset to lane 0, not 3      timing only   the order of two writes to
                                                                      different entries
======  ==============================================  ============  ================================

Mutant 11 changes the bank model's masked write so that a write of the lower
half clears bit 55 of the upper half. A lane's packer emits its half-words in
row order (bitmap_packer.sv:55 takes the half-word index from the row), so the
lower half of every word leaves before the upper half. Each link buffer in the
merge is a FIFO that writes from its head only (bank_arbiter.sv:60 to 125),
as is the lane's own link queue (lane_link.sv). A lower-half write therefore
always precedes the upper-half write of the same entry, also when a slot is
reused, and no input reaches the order that the mutant needs.

Mutant 19 lets the page memory's output change while the memory is not
enabled (fakeram7_64x256.sv:21). The unpacker loads that output into its
window only under read_stage_new_word (value_unpacker.sv:251 to 263), on the
edge after the memory's enabled read (page_buffer.sv:155), when both versions
hold the word just read. The only other load is past a truncated
page's written beats, where no read is issued and the rows are not live
(value_unpacker.sv:204 to 208), and the merge also clears them by the row
limit.

Mutants 96, 102 and 103 remove the load enable of a data register whose valid
flag is a separate reset flop loaded on the same condition. In every cycle in
which the valid flag is high, both versions loaded the data on the previous
edge. Every reader is qualified by that flag:

* in_data (header_fifo.sv:67) feeds the scheduler's port logic, whose state
  changes only with port_valid (scan_scheduler.sv:472 to 517, where
  port_last_group falls back to port_at_limit without a header), and the
  FIFO's write and bypass paths, which need in_valid (header_fifo.sv:94, 95
  and 172).
* west_last (page_spine.sv:119) reaches page_buffer as beat_last through an
  unqualified input register (scan_lane.sv:101), and page_buffer reads it
  only with beat_valid (page_buffer.sv:71 to 108).
* cfg_far_data (zone_scan.sv:372) reaches the lanes' range registers, which
  load only with cfg_valid and their address (range_compare.sv:53 and 67),
  and the merge's table, which loads only with cfg_valid_q
  (bitmap_merge.sv:116).

Mutant 106 starts each bank's round robin at lane 1 instead of lane 0 after a
core reset. The pointer is overwritten at the bank's first grant, so it acts
only when the first two requests to a bank after a reset meet in one cycle,
which no run produced. Even then it decides only which of two half-words is
written first. They never address the same entry (Interface specification,
section 7), so the bits of every row group are unchanged, and at most the
cycle at which a row group leaves can move. The specification gives no cycle
timing for the merge, so no port check can tell the two versions apart.

The verdicts rest on reading the RTL and on the trace comparison, which covers
the testbench's stimulus only. No proof was run on them, and the sign-off
command did not try the top's survivors for differences that no output uses.

4 Lane and merge
================

The same check was run on each partition, one run at a time, as ``signoff
run signoff/LEVEL.toml --only mutants -D
level_dir=/work/main/build/part_final/LEVEL -j 3 --out FOLDER``. The lane was
run once with each testbench, and the merge only with the traced one. The
figures are given in the following table.

==================  ============  =======  ================  ================  ======
Folder              Level         Bench    All               Control logic     Time
==================  ============  =======  ================  ================  ======
so_mut_lane         scan_lane     9dc2ea5  27 of 30 (90.0%)  18 of 20 (90.0%)  682 s
so_mut_lane_trace   scan_lane     43431fe  27 of 30 (90.0%)  18 of 20 (90.0%)  690 s
so_mut_merge        bitmap_merge  43431fe  28 of 30 (93.3%)  16 of 20 (80.0%)  1067 s
==================  ============  =======  ================  ================  ======

All three passed. In the merge run one drawn mutant was proved equivalent
and replaced by another. The survivors are those of the partial runs recorded after the
second whole sign-off, and they were compared in the same way as the top's,
from each run's own build. Their verdicts are given in the following table.

=========  ==========================================  ============  ===========================
Mutant     Change                                      Verdict       Port traces, 12 runs
=========  ==========================================  ============  ===========================
lane 0     group_first_bit cleared in idle cycles      equivalent    identical
lane 14    link credit count steps on idle cycles      timing only   11 differ in timing only
lane 21    dispatch leaves buffer 0's ended flag set   equivalent    identical
lane 101   link_last set in reset                      equivalent    identical
lane 103   every surplus beat of buffer 0 pulses       equivalent    identical
           page_error
merge 16   link entry 2 of lane 2 takes every push's   unreachable   identical
           column
merge 17   last-grant pointer records a wrong lane     timing only   width8 differs in timing
merge 94   a grant to lane 2 keeps the old pointer     timing only   width8 differs in timing
merge 97   out_last set in reset                       equivalent    identical
merge 108  configuration valid copy set in reset       equivalent    identical
merge 110  credit input copy not reset                 equivalent    identical
=========  ==========================================  ============  ===========================

A difference counts as timing only when the fetch payloads and the bitmap
beats, each stream taken alone, come in the same order and only the cycles
move. Where lane 14 differs, the buffer tags of later fetches and the cycles
of the bitmap beats move, while every run still passes.

The equivalent ones follow the pattern of the top's. group_first_bit is read
only into the read stage, whose valid bit comes from the issue that loaded it
(value_unpacker.sv:163 to 224). The dispatch's clear of a buffer's ended flag
is redundant, because the release cleared it when page-done left the lane,
before the scheduler could free that buffer. link_last and out_last are read
only with their valid bits, which are low in reset. page_error sets only the
sticky PAGE_ERROR flag (config_bridge.sv:320), and the first surplus beat of
the same page sets it in both versions. Every later surplus beat arrives
before the page's tlast, which the row group waits for, so it falls in the
same query. The table copy made in reset is overwritten by the broadcast of
the next START, and the credit input is low for the last cycles of a reset of
the stated length (Specification, section 4.4).

Merge 16 changes a lane's link buffer only when entry 2 still waits while the
same lane pushes a half-word of another column. A lane makes at most one
half-word every 4 cycles (32 rows at 8 values a cycle), and the round robin
grants a waiting head within 3, so in normal operation a link buffer holds at
most one entry and the case is not reached. Lane 14 is not caught for a similar reason: with
credits counted wrong the lane can send without a credit, but the merge's
buffer never fills at these rates, so only the cycles move.

5 Not checked
=============

The following points were not covered.

* No survivor was proved equivalent or unreachable. The verdicts rest on the
  RTL and on port traces of the testbench's 12 runs, and a stimulus outside
  them could still show a difference, most likely for the timing-only and
  unreachable ones.
* The trace comparison used the mutants check's own builds, run by hand
  from its command lines with +trace_ports added. The comparison loop itself
  is not committed.
* The steady window's count can differ from the decoded rows by up to 250 per
  1,000 cycles (Specification, section 7.2). The run at answers of 24 cycles,
  which read exactly 32,000, suggests that the actual offset is far smaller,
  but no bound tighter than that was derived.
* The answer-time comparison of section 1 came from a scratch copy of the
  testbench, which is not committed.
