--- a/rtl/icm_bank.sv
+++ b/rtl/icm_bank.sv
@@ -35,6 +35,7 @@
   output logic [4:0]  need_data,
   output logic        ask_header,
   output logic        ask_data,
+  output logic        restricted,             // the check stage holds a request to egress ports 28 to 31
   input  logic        shared_header_ok,
   input  logic        shared_data_ok,
   output logic        granted,
@@ -368,6 +369,8 @@
     .result_lost_data      (result_lost_data)
   );
 
+  assign restricted = (check_word[5:3] == 3'd7) & ~check_word[2];
+
   // DENIAL SHADOW
   // Denials of the last two checks reach the op through the forwarded result, older ones through the table.
   icm_shadow_table #(
--- a/rtl/icm_port.sv
+++ b/rtl/icm_port.sv
@@ -149,6 +149,7 @@
   logic [19:0] need_data;
   logic [3:0]  ask_header;
   logic [3:0]  ask_data;
+  logic [3:0]  restricted;
   logic [3:0]  shared_header_ok;
   logic [3:0]  shared_data_ok;
   logic [3:0]  granted;
@@ -198,6 +199,7 @@
       .need_data           (need_data[5*b +: 5]),
       .ask_header          (ask_header[b]),
       .ask_data            (ask_data[b]),
+      .restricted          (restricted[b]),
       .shared_header_ok    (shared_header_ok[b]),
       .shared_data_ok      (shared_data_ok[b]),
       .granted             (granted[b]),
@@ -230,6 +232,7 @@
     .correct_need_data   (need_data),
     .ask_header          (ask_header),
     .ask_data            (ask_data),
+    .restricted          (restricted),
     .shared_header_ok    (shared_header_ok),
     .shared_data_ok      (shared_data_ok),
     .granted             (granted),
--- a/rtl/icm_shared_pool.sv
+++ b/rtl/icm_shared_pool.sv
@@ -12,6 +12,7 @@
 
   input  logic [3:0]  ask_header,
   input  logic [3:0]  ask_data,
+  input  logic [3:0]  restricted,            // request to egress ports 28 to 31
   output logic [3:0]  shared_header_ok,
   output logic [3:0]  shared_data_ok,
   input  logic [3:0]  granted,
@@ -122,22 +123,69 @@
   end
 
   // SHARED CHECK
+  // A bank that the balance cannot cover on its own is surely denied, so it asks nothing in the other banks' sums.
+  // Unrestricted banks leave restricted header borrowers out of their sums. A restricted header borrower keeps two
+  // header credits to spare and counts every other asking bank except the restricted header borrowers above it,
+  // which count it in turn.
+  localparam logic [11:0] RESERVED_HEADER = 12'd2;
+
   logic [14:0] header_covers;
   logic [14:0] data_covers;
+  logic [14:0] reserve_covers;
 
   for (genvar i = 0; i < 15; i++) begin : g_cover
-    assign header_covers[i] = (available_header >= {8'd0, threshold_header[i]});
-    assign data_covers[i]   = (available_data >= {9'd0, threshold_data[i]});
+    assign header_covers[i]  = (available_header >= {8'd0, threshold_header[i]});
+    assign data_covers[i]    = (available_data >= {9'd0, threshold_data[i]});
+    assign reserve_covers[i] = (available_header >= {8'd0, threshold_header[i]} + RESERVED_HEADER);
+  end
+
+  // Entry (1 << b) - 1 holds bank b alone.
+  logic [3:0] reserved;
+  logic [3:0] alone_ok;
+  logic [3:0] counted_header;
+  logic [3:0] counted_data;
+  logic [3:0] restricted_header;
+  logic [3:0] restricted_data;
+
+  assign reserved = restricted & ask_header;
+
+  for (genvar b = 0; b < 4; b++) begin : g_alone
+    assign alone_ok[b] = (~ask_header[b] | (reserved[b] ? reserve_covers[(1 << b) - 1] : header_covers[(1 << b) - 1]))
+                       & (~ask_data[b] | data_covers[(1 << b) - 1]);
+  end
+
+  assign counted_header    = ask_header & ~reserved & alone_ok;
+  assign counted_data      = ask_data & ~reserved & alone_ok;
+  assign restricted_header = ask_header & alone_ok;
+  assign restricted_data   = ask_data & alone_ok;
+
+  // Entry m - 1 holds the sum over the set m of banks, so a set of banks selects its entry directly.
+  logic [15:0] header_sets;
+  logic [15:0] reserve_sets;
+  logic [15:0] data_sets;
+  logic [3:0]  header_set [4];
+  logic [3:0]  data_set [4];
+  logic [3:0]  reserve_set [4];
+  logic [3:0]  reserve_data_set [4];
+
+  assign header_sets  = {header_covers, 1'b1};
+  assign reserve_sets = {reserve_covers, 1'b1};
+  assign data_sets    = {data_covers, 1'b1};
+
+  for (genvar b = 0; b < 4; b++) begin : g_sets
+    localparam logic [3:0] Own   = 4'd1 << b;
+    localparam logic [3:0] Lower = Own - 4'd1;
+    localparam logic [3:0] Upper = ~(Own | Lower);
+
+    assign header_set[b]       = Own | (counted_header & Lower);
+    assign data_set[b]         = Own | (counted_data & Lower);
+    assign reserve_set[b]      = Own | (restricted_header & Lower) | (counted_header & Upper);
+    assign reserve_data_set[b] = (ask_data & Own) | (restricted_data & Lower) | (counted_data & Upper);
+
+    // A restricted bank that takes its header credits from the dedicated count never reads its header result.
+    assign shared_header_ok[b] = reserved[b] ? reserve_sets[reserve_set[b]] & data_sets[reserve_data_set[b]]
+                                             : header_sets[header_set[b]];
+    assign shared_data_ok[b]   = data_sets[data_set[b]];
   end
 
-  assign shared_header_ok[0] = header_covers[0];
-  assign shared_header_ok[1] = header_covers[1 + {3'd0, ask_header[0]}];
-  assign shared_header_ok[2] = header_covers[3 + {2'd0, ask_header[1:0]}];
-  assign shared_header_ok[3] = header_covers[7 + {1'd0, ask_header[2:0]}];
-
-  assign shared_data_ok[0] = data_covers[0];
-  assign shared_data_ok[1] = data_covers[1 + {3'd0, ask_data[0]}];
-  assign shared_data_ok[2] = data_covers[3 + {2'd0, ask_data[1:0]}];
-  assign shared_data_ok[3] = data_covers[7 + {1'd0, ask_data[2:0]}];
-
 endmodule
