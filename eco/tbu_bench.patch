--- a/model/tbu_ref_pkg.sv
+++ b/model/tbu_ref_pkg.sv
@@ -120,23 +120,39 @@
   // Packing, FP16 to stored fields
   // ==========================================================================
 
-  // Frozen design: truncation toward zero.
+  // Round to nearest, ties to even, with NaN packed as zero
   function automatic longint unsigned unorm_from_half(bit [15:0] half, int bits);
     bit              sign;
     int              exponent;
     longint unsigned mantissa;
     longint unsigned maximum;
+    longint unsigned significand;
+    int              shift;
+    longint unsigned product;
+    longint unsigned quotient;
+    longint unsigned remainder;
+    longint unsigned half_step;
     sign     = half[15];
     exponent = int'(half[14:10]);
     mantissa = longint'(half[9:0]);
     maximum  = (64'd1 << bits) - 1;
+    if (exponent == 31 && mantissa != 0)
+      return 0;
     if (sign)
       return 0;
     if (exponent >= 15)
       return maximum;
-    if (exponent == 0)
-      return (mantissa * maximum) >> 24;
-    return ((mantissa + 1024) * maximum) >> (25 - exponent);
+
+    // x (2^n - 1) = product / 2^shift
+    significand = (exponent == 0) ? mantissa : mantissa + 1024;
+    shift       = (exponent == 0) ? 24 : 25 - exponent;
+    product     = significand * maximum;
+    quotient    = product >> shift;
+    remainder   = product - (quotient << shift);
+    half_step   = 64'd1 << (shift - 1);
+    if (remainder > half_step || (remainder == half_step && quotient[0]))
+      quotient++;
+    return quotient;
   endfunction
 
   function automatic longint unsigned small_float_from_half(bit [15:0] half, int mantissa_bits);
--- a/tb/tbu_tb_pkg.sv
+++ b/tb/tbu_tb_pkg.sv
@@ -91,7 +91,9 @@
   // Unorm step values
   // ==========================================================================
 
-  // Exact test of x (2^n - 1) >= step for a positive finite FP16 x
+  // Exact test of x (2^n - 1) >= step - 1/2 for a positive finite FP16 x
+  // The one exact tie in FP16, x = 0.5, rounds up to an even step at every
+  // width, so the bound is inclusive.
   function automatic bit half_reaches(int half, longint unsigned steps, longint unsigned step);
     longint unsigned significand;
     int              exponent;
@@ -99,11 +101,12 @@
     significand = (exponent == 0) ? longint'(half & 'h3FF) : longint'(1024 + (half & 'h3FF));
     if (exponent == 0)
       exponent = 1;
-    return ((significand * steps) << exponent) >= (step << 25);
+    return ((2 * significand * steps) << exponent) >= ((2 * step - 1) << 25);
   endfunction
 
-  // The FP16 values on both sides of every step of floor(x (2^n - 1)), then
-  // the first, second and last mantissa of every exponent in both signs
+  // The FP16 values on both sides of every step of x (2^n - 1) rounded to
+  // nearest, then the first, second and last mantissa of every exponent in
+  // both signs
   function automatic void unorm_sweep(int width, ref bit [15:0] values [$]);
     longint unsigned steps;
     int              low;
