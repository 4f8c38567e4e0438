--- a/tb/icm_quadrant_tb.sv
+++ b/tb/icm_quadrant_tb.sv
@@ -2737,7 +2737,7 @@
   endtask
 
   // TEST: DIRECTED CASES
-  task automatic play_case(string name);
+  task automatic play_case(string name, string folder = "tests/cases/");
     string path;
     int fd;
     int pc;
@@ -2752,7 +2752,7 @@
     logic [2:0] size;
 
     errors_before = errors;
-    path = {"tests/cases/", name, ".memh"};
+    path = {folder, name, ".memh"};
     fd = $fopen(path, "r");
     if (fd == 0) begin
       fail($sformatf("case file %s not found", path));
@@ -2827,6 +2827,8 @@
     end
     if (errors == errors_before)
       $display("CASE %s PASS", name);
+    else
+      $display("CASE %s FAIL with %0d errors", name, errors - errors_before);
   endtask
 
   // Played when the run names no +case=NAME[,NAME...]
@@ -2835,20 +2837,30 @@
                                      "ecc_single_bit,ecc_double_bit,init_once,init_during,window_write,",
                                      "ecc_invert_among_returns,reset_mid_traffic,ahb_errors,random_traffic"};
 
-  task automatic test_cases();
-    string list;
+  // A case of the same name in the late change's folder replaces the frozen one, because the reserve changes its
+  // answers.
+  localparam string LATE_CASE_FOLDER = "eco/cases/";
+
+  function automatic string case_folder(string name);
+    int fd;
+    fd = $fopen({LATE_CASE_FOLDER, name, ".memh"}, "r");
+    if (fd == 0)
+      return "tests/cases/";
+    $fclose(fd);
+    return LATE_CASE_FOLDER;
+  endfunction
+
+  task automatic play_list(string list, bit late_only);
     string name;
     int played;
     int first;
-    if (!$value$plusargs("case=%s", list))
-      list = DEFAULT_CASES;
     played = 0;
     first = 0;
     for (int i = 0; i <= list.len(); i++) begin
       if (i == list.len() || list[i] == ",") begin
         if (i > first) begin
           name = list.substr(first, i - 1);
-          play_case(name);
+          play_case(name, late_only ? LATE_CASE_FOLDER : case_folder(name));
           played++;
         end
         first = i + 1;
@@ -2858,6 +2870,35 @@
       fail("the case list is empty");
   endtask
 
+  task automatic test_cases();
+    string list;
+    if (!$value$plusargs("case=%s", list))
+      list = DEFAULT_CASES;
+    play_list(list, 1'b0);
+  endtask
+
+  // TEST: LATE CHANGE
+  // Reserved shared header credits, from the cases named one a line in the folder's list, unless the run names them.
+  task automatic test_late_change();
+    string path;
+    string list;
+    string name;
+    int fd;
+    if (!$value$plusargs("case=%s", list)) begin
+      path = {LATE_CASE_FOLDER, "late_change.txt"};
+      fd = $fopen(path, "r");
+      if (fd == 0) begin
+        fail($sformatf("case list %s not found", path));
+        return;
+      end
+      list = "";
+      while ($fscanf(fd, "%s", name) == 1)
+        list = (list.len() == 0) ? name : {list, ",", name};
+      $fclose(fd);
+    end
+    play_list(list, 1'b1);
+  endtask
+
   // MAIN
   initial begin
     int seed;
@@ -2954,6 +2995,7 @@
       "forward":  test_forward();
       "limits":   test_limits();
       "cases":    test_cases();
+      "late_change": test_late_change();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
