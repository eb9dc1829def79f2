--- a/tb/parser_tb.sv
+++ b/tb/parser_tb.sv
@@ -1761,6 +1761,7 @@
     write_tenant(2, standard_variant(31, 9, 3));
     write_tenant(3, standard_variant(2, 0, 15));
     write_tenant(4, standard_variant(0, 0, 15));
+    write_tenant(14, standard_variant(1, 0, 15));
     write_tenant(5, tenant_entry(0, 3, seed, 8'h77, 96, 16, RULE_ETHERNET, EXTRACT_ETHERNET, 31, 0, 15, 1'b0));
     write_tenant(6, tenant_entry(0, 3, seed, STATE_ETHERNET, 96, 16, RULE_ETHERNET, EXTRACT_ETHERNET, 31, 0, 15, 1'b1));
     write_tenant(7, tenant_entry(0, 3, seed, STATE_ETHERNET, 500, 16, RULE_ETHERNET, EXTRACT_ETHERNET, 31, 0, 15, 1'b0));
@@ -1927,7 +1928,7 @@
         data = four_header_data();
         case (n % 6)
           0: send_checked(i, data_packet(data, 5, 128, 2), MODEL_MISS);
-          1: send_checked(i, data_packet(data, 4, 128, 2), MODEL_DEPTH);
+          1: send_checked(i, data_packet(data, 4, 128, 2), MODEL_DONE);
           2: send_checked(i, data_packet(data, 7, 64, 1), MODEL_TRUNCATED);
           3: send_checked(i, data_packet(data, 8, 128, 2), MODEL_DONE);
           4: send_checked(i, data_packet(data, 6, 128, 2), MODEL_DONE);
@@ -1940,6 +1941,7 @@
     // depth, misses and slices later in the parse
     for (int i = 0; i < 4; i++) begin
       send_checked(i, data_packet(four_header_data(), 3, 128, 2), MODEL_DEPTH);
+      send_checked(i, data_packet(four_header_data(), 14, 128, 2), MODEL_DEPTH);
       send_checked(i, data_packet(four_header_data(), 1, 128, 2), MODEL_DONE);
       stack = '{HEADER_ETHERNET, HEADER_IPV4, HEADER_IPV6};
       send_checked(i, stack_packet(stack, 0), MODEL_MISS);
@@ -2047,6 +2049,69 @@
     end
   endtask
 
+  // depth limit 0 beside limits 1, 16 and 31
+
+  function automatic int depth_limit(int index);
+    int limits[4];
+    limits = '{0, 1, 16, 31};
+    return limits[index];
+  endfunction
+
+  // a limit of 0 leaves only the limit of 16 steps
+  function automatic int depth_status(int limit, int headers);
+    if (headers > 16 || (limit != 0 && headers > limit)) return MODEL_DEPTH;
+    return MODEL_DONE;
+  endfunction
+
+  // Ethernet, VLAN tags, IPv4 and TCP
+  function automatic bench_packet vlan_stack_packet(int tenant, int headers);
+    header_kind_t stack[$];
+    stack = '{HEADER_ETHERNET};
+    repeat (headers - 3) stack.push_back(HEADER_VLAN);
+    stack.push_back(HEADER_IPV4);
+    stack.push_back(HEADER_TCP);
+    return stack_packet(stack, tenant, 128, 2);
+  endfunction
+
+  // Tenants 0 to 3 take the standard graph, 4 to 7 its first header alone
+  // and 8 to 11 the chain, each group at limits 0, 1, 16 and 31. The stacks
+  // end after 3 to 20 headers and the chains after 16 and 17.
+  task automatic test_depth0();
+    int tenants[$];
+    int stacks[$];
+    int limit;
+    bit [63:0] entry;
+    bit [63:0] chain_entry;
+    tenants.delete();
+    load_standard(tenants);
+    load_chain_tables();
+    chain_entry = registers.tables.tenant[16];
+    for (int d = 0; d < 4; d++) begin
+      write_tenant(d, standard_variant(depth_limit(d), 0, 15));
+      entry = standard_variant(depth_limit(d), 0, 15);
+      entry[63] = 1'b1;
+      write_tenant(4 + d, entry);
+      entry = chain_entry;
+      entry[54:50] = depth_limit(d);
+      write_tenant(8 + d, entry);
+    end
+    set_credit_limit(32);
+    credit_mode = CREDIT_AT_ONCE;
+    wait_edges(SETTLE);
+
+    stacks = '{3, 5, 16, 17, 20};
+    for (int round = 0; round < 3; round++)
+      for (int i = 0; i < 4; i++)
+        for (int d = 0; d < 4; d++) begin
+          limit = depth_limit(d);
+          send_checked(i, data_packet(four_header_data(), 4 + d, 128, 2), depth_status(limit, 1));
+          foreach (stacks[k]) send_checked(i, vlan_stack_packet(d, stacks[k]), depth_status(limit, stacks[k]));
+          send_checked(i, chain_packet(8 + d, 16, 1'b1), depth_status(limit, 16));
+          send_checked(i, chain_packet(8 + d, 17, 1'b0), depth_status(limit, 17));
+        end
+    wait_idle();
+  endtask
+
   // two protocol stacks with random fields, small credit limit
 
   task automatic test_traffic();
@@ -2382,7 +2447,7 @@
     power_on_reset();
     started = 1'b1;
     if (!(test_name inside {"workload", "latency", "mbist", "mbist_fault", "reset", "config_live", "errors",
-                            "traffic", "hash", "drain", "stress"})) begin
+                            "depth0", "traffic", "hash", "drain", "stress"})) begin
       error($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -2444,6 +2509,14 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (started);
+    if (test_name == "depth0") begin
+      test_depth0();
+      finish_run();
+    end
+  end
 
   initial begin
     wait (started);
