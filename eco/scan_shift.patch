diff -ruN a/rtl/fennel_ldq.sv b/rtl/fennel_ldq.sv
--- a/rtl/fennel_ldq.sv
+++ b/rtl/fennel_ldq.sv
@@ -61,6 +61,7 @@
   logic       clk_root;
   logic       reg_clk_root;
   logic [3:0] group_te;
+  logic       scan_shift;
   logic       rst_core;
   logic       rst_reg;
   logic       rst_reg_core;
@@ -77,6 +78,7 @@
     .clk_root         (clk_root),
     .reg_clk_root     (reg_clk_root),
     .group_te         (group_te),
+    .scan_shift       (scan_shift),
     .rst_core         (rst_core),
     .rst_reg          (rst_reg),
     .rst_reg_core     (rst_reg_core)
@@ -103,7 +105,7 @@
   ldq_icg #(.GROUP(2)) u_port_gate (
     .clk         (clk_root),
     .enable      (1'b1),
-    .test_mode   (test_mode),
+    .scan_shift  (scan_shift),
     .test_enable (group_te[2]),
     .gclk        (port_clk)
   );
@@ -212,7 +214,7 @@
   ldq_dispatch u_dispatch (
     .clk                (clk_root),
     .rst                (rst_core),
-    .test_mode          (test_mode),
+    .scan_shift         (scan_shift),
     .group_te           (group_te),
     .disp_valid         (disp_valid),
     .disp_thread        (disp_thread),
@@ -262,6 +264,7 @@
     ldq_table_ram #(.GROUP(s)) u_table_ram (
       .clk        (clk_root),
       .test_mode  (test_mode),
+      .scan_shift (scan_shift),
       .mbist_mode (mbist_mode_q),
       .ren        (table_ren[s]),
       .raddr      (table_raddr[s]),
@@ -281,7 +284,7 @@
   ldq_fast_picker #(.FAST_ENTRIES(FAST_ENTRIES)) u_fast_picker (
     .clk            (clk_root),
     .rst            (rst_core),
-    .test_mode      (test_mode),
+    .scan_shift     (scan_shift),
     .group_te       (group_te),
     .bank_busy      (bank_busy_q),
     .flush_valid    (flush_valid_q),
@@ -316,7 +319,7 @@
   ldq_tracker u_tracker (
     .clk          (clk_root),
     .rst          (rst_core),
-    .test_mode    (test_mode),
+    .scan_shift   (scan_shift),
     .group_te     (group_te),
     .iss_valid    (pick_valid),
     .iss_load     (pick_load),
@@ -347,7 +350,7 @@
   ldq_slow_queue u_slow_queue (
     .clk            (clk_root),
     .rst            (rst_core),
-    .test_mode      (test_mode),
+    .scan_shift     (scan_shift),
     .group_te       (group_te),
     .flush_valid    (flush_valid_q),
     .flush_thread   (flush_thread_q),
@@ -383,6 +386,7 @@
     ldq_payload_ram u_payload_ram (
       .clk        (clk_root),
       .test_mode  (test_mode),
+      .scan_shift (scan_shift),
       .mbist_mode (mbist_mode_q),
       .ren        (payload_ren[m]),
       .raddr      (payload_raddr[m]),
@@ -401,7 +405,7 @@
   ldq_trainer u_trainer (
     .clk          (clk_root),
     .rst          (rst_core),
-    .test_mode    (test_mode),
+    .scan_shift   (scan_shift),
     .group_te     (group_te),
     .mbist_mode   (mbist_mode_q),
     .train_valid  (train_valid),
@@ -428,7 +432,7 @@
   ldq_regs #(.FAST_ENTRIES(FAST_ENTRIES)) u_regs (
     .clk              (clk_root),
     .reg_clk          (reg_clk_root),
-    .test_mode        (test_mode),
+    .scan_shift       (scan_shift),
     .group_te         (group_te),
     .rst_core         (rst_core),
     .rst_reg          (rst_reg),
@@ -465,7 +469,7 @@
   // MEMORY BIST
   ldq_mbist u_mbist (
     .clk           (clk_root),
-    .test_mode     (test_mode),
+    .scan_shift    (scan_shift),
     .group_te      (group_te),
     .rst_core      (rst_core),
     .mbist_mode    (mbist_mode_q),
diff -ruN a/rtl/ldq_clocks.sv b/rtl/ldq_clocks.sv
--- a/rtl/ldq_clocks.sv
+++ b/rtl/ldq_clocks.sv
@@ -11,6 +11,7 @@
   output logic       clk_root,
   output logic       reg_clk_root,
   output logic [3:0] group_te,
+  output logic       scan_shift,    // test_mode & scan_en: the chains shift
   output logic       rst_core,      // clk_root domain
   output logic       rst_reg,       // reg_clk_root domain
   output logic       rst_reg_core   // register port reset in the clk_root domain
@@ -47,6 +48,11 @@
 
   assign group_te = {4{test_mode}} & ({4{~scan_en}} | phase);
 
+  // One signal forces every leaf gate's functional enable off while the
+  // chains shift. In capture (scan_en low) group_te opens every gate whatever
+  // the functional enables are, and outside test mode it is low.
+  assign scan_shift = test_mode & scan_en;
+
   // RESET SYNCHRONIZERS
   logic core_rst_n_sync;
   logic reg_rst_n_sync;
diff -ruN a/rtl/ldq_dispatch.sv b/rtl/ldq_dispatch.sv
--- a/rtl/ldq_dispatch.sv
+++ b/rtl/ldq_dispatch.sv
@@ -4,7 +4,7 @@
 (
   input  logic                                        clk,
   input  logic                                        rst,
-  input  logic                                        test_mode,
+  input  logic                                        scan_shift,
   input  logic [3:0]                                  group_te,
 
   input  logic [DISPATCH_WIDTH-1:0]                   disp_valid,
@@ -210,7 +210,7 @@
       ldq_icg #(.GROUP(s)) u_input_gate (
         .clk         (clk),
         .enable      (port_accept & (in_tail == e[0])),
-        .test_mode   (test_mode),
+        .scan_shift  (scan_shift),
         .test_enable (group_te[s]),
         .gclk        (input_clk)
       );
@@ -251,7 +251,7 @@
   ldq_icg #(.GROUP(0)) u_d1_field_gate (
     .clk         (clk),
     .enable      (d1_read_q & ~d1_have_field_q),
-    .test_mode   (test_mode),
+    .scan_shift  (scan_shift),
     .test_enable (group_te[0]),
     .gclk        (d1_field_clk)
   );
@@ -272,7 +272,7 @@
     ldq_icg #(.GROUP(s)) u_d2_gate (
       .clk         (clk),
       .enable      (d1_leave & d1_slot_valid[s]),
-      .test_mode   (test_mode),
+      .scan_shift  (scan_shift),
       .test_enable (group_te[s]),
       .gclk        (d2_clk)
     );
@@ -291,7 +291,7 @@
   ldq_icg #(.GROUP(1)) u_d2_field_gate (
     .clk         (clk),
     .enable      (d1_leave | d2_ram_q),
-    .test_mode   (test_mode),
+    .scan_shift  (scan_shift),
     .test_enable (group_te[1]),
     .gclk        (d2_field_clk)
   );
@@ -312,7 +312,7 @@
     ldq_icg #(.GROUP(s)) u_d3_gate (
       .clk         (clk),
       .enable      (d2_leave & d2_valid_q[s]),
-      .test_mode   (test_mode),
+      .scan_shift  (scan_shift),
       .test_enable (group_te[s]),
       .gclk        (d3_clk)
     );
@@ -384,7 +384,7 @@
   ldq_icg #(.GROUP(3)) u_control_gate (
     .clk         (clk),
     .enable      (1'b1),
-    .test_mode   (test_mode),
+    .scan_shift  (scan_shift),
     .test_enable (group_te[3]),
     .gclk        (control_clk)
   );
diff -ruN a/rtl/ldq_fast_picker.sv b/rtl/ldq_fast_picker.sv
--- a/rtl/ldq_fast_picker.sv
+++ b/rtl/ldq_fast_picker.sv
@@ -6,7 +6,7 @@
 ) (
   input  logic                                        clk,
   input  logic                                        rst,
-  input  logic                                        test_mode,
+  input  logic                                        scan_shift,
   input  logic [3:0]                                  group_te,
 
   input  logic [SLOW_BANKS-1:0]                       bank_busy,         // registered port
@@ -335,7 +335,7 @@
   ldq_icg #(.GROUP(0)) u_control_gate (
     .clk         (clk),
     .enable      (1'b1),
-    .test_mode   (test_mode),
+    .scan_shift  (scan_shift),
     .test_enable (group_te[0]),
     .gclk        (control_clk)
   );
@@ -376,7 +376,7 @@
     ldq_icg #(.GROUP(i % 4)) u_entry_gate (
       .clk         (clk),
       .enable      (entry_open[i]),
-      .test_mode   (test_mode),
+      .scan_shift  (scan_shift),
       .test_enable (group_te[i % 4]),
       .gclk        (entry_clk)
     );
@@ -399,7 +399,7 @@
     ldq_icg #(.GROUP(j % 4)) u_age_gate (
       .clk         (clk),
       .enable      (any_write),
-      .test_mode   (test_mode),
+      .scan_shift  (scan_shift),
       .test_enable (group_te[j % 4]),
       .gclk        (column_clk)
     );
@@ -430,7 +430,7 @@
   ldq_icg #(.GROUP(1)) u_issue_gate (
     .clk         (clk),
     .enable      (|candidate_valid_q),
-    .test_mode   (test_mode),
+    .scan_shift  (scan_shift),
     .test_enable (group_te[1]),
     .gclk        (issue_clk)
   );
diff -ruN a/rtl/ldq_icg.sv b/rtl/ldq_icg.sv
--- a/rtl/ldq_icg.sv
+++ b/rtl/ldq_icg.sv
@@ -1,17 +1,21 @@
-// Leaf clock gate, functional enable forced off in test mode.
+// Leaf clock gate. The functional enable is forced off while the scan chains
+// shift (scan_shift = test_mode & scan_en, from ldq_clocks), so that in shift
+// a gate opens only through test_enable, in its group's phase. In capture and
+// in the functional and BIST modes scan_shift is low: test_enable then opens
+// every gate in capture, and the functional enable alone decides otherwise.
 module ldq_icg #(
   parameter int GROUP = 0  // scan shift group, chosen by the instantiating unit
 ) (
   input  logic clk,
   input  logic enable,
-  input  logic test_mode,
+  input  logic scan_shift,
   input  logic test_enable,
   output logic gclk
 );
 
   logic enable_eff;
 
-  assign enable_eff = enable & ~test_mode;
+  assign enable_eff = enable & ~scan_shift;
 
   ICGx1_ASAP7_75t_R u_icg (
     .CLK  (clk),
diff -ruN a/rtl/ldq_mbist.sv b/rtl/ldq_mbist.sv
--- a/rtl/ldq_mbist.sv
+++ b/rtl/ldq_mbist.sv
@@ -1,7 +1,7 @@
 // March C- engine for the four table copies and the eight payload macros.
 module ldq_mbist (
   input  logic         clk,
-  input  logic         test_mode,
+  input  logic         scan_shift,
   input  logic [3:0]   group_te,
   input  logic         rst_core,
   input  logic         mbist_mode,
@@ -90,7 +90,7 @@
   ) u_gate (
     .clk         (clk),
     .enable      (accept | busy | rst_core),
-    .test_mode   (test_mode),
+    .scan_shift  (scan_shift),
     .test_enable (group_te[GROUP]),
     .gclk        (gclk)
   );
diff -ruN a/rtl/ldq_payload_ram.sv b/rtl/ldq_payload_ram.sv
--- a/rtl/ldq_payload_ram.sv
+++ b/rtl/ldq_payload_ram.sv
@@ -2,6 +2,7 @@
 module ldq_payload_ram (
   input  logic        clk,
   input  logic        test_mode,
+  input  logic        scan_shift,
   input  logic        mbist_mode,
   input  logic        ren,
   input  logic [4:0]  raddr,
@@ -36,7 +37,7 @@
   ldq_icg u_read_gate (
     .clk         (clk),
     .enable      (read_enable),
-    .test_mode   (test_mode),
+    .scan_shift  (scan_shift),
     .test_enable (1'b0),
     .gclk        (rclk)
   );
@@ -44,7 +45,7 @@
   ldq_icg u_write_gate (
     .clk         (clk),
     .enable      (write_enable),
-    .test_mode   (test_mode),
+    .scan_shift  (scan_shift),
     .test_enable (1'b0),
     .gclk        (wclk)
   );
diff -ruN a/rtl/ldq_regs.sv b/rtl/ldq_regs.sv
--- a/rtl/ldq_regs.sv
+++ b/rtl/ldq_regs.sv
@@ -4,7 +4,7 @@
 ) (
   input  logic        clk,
   input  logic        reg_clk,
-  input  logic        test_mode,
+  input  logic        scan_shift,
   input  logic [3:0]  group_te,
   input  logic        rst_core,
   input  logic        rst_reg,
@@ -101,7 +101,7 @@
   ) u_reg_gate (
     .clk         (reg_clk),
     .enable      (1'b1),
-    .test_mode   (test_mode),
+    .scan_shift  (scan_shift),
     .test_enable (group_te[REG_GROUP]),
     .gclk        (reg_gclk)
   );
@@ -111,7 +111,7 @@
   ) u_command_gate (
     .clk         (reg_clk),
     .enable      (start_access),
-    .test_mode   (test_mode),
+    .scan_shift  (scan_shift),
     .test_enable (group_te[REG_GROUP]),
     .gclk        (command_gclk)
   );
@@ -121,7 +121,7 @@
   ) u_reply_gate (
     .clk         (reg_clk),
     .enable      (finish_access | rst_reg),
-    .test_mode   (test_mode),
+    .scan_shift  (scan_shift),
     .test_enable (group_te[REG_GROUP]),
     .gclk        (reply_gclk)
   );
@@ -178,7 +178,7 @@
   ) u_core_gate (
     .clk         (clk),
     .enable      (1'b1),
-    .test_mode   (test_mode),
+    .scan_shift  (scan_shift),
     .test_enable (group_te[CORE_GROUP]),
     .gclk        (core_gclk)
   );
@@ -188,7 +188,7 @@
   ) u_read_gate (
     .clk         (clk),
     .enable      (perform),
-    .test_mode   (test_mode),
+    .scan_shift  (scan_shift),
     .test_enable (group_te[CORE_GROUP]),
     .gclk        (read_gclk)
   );
@@ -227,7 +227,7 @@
   ) u_config_gate (
     .clk         (clk),
     .enable      (config_write | rst_core),
-    .test_mode   (test_mode),
+    .scan_shift  (scan_shift),
     .test_enable (group_te[CORE_GROUP]),
     .gclk        (config_gclk)
   );
@@ -296,7 +296,7 @@
     ) u_counter_gate (
       .clk         (clk),
       .enable      ((|increment[c]) | count_clear[c] | rst_core),
-      .test_mode   (test_mode),
+      .scan_shift  (scan_shift),
       .test_enable (group_te[COUNTER_GROUP]),
       .gclk        (counter_gclk)
     );
diff -ruN a/rtl/ldq_slow_queue.sv b/rtl/ldq_slow_queue.sv
--- a/rtl/ldq_slow_queue.sv
+++ b/rtl/ldq_slow_queue.sv
@@ -4,7 +4,7 @@
 (
   input  logic                                        clk,
   input  logic                                        rst,
-  input  logic                                        test_mode,
+  input  logic                                        scan_shift,
   input  logic [3:0]                                  group_te,
 
   input  logic                                        flush_valid,       // registered port
@@ -137,7 +137,7 @@
   ldq_icg #(.GROUP(0)) u_control_gate (
     .clk         (clk),
     .enable      (1'b1),
-    .test_mode   (test_mode),
+    .scan_shift  (scan_shift),
     .test_enable (group_te[0]),
     .gclk        (control_clk)
   );
@@ -155,7 +155,7 @@
   ldq_icg #(.GROUP(1)) u_tick_gate (
     .clk         (clk),
     .enable      (rst | timeout_write | tick_q | (timeout_period != '0)),
-    .test_mode   (test_mode),
+    .scan_shift  (scan_shift),
     .test_enable (group_te[1]),
     .gclk        (tick_clk)
   );
@@ -312,7 +312,7 @@
       ldq_icg #(.GROUP(b)) u_key_gate (
         .clk         (clk),
         .enable      (write_select[i]),
-        .test_mode   (test_mode),
+        .scan_shift  (scan_shift),
         .test_enable (group_te[b]),
         .gclk        (key_clk)
       );
@@ -361,7 +361,7 @@
     ldq_icg #(.GROUP(b)) u_bank_gate (
       .clk         (clk),
       .enable      (rst | bank_write[b] | (|valid_q)),
-      .test_mode   (test_mode),
+      .scan_shift  (scan_shift),
       .test_enable (group_te[b]),
       .gclk        (bank_clk)
     );
@@ -424,7 +424,7 @@
   ldq_icg #(.GROUP(2)) u_select_gate (
     .clk         (clk),
     .enable      (|slot_valid),
-    .test_mode   (test_mode),
+    .scan_shift  (scan_shift),
     .test_enable (group_te[2]),
     .gclk        (select_clk)
   );
@@ -460,7 +460,7 @@
   ldq_icg #(.GROUP(3)) u_front_gate (
     .clk         (clk),
     .enable      (front_refill),
-    .test_mode   (test_mode),
+    .scan_shift  (scan_shift),
     .test_enable (group_te[3]),
     .gclk        (front_clk)
   );
@@ -468,7 +468,7 @@
   ldq_icg #(.GROUP(3)) u_back_gate (
     .clk         (clk),
     .enable      (stage_holds),
-    .test_mode   (test_mode),
+    .scan_shift  (scan_shift),
     .test_enable (group_te[3]),
     .gclk        (back_clk)
   );
diff -ruN a/rtl/ldq_table_ram.sv b/rtl/ldq_table_ram.sv
--- a/rtl/ldq_table_ram.sv
+++ b/rtl/ldq_table_ram.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic        clk,
   input  logic        test_mode,
+  input  logic        scan_shift,
   input  logic        mbist_mode,
   input  logic        ren,
   input  logic [6:0]  raddr,
@@ -41,7 +42,7 @@
   ldq_icg #(.GROUP(GROUP)) u_read_gate (
     .clk         (clk),
     .enable      (read_enable),
-    .test_mode   (test_mode),
+    .scan_shift  (scan_shift),
     .test_enable (1'b0),
     .gclk        (rclk)
   );
@@ -49,7 +50,7 @@
   ldq_icg #(.GROUP(GROUP)) u_write_gate (
     .clk         (clk),
     .enable      (write_enable),
-    .test_mode   (test_mode),
+    .scan_shift  (scan_shift),
     .test_enable (1'b0),
     .gclk        (wclk)
   );
diff -ruN a/rtl/ldq_tracker.sv b/rtl/ldq_tracker.sv
--- a/rtl/ldq_tracker.sv
+++ b/rtl/ldq_tracker.sv
@@ -4,7 +4,7 @@
 (
   input  logic                                        clk,
   input  logic                                        rst,
-  input  logic                                        test_mode,
+  input  logic                                        scan_shift,
   input  logic [3:0]                                  group_te,
 
   input  logic [LOAD_PIPES-1:0]                       iss_valid,         // picker issue registers
@@ -50,7 +50,7 @@
   ldq_icg #(.GROUP(3)) u_control_gate (
     .clk         (clk),
     .enable      (1'b1),
-    .test_mode   (test_mode),
+    .scan_shift  (scan_shift),
     .test_enable (group_te[3]),
     .gclk        (control_clk)
   );
@@ -83,7 +83,7 @@
       ldq_icg #(.GROUP((k + s) % 4)) u_slot_gate (
         .clk         (clk),
         .enable      (write_slot_q[s] & iss_valid[k]),
-        .test_mode   (test_mode),
+        .scan_shift  (scan_shift),
         .test_enable (group_te[(k + s) % 4]),
         .gclk        (slot_clk)
       );
@@ -196,7 +196,7 @@
     ldq_icg #(.GROUP(b)) u_move_gate (
       .clk         (clk),
       .enable      (|move_source[b]),
-      .test_mode   (test_mode),
+      .scan_shift  (scan_shift),
       .test_enable (group_te[b]),
       .gclk        (move_clk)
     );
@@ -218,7 +218,7 @@
   ldq_icg #(.GROUP(2)) u_train_gate (
     .clk         (clk),
     .enable      (|answered),
-    .test_mode   (test_mode),
+    .scan_shift  (scan_shift),
     .test_enable (group_te[2]),
     .gclk        (train_clk)
   );
diff -ruN a/rtl/ldq_trainer.sv b/rtl/ldq_trainer.sv
--- a/rtl/ldq_trainer.sv
+++ b/rtl/ldq_trainer.sv
@@ -4,7 +4,7 @@
 (
   input  logic                          clk,
   input  logic                          rst,
-  input  logic                          test_mode,
+  input  logic                          scan_shift,
   input  logic [3:0]                    group_te,
   input  logic                          mbist_mode,
 
@@ -146,7 +146,7 @@
     ldq_icg #(.GROUP(i % 4)) u_slot_gate (
       .clk         (clk),
       .enable      (slot_write[i]),
-      .test_mode   (test_mode),
+      .scan_shift  (scan_shift),
       .test_enable (group_te[i % 4]),
       .gclk        (slot_clk)
     );
@@ -172,7 +172,7 @@
   ldq_icg #(.GROUP(1)) u_write_gate (
     .clk         (clk),
     .enable      (write_next),
-    .test_mode   (test_mode),
+    .scan_shift  (scan_shift),
     .test_enable (group_te[1]),
     .gclk        (write_clk)
   );
@@ -195,7 +195,7 @@
   ldq_icg #(.GROUP(2)) u_control_gate (
     .clk         (clk),
     .enable      (1'b1),
-    .test_mode   (test_mode),
+    .scan_shift  (scan_shift),
     .test_enable (group_te[2]),
     .gclk        (control_clk)
   );
diff -ruN a/tests/scan_shift/run.sh b/tests/scan_shift/run.sh
--- a/tests/scan_shift/run.sh
+++ b/tests/scan_shift/run.sh
@@ -46,7 +46,7 @@
   sources=("$here/trace.vlt" "${sources[@]}")
   options+=(--trace --trace-underscore)
 fi
-{ sha256sum "${sources[@]}" "$work/scan_map.svh" "$root/tests/common/dut_pins.svh"; "$verilator" --version; echo "${options[*]}"; } > "$work/inputs.new"
+{ sha256sum "${sources[@]}" "$work/scan_map.svh" "$work/capture_map.svh" "$root/tests/common/dut_pins.svh"; "$verilator" --version; echo "${options[*]}"; } > "$work/inputs.new"
 if ! cmp -s "$work/inputs.new" "$work/inputs" || [ ! -x "$work/obj/Vscan_shift_tb" ]; then
   rm -rf "$work/obj" "$work/inputs"
   echo "scan_shift: building the $mode simulation, log in $work/build.log"
@@ -71,6 +71,11 @@
   echo "scan_shift: FAIL ($mode, exit status $status, $((SECONDS - start)) s), see $work/run.log"
   exit 1
 fi
+# The activity run takes no capture
+if [ "$mode" = check ] && { ! grep -q '^SCAN CAPTURE PASS' "$work/run.log" || grep -q 'SCAN CAPTURE FAIL' "$work/run.log"; }; then
+  echo "scan_shift: FAIL (capture, $((SECONDS - start)) s), see $work/run.log"
+  exit 1
+fi
 
 if [ "$mode" = activity ]; then
   window=$(grep -o 'from [0-9]* ns to [0-9]* ns' "$work/run.log" || true)
diff -ruN a/tests/scan_shift/scan_map.py b/tests/scan_shift/scan_map.py
--- a/tests/scan_shift/scan_map.py
+++ b/tests/scan_shift/scan_map.py
@@ -42,6 +42,20 @@
     return cells
 
 
+def pin_vectors(vector, pin, chains, longest):
+    lines = [f"wire [LONGEST-1:0] {vector} [CHAIN_COUNT];"]
+    for chain in chains:
+        # Position 0 is the flop at scan_in and lands in bit 0
+        bits = [f"dut.{identifier(name)}.{pin}" for name in reversed(chain["flops"])]
+        pad = longest - len(bits)
+        if pad:
+            bits.insert(0, f"{pad}'d0")
+        lines.append(f"assign {vector}[{chain['chain']}] = {{")
+        lines.append(",\n".join("  " + bit for bit in bits))
+        lines.append("};")
+    return lines
+
+
 def main():
     if len(sys.argv) != 4:
         fail("usage: scan_map.py NETLIST CHAINS_JSON OUT_DIR")
@@ -101,19 +115,18 @@
         lines.append("    default: return 0;")
         lines.append("  endcase")
         lines.append("endfunction")
-    lines.append("wire [LONGEST-1:0] chain_state [CHAIN_COUNT];")
-    for chain in chains:
-        index = chain["chain"]
-        # Position 0 is the flop at scan_in and lands in bit 0
-        bits = [f"dut.{identifier(name)}.QN" for name in reversed(chain["flops"])]
-        pad = longest - len(bits)
-        if pad:
-            bits.insert(0, f"{pad}'d0")
-        lines.append(f"assign chain_state[{index}] = {{")
-        lines.append(",\n".join("  " + bit for bit in bits))
-        lines.append("};")
+    lines.extend(pin_vectors("chain_state", "QN", chains, longest))
     (out_dir / "scan_map.svh").write_text("\n".join(lines) + "\n")
 
+    # Capture probes go in their own file, since only the scan shift bench reads them
+    lines = [
+        "// Generated by tests/scan_shift/scan_map.py from",
+        f"// {chains_path} and {netlist}",
+    ]
+    lines.extend(pin_vectors("chain_data", "D", chains, longest))
+    lines.extend(pin_vectors("chain_clock", "CLK", chains, longest))
+    (out_dir / "capture_map.svh").write_text("\n".join(lines) + "\n")
+
     with open(out_dir / "scan_flops.txt", "w") as handle:
         for chain in chains:
             for position, name in enumerate(chain["flops"]):
diff -ruN a/tests/scan_shift/scan_shift_tb.sv b/tests/scan_shift/scan_shift_tb.sv
--- a/tests/scan_shift/scan_shift_tb.sv
+++ b/tests/scan_shift/scan_shift_tb.sv
@@ -12,6 +12,7 @@
 
   // CHAIN PROBES
   `include "scan_map.svh"
+  `include "capture_map.svh"
 
   wire [3:0] group_te = {dut.\u_clocks.group_te[3] , dut.\u_clocks.group_te[2] ,
                          dut.\u_clocks.group_te[1] , dut.\u_clocks.group_te[0] };
@@ -19,6 +20,7 @@
   // RUN SETTINGS
   int    seed = 1;
   int    loads = 2;
+  int    captures = 4;     // each after a load and unloaded by the next one
   string flop_list = "scan_flops.txt";
   string vcd_path = "";
   int    window_load = 3;      // the dump starts in this load, counted from 0
@@ -73,6 +75,24 @@
   int                 reports = 0;
   bit                 checking = 0;
 
+  // CAPTURE STATE
+  logic [LONGEST-1:0] capture_data [CHAIN_COUNT];    // QN due from D at the edge
+  logic [LONGEST-1:0] capture_before [CHAIN_COUNT];
+  logic [LONGEST-1:0] capture_after [CHAIN_COUNT];
+  logic [LONGEST-1:0] capture_clocked [CHAIN_COUNT];
+  logic [LONGEST-1:0] unloaded [CHAIN_COUNT];
+  logic [LONGEST-1:0] unload_value [CHAIN_COUNT];
+  logic [LONGEST-1:0] ever_missed [CHAIN_COUNT];
+  logic [LONGEST-1:0] ever_changed [CHAIN_COUNT];
+  int                 unload_shifts [CHAIN_COUNT];
+  int                 capture_count = 0;
+  int                 capture_edge = 0;
+  int                 capture_ring = 0;
+  int                 capture_faults = 0;
+  int                 clock_reports = 0;
+  int                 value_reports = 0;
+  bit                 unloading = 0;
+
   initial begin
     for (int c = 0; c < CHAIN_COUNT; c++) begin
       length_mask[c] = '0;
@@ -83,6 +103,9 @@
       shifts[c] = 0;
       compared[c] = 0;
       mismatches[c] = 0;
+      ever_missed[c] = '0;
+      ever_changed[c] = '0;
+      unload_shifts[c] = 0;
     end
   end
 
@@ -102,6 +125,7 @@
         model[c] = ~((model[c] << 1) | LONGEST'(scan_in[c])) & length_mask[c];
         known[c] = ((known[c] << 1) | LONGEST'(1)) & length_mask[c];
         shifts[c]++;
+        unload_shifts[c]++;
       end
     end
     if (scan_phase_clear) begin
@@ -168,6 +192,22 @@
     end
   end
 
+  // UNLOAD
+  // Each captured bit is read at scan_out once the chain has shifted it to the
+  // end, and it has been inverted by every flop it passed on the way.
+  always @(negedge scan_clk) begin
+    if (unloading) begin
+      for (int c = 0; c < CHAIN_COUNT; c++) begin
+        int position;
+        position = chain_length(c) - 1 - unload_shifts[c];
+        if (position >= 0 && !unloaded[c][position]) begin
+          unloaded[c][position] = 1'b1;
+          unload_value[c][position] = scan_out[c] ^ 1'(unload_shifts[c]);
+        end
+      end
+    end
+  end
+
   // STIMULUS
   task automatic next_cycle();
     @(posedge scan_clk);
@@ -175,6 +215,133 @@
     scan_in = 16'($urandom);
   endtask
 
+  // CAPTURE
+  // Called just after the last shift edge of a load. D and the clock pins are
+  // sampled half a cycle before the edge, when scan_en is already low.
+  task automatic capture();
+    // The ring keeps turning, so idle shifts place successive captures in every ring state
+    repeat (capture_count % 4) next_cycle();
+    scan_en = 1'b0;
+
+    @(negedge scan_clk);
+    capture_ring = phase;
+    for (int c = 0; c < CHAIN_COUNT; c++) begin
+      capture_data[c] = ~chain_data[c] & length_mask[c];
+      capture_before[c] = chain_state[c];
+      capture_clocked[c] = ~chain_clock[c];
+      unloaded[c] = '0;
+      unload_value[c] = '0;
+    end
+
+    next_cycle();
+    scan_en = 1'b1;
+    capture_edge = edges;
+    capture_count++;
+    for (int c = 0; c < CHAIN_COUNT; c++) begin
+      capture_clocked[c] &= chain_clock[c];
+      capture_after[c] = chain_state[c];
+      unload_shifts[c] = 0;
+    end
+    unloading = 1;
+  endtask
+
+  // Called once the load after a capture has shifted every chain out
+  task automatic finish_capture();
+    int flops [4];
+    int clocked_flops [4];
+    int took [4];
+    int changed [4];
+    for (int g = 0; g < 4; g++) begin
+      flops[g] = 0;
+      clocked_flops[g] = 0;
+      took[g] = 0;
+      changed[g] = 0;
+    end
+
+    for (int c = 0; c < CHAIN_COUNT; c++) begin
+      int g;
+      g = chain_group(c);
+      for (int k = 0; k < chain_length(c); k++) begin
+        bit clock_rose;
+        bit took_data;
+        clock_rose = capture_clocked[c][k];
+        took_data = unloaded[c][k] && unload_value[c][k] === capture_data[c][k];
+        flops[g]++;
+        if (clock_rose) clocked_flops[g]++;
+        if (took_data) took[g]++;
+        if (took_data && capture_data[c][k] !== capture_before[c][k]) begin
+          changed[g]++;
+          ever_changed[c][k] = 1'b1;
+        end
+        if (!clock_rose || !took_data) begin
+          string clock_text;
+          string unload_text;
+          ever_missed[c][k] = 1'b1;
+          capture_faults++;
+          // Clock faults are reported apart, because a flop that does not shift
+          // spoils the unload of every flop before it in the chain.
+          if (clock_rose) begin
+            value_reports++;
+            clock_text = "rose";
+          end else begin
+            clock_reports++;
+            clock_text = "did not rise";
+          end
+          unload_text = unloaded[c][k] ? $sformatf("%b at unload", unload_value[c][k]) : "never unloaded";
+          if ((clock_rose && value_reports <= 10) || (!clock_rose && clock_reports <= 10)) begin
+            $display("SCAN CAPTURE MISMATCH capture %0d chain %0d position %0d %s: clock pin %s, QN %b before the edge, %b after it and %s, %b expected from D",
+                     capture_count, c, k, flop_name[c][k], clock_text, capture_before[c][k],
+                     capture_after[c][k], unload_text, capture_data[c][k]);
+          end
+        end
+      end
+    end
+
+    for (int g = 0; g < 4; g++) begin
+      $display("SCAN CAPTURE %0d edge %0d ring state %0d group %0d flops %4d clocked %4d took D %4d changed %4d",
+               capture_count, capture_edge, capture_ring, g, flops[g], clocked_flops[g], took[g], changed[g]);
+      if (clocked_flops[g] == 0 || changed[g] == 0) begin
+        $display("SCAN CAPTURE group %0d took no edge at capture %0d", g, capture_count);
+        capture_faults++;
+      end
+    end
+    unloading = 0;
+  endtask
+
+  task automatic capture_summary();
+    int flops [4];
+    int took [4];
+    int changed [4];
+    int total_took;
+    for (int g = 0; g < 4; g++) begin
+      flops[g] = 0;
+      took[g] = 0;
+      changed[g] = 0;
+    end
+    total_took = 0;
+    for (int c = 0; c < CHAIN_COUNT; c++) begin
+      for (int k = 0; k < chain_length(c); k++) begin
+        flops[chain_group(c)]++;
+        if (!ever_missed[c][k]) took[chain_group(c)]++;
+        if (ever_changed[c][k]) changed[chain_group(c)]++;
+      end
+    end
+    for (int g = 0; g < 4; g++) begin
+      $display("SCAN CAPTURE group %0d flops %4d took D at every capture %4d changed at least once %4d",
+               g, flops[g], took[g], changed[g]);
+      total_took += took[g];
+    end
+    if (capture_count != captures) begin
+      $display("SCAN CAPTURE only %0d of %0d captures ran", capture_count, captures);
+      capture_faults++;
+    end
+    if (capture_faults == 0) begin
+      $display("SCAN CAPTURE PASS %0d captures, %0d flops clocked and took D at each", capture_count, total_took);
+    end else begin
+      $display("SCAN CAPTURE FAIL %0d faults", capture_faults);
+    end
+  endtask
+
   task automatic start_window();
     if (vcd_path != "") begin
       $display("SCAN SHIFT ACTIVITY %s scope scan_shift_tb.dut from %0d ns to %0d ns (%0d scan_clk cycles)",
@@ -220,6 +387,7 @@
   initial begin
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("loads=%d", loads));
+    void'($value$plusargs("captures=%d", captures));
     void'($value$plusargs("flops=%s", flop_list));
     void'($value$plusargs("vcd=%s", vcd_path));
     void'($value$plusargs("window_load=%d", window_load));
@@ -228,6 +396,7 @@
     void'($urandom(seed));
     read_flop_list();
     if (vcd_path != "" && loads <= window_load) loads = window_load + 1;
+    if (vcd_path != "") captures = 0;
 
     // Reset held for four scan_clk cycles in test mode, then released as for capture
     repeat (4) next_cycle();
@@ -237,7 +406,11 @@
     checking = 1;
 
     // Each load starts with a one-cycle phase clear and lasts four shifts per position
-    for (int load = 0; load < loads; load++) begin
+    for (int load = 0; load < loads + captures; load++) begin
+      if (load >= loads) begin
+        if (unloading) finish_capture();
+        capture();
+      end
       scan_phase_clear = 1'b1;
       next_cycle();
       scan_phase_clear = 1'b0;
@@ -252,7 +425,10 @@
     end
     @(negedge scan_clk);
     if (vcd_path != "") $fatal(1, "SCAN SHIFT FAIL the activity window was not reached");
+    if (unloading) finish_capture();
+    if (captures > 0) capture_summary();
     summary();
+    if (capture_faults > 0) $fatal(1, "capture check failed");
     $finish;
   end
 
