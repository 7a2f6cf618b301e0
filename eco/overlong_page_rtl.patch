Overlong page: no row-group error flag (release 1.4)

A page that ends by count (its 2w-th beat arrives without tlast) has a
correct bitmap, so its surplus beats no longer set the buffer's error flag,
which the unpacker copies into the row group's error flag. The surplus beats
are still dropped, not counted as stale, and still raise PAGE_ERROR: with
the flag clear, page_error pulses for each of them, and the status bit is
sticky. The tag stays in use until tlast, since the unpacker still holds the
page's last read until then. A short page keeps setting the flag.

page_error keeps its term !error[beat_buffer] for an awaited beat, although
the flag of a buffer that awaits tlast is now always clear: the metal-only
fix leaves page_error's logic as release 1.3 built it, and the register's
next state must equal the changed RTL's in every state for the equivalence
checks.

--- a/rtl/page_buffer.sv
+++ b/rtl/page_buffer.sv
@@ -107,9 +107,10 @@
         end
       end
 
-      // Beats past the 2w-th are dropped up to tlast
+      // Beats past the 2w-th are dropped up to tlast. They leave the error
+      // flag clear, because a page that ended by count has a correct bitmap,
+      // and page_error pulses for each of them (PAGE_ERROR is sticky).
       if (beat_valid && beat_awaiting) begin
-        error[beat_buffer] <= 1'b1;
         if (beat_last) begin
           tlast_seen[beat_buffer] <= 1'b1;
         end
