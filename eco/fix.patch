Route misses carry port 0 and ID reads 0x46444D32, with the testbench and model that check both.

--- a/rtl/descriptor_queue.v
+++ b/rtl/descriptor_queue.v
@@ -121,6 +121,9 @@
         end
     end
 
+    // A route miss is queued with port 0.
+    wire [WIDTH-1:0] stage_2_masked = {stage_2[WIDTH-1:18], stage_2[17:13] & {5{stage_2[12]}}, stage_2[12:0]};
+
     wire [WIDTH-1:0] entry_data [0:DEPTH-1];
 
     genvar entry;
@@ -137,7 +140,7 @@
             );
 
             always @(posedge entry_clk) begin
-                descriptor <= stage_2;
+                descriptor <= stage_2_masked;
             end
 
             assign entry_data[entry] = descriptor;
--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -40,7 +40,7 @@
     output wire [4:0]  route_68b_port
 );
 
-    localparam [31:0] ID_VALUE = 32'h46444D31;
+    localparam [31:0] ID_VALUE = 32'h46444D32;
     localparam [1:0]  OKAY     = 2'b00;
     localparam [1:0]  SLVERR   = 2'b10;
 
--- a/tb/fdm_model.sv
+++ b/tb/fdm_model.sv
@@ -18,6 +18,8 @@
 
   localparam real NEVER = 1.0e30;
 
+  localparam logic [31:0] ID_VALUE = 32'h46444D32;
+
   localparam int COUNTERS = 5;
   localparam logic [15:0] COUNTER_BASE = 16'h0010;
   localparam int RECEIVED = 0;
@@ -250,6 +252,9 @@
     logic [3:0] write_strb;
     real write_start;
 
+    // Route misses whose entry held a port other than 0, so port 0 shows the port field cleared
+    int port_misses;
+
     // Events since the last core reset
     longint unsigned received;
     longint unsigned dropped;
@@ -297,6 +302,7 @@
       link_open = 0;
       resync_ended = 0;
       resync_cut = -1;
+      port_misses = 0;
       clear_counters();
       cleared = '{value: 8'h00, start: 0.0, done: 0.0, maybe: 0};
       route68_writes.push_back(cleared);
@@ -766,13 +772,24 @@
       return word == 16'h1000 + 16'(entry / 4 * 4) && write_strb[entry % 4];
     endfunction
 
+    // A route miss carries port 0, whatever port the entry holds.
     function bit route_fits(bit [255:0] choices, logic [4:0] port, bit route_valid);
       for (int v = 0; v < 256; v++)
-        if (choices[v] && v[4:0] == port && v[7] == route_valid)
+        if (choices[v] && v[7] == route_valid && port == (v[7] ? v[4:0] : 5'd0))
           return 1;
       return 0;
     endfunction
 
+    // Only a written entry counts, since one never written may hold anything.
+    function bit port_on_miss(bit [255:0] choices);
+      if (choices == {256{1'b1}})
+        return 0;
+      for (int v = 0; v < 256; v++)
+        if (choices[v] && (v[7] || v[4:0] == 5'd0))
+          return 0;
+      return 1;
+    endfunction
+
     function string locate_dpid(logic [11:0] dpid);
       string text;
       int found;
@@ -827,6 +844,9 @@
       if (dpid !== want_dpid)
         return $sformatf("dpid %03h, expected %03h for %s%s", dpid, want_dpid, f.name(), locate_dpid(dpid));
       choices = flit_routes(f, now);
+      if (!route_valid && port != 5'd0)
+        return $sformatf("port %0d on a route miss, expected 0 for %s (entry%s)", port, f.name(),
+                         describe_routes(choices));
       if (!route_fits(choices, port, route_valid))
         return $sformatf("port %0d route_valid %0d, expected entry%s for %s", port, route_valid,
                          describe_routes(choices), f.name());
@@ -888,6 +908,8 @@
       if (!route_valid)
         misses++;
       problem = compare_descriptor(f, now, is68, bank, port, route_valid, dpid);
+      if (problem == "" && !route_valid && port_on_miss(flit_routes(f, now)))
+        port_misses++;
       return problem;
     endfunction
 
@@ -1147,7 +1169,11 @@
       end
 
       case (word)
-        16'h0000: want = 32'h46444D31;
+        16'h0000: begin
+          if (data !== ID_VALUE)
+            return $sformatf("ID reads %08h, expected %08h", data, ID_VALUE);
+          return "";
+        end
         16'h0004: begin
           want = status_value();
 
--- a/tb/fdm_tb.sv
+++ b/tb/fdm_tb.sv
@@ -1479,6 +1479,8 @@
   endtask
 
   task automatic run_flit68();
+    int misses_before;
+
     program_routes(10);
     read_68b_pair1 = 1;
     axi_write(REG_ROUTE_68B, 32'h0000_00C9);
@@ -1516,6 +1518,16 @@
     train(8, 1);
     send(32);
     drain();
+
+    // Route misses from a ROUTE_68B that holds a port
+    misses_before = model.port_misses;
+    axi_write(REG_ROUTE_68B, 32'h0000_0055);
+    send(16);
+    drain();
+    check_registers();
+    if (model.port_misses - misses_before < 16)
+      fail($sformatf("%0d of 16 flits were route misses with port 0 from ROUTE_68B 55",
+                     model.port_misses - misses_before));
   endtask
 
   // ROUTES AND REGISTERS
@@ -1532,6 +1544,8 @@
     logic [15:0] registers[8] = '{REG_ID, REG_STATUS, REG_ROUTE_68B, REG_FLITS_RECEIVED, REG_FLITS_DROPPED,
                                   REG_PARTIAL_FLITS, REG_ROUTE_MISSES, REG_BAD_REQUESTS};
     logic [15:0] aliases[$];
+    logic [7:0] miss_entries[4] = '{8'h1F, 8'h61, 8'h35, 8'h4A};
+    int misses_before;
 
     program_routes(30);
     ready_mode = READY_HIGH;
@@ -1551,6 +1565,20 @@
     end
     drain();
 
+    // Route misses from entries that hold a port
+    misses_before = model.port_misses;
+    foreach (miss_entries[i]) begin
+      dpid = route_ids[4 * i + 2];
+      table_write_entry(dpid, miss_entries[i]);
+      for (int k = 0; k < 2; k++)
+        dpid_plan[flits_sent + k] = dpid;
+      send(2);
+    end
+    drain();
+    if (model.port_misses - misses_before < 8)
+      fail($sformatf("%0d of 8 flits were route misses with port 0 from entries that hold a port",
+                     model.port_misses - misses_before));
+
     // Entry updates while flits are looked up
     send_later(160);
     for (int i = 0; i < 16; i++) begin
