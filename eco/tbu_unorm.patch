--- a/rtl/slice/tbu_unorm.sv
+++ b/rtl/slice/tbu_unorm.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// tbu_unorm.sv    FP16 to unsigned normalized, truncating
+// tbu_unorm.sv    FP16 to unsigned normalized, rounded to nearest even
 // ============================================================================
 
 module tbu_unorm #(
@@ -14,67 +14,60 @@
   logic        sign;
   logic [4:0]  exponent;
   logic [10:0] significand;
+  logic        not_number;
   logic        saturate;
 
   // Fields
   assign sign        = half[15];
   assign exponent    = half[14:10];
   assign significand = {1'b1, half[9:0]};
+  assign not_number  = (exponent == 5'd31) && (half[9:0] != 10'd0);
   assign saturate    = (exponent >= 5'd15);
 
   // Both widths
   for (genvar option = 0; option < 2; option++) begin : g_width
-    localparam int N = (option == 0) ? WIDE : NARROW;
+    localparam int N       = (option == 0) ? WIDE : NARROW;
+    localparam int PRODUCT = N + 11;
 
-    logic         fraction_less;
-    logic [11:0]  clear_below;
-    logic [N-1:0] shifted;
-    logic [N-1:0] borrow;
-    logic [N-1:0] truncated;
-    logic [N-1:0] result;
-
-    // Dropped fraction against x
-    // With x = s * 2^(exponent - 25), floor(x * (2^N - 1)) is floor(x * 2^N)
-    // less one exactly when the fraction that the shift drops is below x.
-    // That holds when the dropped bits from 11 - N up are zero and the low
-    // 11 - N bits, scaled by 2^N, are below s. The second test does not
-    // depend on the exponent.
-    assign fraction_less = {significand[10-N:0], {N{1'b0}}} < significand;
-
-    // Zero runs from bit 11 - N
-    // On a borrow the significand is zero from bit 11 - N up to the shift
-    // point, so the zero run that the decrement needs is measured from that
-    // fixed bit. It is then shifted with the significand instead of being
-    // found behind the shift.
+    logic [PRODUCT-1:0] product;
+    logic [N-1:0]       quotient;
+    logic               round_bit;
+    logic               sticky;
+    logic               increment;
+    logic [N-1:0]       rounded;
+    logic [N-1:0]       result;
+
+    // x (2^N - 1), scaled by 2^(25 - exponent)
+    assign product = {significand, N'(0)} - PRODUCT'(significand);
+
+    // Shift by 25 - exponent
+    // Exponents below 14 - N give less than one half, so the hidden bit can
+    // be taken as set and denormals need no case of their own. The sticky
+    // bits are taken from the significand, which has the trailing zeros of
+    // the product because 2^N - 1 is odd.
     always_comb begin
-      for (int j = 0; j < 12; j++) begin
-        clear_below[j] = ((significand & 11'(j > 11 - N ? (1 << j) - (1 << (11 - N)) : 0)) == '0);
+      quotient  = '0;
+      round_bit = 1'b0;
+      sticky    = 1'b0;
+      for (int e = 14 - N; e < 15; e++) begin
+        quotient  = quotient | ({N{exponent == 5'(e)}} & N'(product >> (25 - e)));
+        round_bit = round_bit | ((exponent == 5'(e)) & product[24 - e]);
+        sticky    = sticky | ((exponent == 5'(e)) & ((significand & 11'((1 << (24 - e)) - 1)) != '0));
       end
     end
 
-    // Shift by 25 - N - exponent
-    // Exponents below 15 - N give zero, so the hidden bit can be taken as set
-    // and denormals need no case of their own.
-    always_comb begin
-      shifted = '0;
-      borrow  = '0;
-      for (int e = 15 - N; e < 15; e++) begin
-        shifted = shifted | ({N{exponent == 5'(e)}} & N'(significand >> (25 - N - e)));
-        borrow  = borrow | ({N{exponent == 5'(e)}} & N'(clear_below >> (25 - N - e)));
-      end
-    end
-
-    // Decrement
-    assign truncated = shifted ^ ({N{fraction_less}} & borrow);
+    // Round to nearest, ties to even
+    assign increment = round_bit & (sticky | quotient[0]);
+    assign rounded   = quotient + N'(increment);
 
-    // Sign and saturation
+    // NaN, sign and saturation
     always_comb begin
-      if (sign)
+      if (not_number || sign)
         result = '0;
       else if (saturate)
         result = '1;
       else
-        result = truncated;
+        result = rounded;
     end
 
     if (option == 0) begin : g_wide
