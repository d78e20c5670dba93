diff -ruN a/model/receiver.py b/model/receiver.py
--- a/model/receiver.py
+++ b/model/receiver.py
@@ -64,9 +64,11 @@
 def frames(beats, accept=True):
     """Apply the framing rules to a list of taken beats.
 
-    Each beat is a dict with data, first, last and exponent. The result is a
-    list of (matrix, exponent, shift) for the frames kept and the number of
-    frames dropped.
+    Each beat is a dict with data, first, last and exponent, and may hold
+    accept: the main copy of CONTROL.ACCEPT in the cycle before the beat is
+    taken, which is the value that raised cov_ready. The result is a list of
+    (matrix, exponent, shift) for the frames kept and the number of frames
+    dropped.
     """
     kept = []
     dropped = 0
diff -ruN a/rtl/cov_receiver.sv b/rtl/cov_receiver.sv
--- a/rtl/cov_receiver.sv
+++ b/rtl/cov_receiver.sv
@@ -36,6 +36,7 @@
   logic [1:0]  frame_slot;
   logic [4:0]  frame_exponent;
   logic        frame_open_next;
+  logic        ready_accept;
   logic        push;
   logic [6:0]  push_beat;
   logic [1:0]  push_slot;
@@ -91,7 +92,7 @@
         if (frame_open) begin
           errors = 2'd1;
         end
-        if (accept) begin
+        if (ready_accept) begin
           frame_open_next = 1'b1;
           push = 1'b1;
           push_beat = 7'd0;
@@ -154,13 +155,17 @@
   end
 
   // Raise ready from a flop only when the buffer can take a beat and a new frame would find a slot.
+  // A frame start taken while ready is high opens its frame by the ACCEPT that raised ready, kept beside it, because a
+  // copy that clears ACCEPT can land on the edge between the two, and the taken beat would then be lost.
   assign count_next = buffer_count + 2'(push) - 2'(pop);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       cov_ready <= 1'b0;
+      ready_accept <= 1'b0;
     end else begin
       cov_ready <= configured && count_next != 2'd2 && (frame_open_next || (free_available && accept));
+      ready_accept <= accept;
     end
   end
 
