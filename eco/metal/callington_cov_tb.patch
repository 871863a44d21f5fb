--- a/tb/callington_cov_tb.sv
+++ b/tb/callington_cov_tb.sv
@@ -8,7 +8,7 @@
     localparam logic [5:0] ADDR_IDENT   = 6'h0C;
 
     localparam logic [31:0] CONFIG_DEFAULT = 32'h0600_0078;
-    localparam logic [31:0] IDENT_VALUE    = 32'h434F_0100;
+    localparam logic [31:0] IDENT_VALUE    = 32'h434F_0101;
     localparam logic [31:0] STATUS_USED    = 32'h0000_7F3F;
 
     localparam int ENTRIES     = 136;
@@ -211,7 +211,7 @@
         logic [2:0]  sweeps;
         length = (word[11:0] == 0) ? 12'd1 : word[11:0];
         interferers = (word[17:16] == 3) ? 2'd2 : word[17:16];
-        sweeps = (word[26:24] == 0) ? 3'd1 : (word[26:24] == 7) ? 3'd6 : word[26:24];
+        sweeps = (word[26:24] == 0 || word[26:24] == 7) ? 3'd6 : word[26:24];
         return {5'b0, sweeps, 6'b0, interferers, 4'b0, length};
     endfunction
 
@@ -219,6 +219,18 @@
         return word[17:16] != 0 && word[11:0] < PROJECT_MIN;
     endfunction
 
+    // the decomposition time D(S) is taken at the largest copy latency (8)
+    function automatic int sweeps_clamp(int length, int limit);
+        int fitting;
+        fitting = 1;
+        for (int sweeps = 2; sweeps <= limit; sweeps++) begin
+            if (446 + 8 + 24840 * sweeps <= 2 * 1152 * length) begin
+                fitting = sweeps;
+            end
+        end
+        return fitting;
+    endfunction
+
     // reference accumulation
     int      ref_state;
     bit      ref_command_pending;
@@ -1030,6 +1042,18 @@
         end
     endtask
 
+    // SWEEPS_RUN is set by every start, whatever k is
+    task automatic expect_sweeps_run(string what);
+        logic [31:0] status;
+        int expected;
+        expected = sweeps_clamp(int'(config_at_command[11:0]), int'(config_at_command[26:24]));
+        hclk_cycles(40);
+        ahb_read(ADDR_STATUS, status);
+        if (int'(status[14:12]) != expected) begin
+            fail($sformatf("%s: SWEEPS_RUN is %0d, the clamp gives %0d", what, status[14:12], expected));
+        end
+    endtask
+
     task automatic start_core(logic [31:0] word, string what);
         seq_clear();
         seq_add(ADDR_CONFIG, 1'b1, word);
@@ -1805,7 +1829,7 @@
         seq_add(ADDR_CONFIG, 1'b1, 32'h0501_0FA0);
         seq_add(ADDR_CONFIG, 1'b0, 32'h0);
         ahb_run();
-        if (seq_rdata[1] != 32'h0100_0001 || seq_rdata[3] != 32'h0602_0FFF ||
+        if (seq_rdata[1] != 32'h0600_0001 || seq_rdata[3] != 32'h0602_0FFF ||
             seq_rdata[5] != 32'h0602_0024 || seq_rdata[7] != 32'h0501_0FA0) begin
             fail($sformatf("CONFIG legalization reads 0x%08h 0x%08h 0x%08h 0x%08h",
                            seq_rdata[1], seq_rdata[3], seq_rdata[5], seq_rdata[7]));
@@ -1818,6 +1842,7 @@
         expect_read(ADDR_CONTROL, 32'h1, "CONTROL reserved bits");
         confirm(1'b1, config_at_command, "start with CONFIG 0");
         check_status("start with CONFIG 0", 1'b1, 1'b0, 1'b0, 4'h0);
+        expect_sweeps_run("start with CONFIG 0");
         wait_aligned("N = 1");
         wait_dumps(dumps_received + 8, 10000, "N = 1");
         ahb_write(ADDR_CONTROL, 32'hFFFF_FFFE);
@@ -1825,6 +1850,17 @@
         confirm(1'b0, config_at_command, "stop with reserved bits");
         drain(5000, "stop");
 
+        // SWEEPS = 0 runs the largest limit
+        ahb_write(ADDR_CONFIG, config_word(120, 0, 0));
+        expect_read(ADDR_CONFIG, config_word(120, 0, 6), "CONFIG with SWEEPS 0");
+        ahb_write(ADDR_CONTROL, 32'h1);
+        confirm(1'b1, config_at_command, "start with SWEEPS 0");
+        expect_sweeps_run("start with SWEEPS 0 at N = 120");
+        start_core(config_word(50, 0, 0), "start with SWEEPS 0 at N = 50");
+        expect_sweeps_run("start with SWEEPS 0 at N = 50");
+        stop_core("stop");
+        drain(5000, "stop");
+
         // LENGTH_LIMITED at the limit
         start_core(config_word(PROJECT_MIN - 1, 1, 1), "N = 35, k = 1");
         check_status("N = 35, k = 1", 1'b1, 1'b0, 1'b1, 4'h0);
