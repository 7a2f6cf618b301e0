Overlong page: testbench of the release 1.4 rule

The reference model follows the lane of release 1.4: a page that ends by
count sets PAGE_ERROR but not its row group's error flag, and a short page
sets both. The expectations of the pages run follow (its overlong 1-bit
pages, the sweep of surplus pauses and the re-dispatch behind a stalled
decode now expect the flag clear).

A new run, +test=overlong, checks the rule at the ports, row group by row
group and in STATUS: an overlong page alone leaves the flag 0 with
PAGE_ERROR 1 and no stale beat; a short page, a short and an overlong page
in one row group, and an overlong page in a row group closed without one
of its columns set the flag; an overlong page beside a dropped column does
not. Overlong pages whose surplus tlast is held back up to 200 cycles leave
clear flags, each row group only after its page's tlast. Surplus beats that
arrive after a core reset count as stale, and the next query's overlong
page sets PAGE_ERROR alone. scripts/run_bench.sh runs it. Sign-off takes at
most twelve runs, so the errors run ends with the same checks and
design.json keeps its twelve.

Apply after overlong_page_rtl.patch, with patch -p1 from the project root.

diff --git a/scripts/run_bench.sh b/scripts/run_bench.sh
index 11e5744..5297ed2 100755
--- a/scripts/run_bench.sh
+++ b/scripts/run_bench.sh
@@ -37,6 +37,7 @@ runs=(
   "+test=fabric_reset"
   "+test=both_resets"
   "+test=registers"
+  "+test=overlong"
 )
 
 # Selection
diff --git a/tb/scan_reference_pkg.sv b/tb/scan_reference_pkg.sv
index 7f93dda..1191f5f 100644
--- a/tb/scan_reference_pkg.sv
+++ b/tb/scan_reference_pkg.sv
@@ -360,9 +360,10 @@ package scan_reference_pkg;
       closed_by_command = 1'b1;
     endfunction
 
-    // Row bits of one page, with the early and late tlast rules
+    // Row bits of one page, with the early and late tlast rules. A short page
+    // sets PAGE_ERROR and its row group's flag, an overlong one PAGE_ERROR only.
     function logic [511:0] page_rows(int column, scan_page page, int width, output bit error,
-                                     output logic [511:0] written_rows);
+                                     output bit flagged, output logic [511:0] written_rows);
       logic [255:0] data [MAX_PAGE_BEATS + 1];
       logic [511:0] window;
       logic [511:0] rows;
@@ -390,14 +391,17 @@ package scan_reference_pkg;
       if (first_last + 1 < page_beats) begin
         written = first_last + 1;
         error   = 1'b1;
+        flagged = 1'b1;
       end
       else if (first_last + 1 == page_beats) begin
         written = page_beats;
         error   = 1'b0;
+        flagged = 1'b0;
       end
       else begin
         written = page_beats;
         error   = 1'b1;
+        flagged = 1'b0;
       end
 
       for (int b = 0; b <= MAX_PAGE_BEATS; b++)
@@ -427,6 +431,7 @@ package scan_reference_pkg;
       logic [3:0]   index;
       bit           error;
       bit           this_error;
+      bit           this_flagged;
       int           live_count;
       expected_beat_t beat;
 
@@ -441,16 +446,16 @@ package scan_reference_pkg;
       for (int c = 0; c < 4; c++) begin
         column_rows[c] = '0;
         if (live[c]) begin
-          column_rows[c] = page_rows(c, open_pages[c], widths[c], this_error, column_written);
+          column_rows[c] = page_rows(c, open_pages[c], widths[c], this_error, this_flagged, column_written);
           all_written    = all_written & column_written;
           if (verbose)
             $display("model: row group %0d column %0d width %0d beats %0d of %0d, rows written %0d",
                      current_row_group, c, widths[c], open_pages[c].beats.size(), 2 * widths[c],
                      $countones(column_written));
-          if (this_error) begin
-            error      = 1'b1;
+          if (this_error)
             page_error = 1'b1;
-          end
+          if (this_flagged)
+            error = 1'b1;
           live_count++;
         end
       end
diff --git a/tb/zone_scan_tb.sv b/tb/zone_scan_tb.sv
index 54f4b7d..4bae77d 100644
--- a/tb/zone_scan_tb.sv
+++ b/tb/zone_scan_tb.sv
@@ -215,6 +215,7 @@ module zone_scan_tb;
   bit     bm_tag_busy [8];
   bit     tag_used    [8];
   longint tlast_edge  [8];
+  longint tlast_of    [logic [39:0]];
   logic [2:0] stale_tags[$];
   bit     stale_lasts[$];
   int     stale_sent       = 0;
@@ -447,6 +448,7 @@ module zone_scan_tb;
         if (page.next == page.page.beats.size()) begin
           bm_tag_busy[page.tag] = 1'b0;
           tlast_edge[page.tag]  = cycle;
+          tlast_of[page.address] = cycle;
           pages_delivered++;
           foreach (bm_active[i]) begin
             if (bm_active[i] == page) begin
@@ -1617,6 +1619,7 @@ module zone_scan_tb;
 
     errors_close_in_start();
     errors_flags_every_slot();
+    test_overlong();
   endtask
 
   // Row groups of two columns, each with every page dropped except where a
@@ -1891,6 +1894,7 @@ module zone_scan_tb;
   // Overlong 1-bit pages whose surplus tlast comes after a sweep of pauses,
   // with every row selected. The decode stops at the last word for the whole
   // pause, and the row limit sent with the last half-word must still be 512.
+  // An overlong page leaves its row group's flag clear.
   task automatic pages_surplus_delay_sweep();
     query_plan   plan;
     logic [39:0] address;
@@ -1911,7 +1915,7 @@ module zone_scan_tb;
       address = builder.add_header(plan, g, 0, 1, 1, TLAST_LATE, 1);
       delivery_pause_index[address]  = 2;
       delivery_pause_cycles[address] = pauses[g];
-      expected.push_back(1'b1);
+      expected.push_back(1'b0);
     end
     run_query(plan, "pages surplus tlast after a sweep of pauses");
     expect_group_errors("pages surplus tlast after a sweep of pauses", expected);
@@ -2018,7 +2022,8 @@ module zone_scan_tb;
     end
   endtask
 
-  // 1-bit pages ended by count, each surplus beat with tlast sent 200 cycles later
+  // 1-bit pages ended by count, each surplus beat with tlast sent 200 cycles
+  // later. They set PAGE_ERROR and leave their row groups' flags clear.
   task automatic pages_overlong_one_bit();
     query_plan   plan;
     logic [39:0] address;
@@ -2040,7 +2045,7 @@ module zone_scan_tb;
           void'(builder.add_header(plan, g, c, 1, 1));
         end
       end
-      expected.push_back(g == 2 || g == 7);
+      expected.push_back(1'b0);
     end
     run_query(plan, "pages 1-bit surplus beat delayed");
     expect_group_errors("pages 1-bit surplus beat delayed", expected);
@@ -2243,7 +2248,7 @@ module zone_scan_tb;
     void'(builder.add_header(plan, 8, 0, 1, 1));
     void'(builder.add_header(plan, 9, 0, 2, 1));
     for (int g = 0; g < 10; g++)
-      expected.push_back(g == 1);
+      expected.push_back(1'b0);
 
     begin_query(plan);
     while (fetch_tags.size() < 2 || bm_tag_busy[1])
@@ -2309,6 +2314,201 @@ module zone_scan_tb;
     return model.pages_fetched + model.pages_dropped + model.headers_rejected;
   endfunction
 
+  // ==========================================================================
+  // Run: overlong
+  // ==========================================================================
+
+  // STATUS and STALE_BEATS after a query, read and judged bit by bit
+  task automatic expect_page_flags(string what, bit page_error, bit header_error, int stale);
+    ahb_ops.add(1'b0, REG_STATUS);
+    ahb_ops.add(1'b0, REG_STALE_BEATS);
+    ahb_burst();
+    if (ahb_read_data[0][STATUS_PAGE_ERROR] !== page_error)
+      fail($sformatf("%s: PAGE_ERROR reads %0b, expected %0b (STATUS %08h)", what,
+                     ahb_read_data[0][STATUS_PAGE_ERROR], page_error, ahb_read_data[0]));
+    if (ahb_read_data[0][STATUS_HEADER_ERROR] !== header_error)
+      fail($sformatf("%s: HEADER_ERROR reads %0b, expected %0b (STATUS %08h)", what,
+                     ahb_read_data[0][STATUS_HEADER_ERROR], header_error, ahb_read_data[0]));
+    if (ahb_read_data[1] !== 32'(stale))
+      fail($sformatf("%s: STALE_BEATS reads %0d, expected %0d", what, ahb_read_data[1], stale));
+  endtask
+
+  // Row groups of three columns, each with its own mix of page faults. An
+  // overlong page alone leaves the flag clear. A short page, or a column
+  // missing at the close, sets it, with or without an overlong page beside it.
+  task automatic overlong_row_groups();
+    query_plan plan;
+    bit        expected[$];
+    string     what;
+
+    what = "overlong pages beside short pages and a missing column";
+    answer_min = 2;
+    answer_max = 30;
+    page_interleave = 1'b1;
+    plan = make_plan(builder.all_columns_config());
+    plan.cfg.column_enable = 4'b0111;
+    plan.cfg.row_groups = 16'd9;
+
+    // Normal pages
+    void'(builder.add_header(plan, 0, 0, stimulus.random_range(1, 16), 1));
+    void'(builder.add_header(plan, 0, 1, stimulus.random_range(1, 16), 1));
+    void'(builder.add_header(plan, 0, 2, stimulus.random_range(1, 16), 1));
+    expected.push_back(1'b0);
+
+    // One overlong page
+    void'(builder.add_header(plan, 1, 1, 3, 1, TLAST_LATE, 2));
+    void'(builder.add_header(plan, 1, 0, stimulus.random_range(1, 16), 1));
+    void'(builder.add_header(plan, 1, 2, stimulus.random_range(1, 16), 1));
+    expected.push_back(1'b0);
+
+    // One short page
+    void'(builder.add_header(plan, 2, 2, stimulus.random_range(1, 16), 1));
+    void'(builder.add_header(plan, 2, 0, 5, 1, TLAST_EARLY, 4));
+    void'(builder.add_header(plan, 2, 1, stimulus.random_range(1, 16), 1));
+    expected.push_back(1'b1);
+
+    // A short and an overlong page in one row group
+    void'(builder.add_header(plan, 3, 2, 6, 1, TLAST_LATE, 1));
+    void'(builder.add_header(plan, 3, 0, 4, 1, TLAST_EARLY, 3));
+    void'(builder.add_header(plan, 3, 1, stimulus.random_range(1, 16), 1));
+    expected.push_back(1'b1);
+
+    // An overlong page beside a dropped column
+    void'(builder.add_header(plan, 4, 0, 2, 1, TLAST_LATE, 3));
+    void'(builder.add_header(plan, 4, 1, stimulus.random_range(1, 16), 0));
+    void'(builder.add_header(plan, 4, 2, stimulus.random_range(1, 16), 1));
+    expected.push_back(1'b0);
+
+    // An overlong page in a row group closed without column 2
+    void'(builder.add_header(plan, 5, 1, 7, 1, TLAST_LATE, 1));
+    void'(builder.add_header(plan, 5, 0, stimulus.random_range(1, 16), 1));
+    expected.push_back(1'b1);
+
+    // Every page overlong
+    void'(builder.add_header(plan, 6, 2, 1, 1, TLAST_LATE, 1));
+    void'(builder.add_header(plan, 6, 1, 9, 1, TLAST_LATE, 2));
+    void'(builder.add_header(plan, 6, 0, 32, 1, TLAST_LATE, 3));
+    expected.push_back(1'b0);
+
+    // A short page alone after the overlong ones
+    void'(builder.add_header(plan, 7, 0, 8, 1, TLAST_EARLY, 1));
+    void'(builder.add_header(plan, 7, 1, stimulus.random_range(1, 16), 1));
+    void'(builder.add_header(plan, 7, 2, stimulus.random_range(1, 16), 1));
+    expected.push_back(1'b1);
+
+    // Normal pages again
+    void'(builder.add_groups(plan, 1, 8, 0, 1, 16, 100));
+    expected.push_back(1'b0);
+
+    run_query(plan, what);
+    expect_group_errors(what, expected);
+    expect_page_flags(what, 1'b1, 1'b0, 0);
+  endtask
+
+  // Overlong pages as the only fault of a query, with the surplus tlast
+  // held back up to 200 cycles. Each row group leaves with its flag clear,
+  // and only after its page's tlast, because the lane holds the page's last
+  // half-word until then. PAGE_ERROR is set and no beat counts as stale.
+  task automatic overlong_late_tlast();
+    query_plan   plan;
+    logic [39:0] address [int];
+    bit          expected[$];
+    int          width;
+    string       what;
+
+    what = "overlong pages with the surplus tlast held back";
+    answer_min = 2;
+    answer_max = 6;
+    plan = make_plan(builder.all_columns_config());
+    plan.cfg.column_enable = 4'b0011;
+    plan.cfg.row_groups = 16'd8;
+    for (int g = 0; g < 8; g++) begin
+      if (g % 3 == 1) begin
+        width = stimulus.random_range(1, 4);
+        address[g] = builder.add_header(plan, g, g % 2, width, 1, TLAST_LATE, 1 + g % 2);
+        delivery_pause_index[address[g]]  = 2 * width;
+        delivery_pause_cycles[address[g]] = 100 + 50 * (g / 3);
+        void'(builder.add_header(plan, g, 1 - g % 2, stimulus.random_range(1, 8), 1));
+      end
+      else begin
+        void'(builder.add_groups(plan, 1, g, 0, 1, 8, 100));
+      end
+      expected.push_back(1'b0);
+    end
+    run_query(plan, what);
+    expect_group_errors(what, expected);
+    expect_page_flags(what, 1'b1, 1'b0, 0);
+    foreach (address[g]) begin
+      if (group_first_edges[g] <= tlast_of[address[g]])
+        fail($sformatf("%s: row group %0d left at %0d, before its page's surplus tlast at %0d",
+                       what, g, group_first_edges[g], tlast_of[address[g]]));
+    end
+  endtask
+
+  // A core reset while an overlong page waits for its surplus beats. They
+  // arrive in the quiet time and count as stale, PAGE_ERROR stays clear, and
+  // the next query's overlong page sets PAGE_ERROR and no flag.
+  task automatic overlong_core_reset();
+    query_plan   plan;
+    logic [39:0] address;
+    bit          expected[$];
+    bit          ended;
+    string       what;
+
+    what = "overlong page across a core reset";
+    answer_min = 2;
+    answer_max = 6;
+    plan = make_plan(builder.all_columns_config());
+    plan.cfg.column_enable = 4'b0001;
+    plan.cfg.row_groups = 16'd4;
+    void'(builder.add_header(plan, 0, 0, 2, 1));
+    address = builder.add_header(plan, 1, 0, 2, 1, TLAST_LATE, 3);
+    delivery_pause_index[address]  = 4;
+    delivery_pause_cycles[address] = 120;
+    void'(builder.add_header(plan, 2, 0, 2, 1));
+    void'(builder.add_header(plan, 3, 0, 2, 1));
+    begin_query(plan);
+
+    // Reset once the page has ended by count and its surplus beats wait
+    ended = 1'b0;
+    while (!ended) begin
+      @(posedge clk);
+      foreach (bm_active[i]) begin
+        if (bm_active[i].address == address && bm_active[i].next == 4)
+          ended = 1'b1;
+      end
+    end
+    wait_cycles(20);
+    pulse_core_reset();
+    check_after_core_reset(what);
+    if (beats_since_reset < 3)
+      fail($sformatf("%s: %0d beats after the reset, expected the 3 surplus beats", what, beats_since_reset));
+
+    // The next query
+    plan = make_plan(plan.cfg);
+    plan.cfg.row_groups = 16'd3;
+    void'(builder.add_header(plan, 10, 0, 3, 1));
+    void'(builder.add_header(plan, 11, 0, 3, 1, TLAST_LATE, 2));
+    void'(builder.add_header(plan, 12, 0, 3, 1));
+    for (int g = 0; g < 3; g++)
+      expected.push_back(1'b0);
+    run_query(plan, $sformatf("%s, next query", what));
+    expect_group_errors($sformatf("%s, next query", what), expected);
+    expect_page_flags($sformatf("%s, next query", what), 1'b1, 1'b0, 0);
+  endtask
+
+  // Also run at the end of the errors run, because sign-off takes at most
+  // twelve runs
+  task automatic test_overlong();
+    fetch_ready_percent  = 100;
+    bmp_ready_percent    = 100;
+    header_valid_percent = 100;
+    page_gap_percent     = 0;
+    overlong_row_groups();
+    overlong_late_tlast();
+    overlong_core_reset();
+  endtask
+
   // ==========================================================================
   // Run: core_reset
   // ==========================================================================
@@ -3290,6 +3490,7 @@ module zone_scan_tb;
       "fabric_reset": test_fabric_reset();
       "both_resets":  test_both_resets();
       "registers":    test_registers();
+      "overlong":     test_overlong();
       default:        fail($sformatf("unknown test '%s'", test_name));
     endcase
 
