--- a/rtl/blanker.sv
+++ b/rtl/blanker.sv
@@ -45,47 +45,31 @@
   assign absolute = sym[9] ? 10'(-sym) : sym;
   assign magnitude = absolute[9] ? 9'd511 : absolute[8:0];
 
-  // threshold decisions without forming the threshold
-  // scaled >> 2 is the product term, so both compares are made on scaled
+  // threshold decision without forming the threshold
+  // scaled >> 2 is the product term, so the compare is made on scaled
   logic [12:0] scaled;
   logic        below_product;
-  logic        product_over_floor;
   logic        above_floor;
 
   assign scaled = factor * mean[13:5];
   assign below_product = scaled < {2'b00, magnitude, 2'b00};
-  assign product_over_floor = scaled > {2'b00, floor_level, 2'b11};
   assign above_floor = magnitude > floor_level;
   assign blank = above_floor & below_product;
 
-  // next mean for each clip value
-  // mean + floor((clip * 32 - mean) / 16) = mean - ceil(mean / 16) + 2 * clip, and the product
-  // term (factor * M) >> 2 is split at bit 2 of M so that the sum stays one adder tree
+  // next mean
+  // mean + floor((magnitude * 32 - mean) / 16) = mean - ceil(mean / 16) + 2 * magnitude
   logic [13:0] sixteenth;
-  logic [13:0] decayed;
-  logic [10:0] high_product;
-  logic [5:0]  low_product;
   logic [13:0] with_magnitude;
-  logic [13:0] with_floor;
-  logic [13:0] with_product;
+  logic [13:0] raised;
 
-  assign sixteenth = (mean + 14'd15) >> 4;
-  assign decayed = mean - sixteenth;
-  assign high_product = factor * mean[13:7];
-  assign low_product = factor * mean[6:5];
-  assign with_magnitude = decayed + {4'b0, magnitude, 1'b0};
-  assign with_floor = decayed + {4'b0, floor_level, 1'b0};
-  assign with_product = mean - sixteenth + {2'b0, high_product, 1'b0} + {9'b0, low_product[5:2], 1'b0};
-
-  always_comb begin
-    if (!blank) begin
-      mean_next = with_magnitude;
-    end else if (product_over_floor) begin
-      mean_next = with_product;
-    end else begin
-      mean_next = with_floor;
-    end
-  end
+  // The sum is one bit wider, because the mean now reaches 16383.
+  assign sixteenth = 14'((15'(mean) + 15'd15) >> 4);
+  assign with_magnitude = mean - sixteenth + {4'b0, magnitude, 1'b0};
+
+  // A blanked symbol raises the mean by one LSB only, saturating, so that a long burst leaves
+  // the threshold near its level and a real step of the level is still followed.
+  assign raised = &mean ? mean : mean + 14'd1;
+  assign mean_next = blank ? raised : with_magnitude;
 
   assign mean_d = clear ? {nominal_mean, 5'b0} : mean_next;
 
