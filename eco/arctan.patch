--- a/rtl/hdm_arctan.sv
+++ b/rtl/hdm_arctan.sv
@@ -58,15 +58,30 @@
         .gated_clock (gated_clock)
     );
 
-    // Narrow to 18 bits
-    function automatic logic signed [17:0] narrow(input logic signed [23:0] sum);
-        logic signed [19:0] rounded;
-        rounded = 20'((25'(sum) + 25'sd16) >>> 5);
-        if (rounded > 20'sd131071) begin
-            return 18'sh1ffff;
+    // Count the bits below the sign that equal it
+    // The smaller count of the pair is the common shift, since it equals the
+    // leading zeros of the two sums' differing bits taken together.
+    function automatic logic [4:0] common_shift(input logic signed [23:0] in_phase, input logic signed [23:0] quadrature);
+        logic [22:0] differs;
+        differs = (in_phase[22:0] ^ {23{in_phase[23]}}) | (quadrature[22:0] ^ {23{quadrature[23]}});
+        for (int bit_index = 22; bit_index >= 0; bit_index--) begin
+            if (differs[bit_index]) begin
+                return 5'(22 - bit_index);
+            end
         end
-        if (rounded < -20'sd131072) begin
-            return 18'sh20000;
+        return 5'd23;
+    endfunction
+
+    // Narrow to 18 bits after the common shift
+    // The shift keeps the larger sum at or above 2^22 in magnitude, so the
+    // result cannot fall below -2^17 and only the high side is clamped.
+    function automatic logic signed [17:0] narrow(input logic signed [23:0] sum, input logic [4:0] shift);
+        logic signed [23:0] shifted;
+        logic signed [18:0] rounded;
+        shifted = sum <<< shift;
+        rounded = 19'((25'(shifted) + 25'sd32) >>> 6);
+        if (rounded > 19'sd131071) begin
+            return 18'sh1ffff;
         end
         return rounded[17:0];
     endfunction
@@ -109,9 +124,10 @@
     assign lane_select = ~handoff_valid[0];
     assign input_arrives = handoff_valid[0] | lane1_waiting;
 
-    // Capture the input
+    // Capture the input and its common shift
     logic signed [23:0] input_in_phase;
     logic signed [23:0] input_quadrature;
+    logic [4:0]         input_shift;
 
     // Carry the previous phase and position beside the vector
     localparam int DEPTH = ROTATION_STAGES + 2;
@@ -125,6 +141,7 @@
             lane1_waiting <= 1'b0;
             input_in_phase <= '0;
             input_quadrature <= '0;
+            input_shift <= '0;
             carry_valid <= '0;
             carry_phase <= '0;
             carry_position <= '0;
@@ -133,6 +150,7 @@
             if (input_arrives) begin
                 input_in_phase <= handoff_in_phase[lane_select];
                 input_quadrature <= handoff_quadrature[lane_select];
+                input_shift <= common_shift(handoff_in_phase[lane_select], handoff_quadrature[lane_select]);
             end
             carry_valid <= {carry_valid[DEPTH-2:0], input_arrives};
             carry_phase <= {carry_phase[DEPTH-2:0], handoff_phase[lane_select]};
@@ -149,8 +167,8 @@
             narrow_in_phase <= '0;
             narrow_quadrature <= '0;
         end else begin
-            narrow_in_phase <= narrow(input_in_phase);
-            narrow_quadrature <= narrow(input_quadrature);
+            narrow_in_phase <= narrow(input_in_phase, input_shift);
+            narrow_quadrature <= narrow(input_quadrature, input_shift);
         end
     end
 
