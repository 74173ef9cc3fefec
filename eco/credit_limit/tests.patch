# ----------------------------------------------------------------------------
# tests.patch
# Testbench, model and documents of the credit-limit protection
# ----------------------------------------------------------------------------

--- a/design.json
+++ b/design.json
@@ -38,7 +38,8 @@
       "+test=reset",
       "+test=routing +cases=1",
       "+test=starvation",
-      "+test=enable"
+      "+test=enable",
+      "+test=limit"
     ]
   },
   "spec": "doc/specification.rst",
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -253,8 +253,8 @@
 Byte   Field
 ====== ================================================================
 0      register address, as in the request
-1      bit 0: write, as in the request; bit 6: 1 if the address names no
-       register; bit 7: 1
+1      bit 0: write, as in the request; bit 5: 1 if the write was refused
+       (section 5.2); bit 6: 1 if the address names no register; bit 7: 1
 2      the register's value after the access (0 for an unknown address)
 3 to 7 0
 ====== ================================================================
@@ -279,10 +279,20 @@
 
 A write that sets a PORT_ENABLE bit from 0 to 1 reloads the three credit
 counters of that output from CREDIT_LIMIT[p]. A write of CREDIT_LIMIT alone
-changes no counter, so CREDIT_LIMIT[p] must be written only while
-PORT_ENABLE[p] is 0. Until the bit is set again, PORT_IDLE compares the
-counters with the new limit. DIM_MAP must map the dimensions in use onto distinct
-ports from 0 to 6. The router does not check this.
+changes no counter. A counter left at the old limit never equals the new
+one, so the output's adaptive VCs would not be allocatable and PORT_IDLE[p]
+would stay 0 until the port was disabled and enabled again. A write to
+CREDIT_LIMIT[p] while PORT_ENABLE[p] is 1 is therefore refused. It changes
+nothing, and its response has bit 5 of byte 1 set and the unchanged value in
+byte 2. This holds for output 7 too, and from the first cycle after a reset,
+because PORT_ENABLE resets to 0xFF. No other access is refused.
+
+A write to CREDIT_LIMIT[p] while PORT_ENABLE[p] is 0 is accepted, and until
+the bit is set again PORT_IDLE[p] compares the counters with the new limit.
+A limit written before the port has drained keeps PORT_IDLE[p] at 0 until
+the enable bit is set, because the returning credits take the counters back
+to the old limit. DIM_MAP must map the dimensions in use onto distinct ports
+from 0 to 6. The router does not check this.
 
 5.3 Order of accesses
 ---------------------
@@ -298,8 +308,9 @@
 answered in the order in which they arrived. The other VCs of input 7 keep
 competing meanwhile.
 
-A read after a write to the same register returns the written value. Two
-accesses to one register are made in their order of arrival.
+A read after a write to the same register returns the written value, or
+the unchanged value if the write was refused. Two accesses to one register
+are made in their order of arrival.
 
 Let a flit be driven on VC 0 of ``rx7`` in cycle n. From cycle n+2 until
 that VC is empty, no access is outstanding and every route has been
@@ -328,9 +339,15 @@
    heads from being granted (section 5.3), and the port would never drain.
    At the other end of the link the same procedure runs.
 3. Remap the optical switch.
-4. Write DIM_MAP.
+4. Write DIM_MAP, and CREDIT_LIMIT[p] if the buffers at the new far end
+   hold another number of flits.
 5. Set the PORT_ENABLE bit, which reloads the output's credit counters.
 
+CREDIT_LIMIT is written only after step 2. A limit written while the port
+is still enabled is refused, and one written after step 1 but before the
+port has drained keeps PORT_IDLE[p] at 0 (section 5.2), so step 2 would
+never end.
+
 Heads that wait for a disabled output keep waiting, and are routed again by
 the new map once it is written (section 4.1). For a swap of two ports, both
 enable bits are cleared first. Packets in either input that need the other
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -294,6 +294,19 @@
 behind a data head that waits for a disabled port, which would block the
 remap procedure of banff-rtr interface, section 6.
 
+A write to CREDIT_LIMIT[p] while PORT_ENABLE[p] is 1 is refused (banff-rtr
+interface, section 5.2). ``banff_config`` gates the write enable of
+``limit_q[p]`` with the enable bit, and with it ``credit_limit_next``, which
+the output's full test reads in the cycle of the write. Byte 2 of the
+response then takes the register's value, and bit 5 of byte 1 is set and
+reaches ``tx7_flit`` through tile 1. That bit already has its own register,
+held at 0 before, so the refusal needs gates only.
+
+A write while PORT_ENABLE[p] is 0 is accepted even before the port has
+drained. Refusing it would change the reload of an output to CREDIT_LIMIT 0
+while a packet still owns its VC 0, which ``+test=enable`` runs. The remap
+procedure therefore writes CREDIT_LIMIT after its wait for PORT_IDLE.
+
 5. Reset
 ========
 
--- a/model/banff_ref.py
+++ b/model/banff_ref.py
@@ -39,10 +39,11 @@
 WIDTH_PORT_ENABLE  = 8
 
 RESPONSE_WRITE   = 0x01
+RESPONSE_REFUSED = 0x20
 RESPONSE_UNKNOWN = 0x40
 RESPONSE_MARK    = 0x80
 
-Response = namedtuple("Response", "address write unknown data")
+Response = namedtuple("Response", "address write unknown data refused")
 Choices = namedtuple("Choices", "legal zero_load")
 
 
@@ -72,8 +73,9 @@
     return (address & 0xFF) | (int(bool(write)) << 8) | ((data & 0xFF) << 16)
 
 
-def response_word(address, write, unknown, data):
+def response_word(address, write, unknown, data, refused=False):
     status = RESPONSE_MARK | (RESPONSE_UNKNOWN if unknown else 0)
+    status |= RESPONSE_REFUSED if refused else 0
     status |= RESPONSE_WRITE if write else 0
     return (address & 0xFF) | (status << 8) | ((data & 0xFF) << 16)
 
@@ -83,7 +85,8 @@
     return Response(address=word & 0xFF,
                     write=bool(status & RESPONSE_WRITE),
                     unknown=bool(status & RESPONSE_UNKNOWN),
-                    data=(word >> 16) & 0xFF)
+                    data=(word >> 16) & 0xFF,
+                    refused=bool(status & RESPONSE_REFUSED))
 
 
 def pack_sideband(vc, head, tail, dest=0, endpoint=0, valid=True):
@@ -216,7 +219,15 @@
             return self.port_idle
         return 0
 
+    def refuses_write(self, address):
+        # A limit that an enabled output's counters were not loaded from
+        # would keep its adaptive VCs and PORT_IDLE bit false.
+        return (ADDR_CREDIT_LIMIT <= address < ADDR_CREDIT_LIMIT + PORTS
+                and self.enabled(address - ADDR_CREDIT_LIMIT))
+
     def write_register(self, address, data):
+        if self.refuses_write(address):
+            return
         if address == ADDR_NODE_ID:
             self.node_id = data & mask(WIDTH_NODE_ID)
         elif ADDR_DIM_MAP <= address < ADDR_DIM_MAP + DIMENSIONS:
@@ -237,10 +248,12 @@
         write = bool(word >> 8 & 1)
         data = (word >> 16) & 0xFF
 
+        refused = write and self.refuses_write(address)
         if write:
             self.write_register(address, data)
         unknown = not self.known_address(address)
-        return response_word(address, write, unknown, self.read_register(address))
+        return response_word(address, write, unknown, self.read_register(address),
+                             refused)
 
     def response_vc(self):
         return self.local_vc_choice()
--- a/model/test_banff_ref.py
+++ b/model/test_banff_ref.py
@@ -60,6 +60,7 @@
 
 # banff-rtr interface, section 5.1
 def test_response_word_layout(router):
+    write(router, 0x30, 0xF7)
     word = router.configure(0x23, True, 0x16)
     assert word == 0x06_81_23
     flit = flit_from_word(word)
@@ -70,6 +71,7 @@
 
     response = decode_response(router.configure(0x23))
     assert (response.write, response.unknown, response.data) == (False, False, 6)
+    assert not response.refused
 
 
 # banff-rtr interface, sections 5.1 and 5.2
@@ -90,6 +92,7 @@
     assert write(router, 0x00, 0xD5).data == 0x55
     assert router.node_id == 0x55
     assert write(router, 0x14, 0xFB).data == 3
+    assert write(router, 0x30, 0xBF).data == 0xBF
     assert write(router, 0x26, 0x37).data == 7
     assert write(router, 0x30, 0xFF).data == 0xFF
     assert read(router, 0x00).data == 0x55
@@ -120,9 +123,9 @@
 
 # banff-rtr interface, section 5.2
 def test_port_idle_compares_counters_with_credit_limit(router):
+    write(router, 0x30, 0xFB)
     write(router, 0x22, 3)
     assert read(router, 0x31).data == 0xFB
-    write(router, 0x30, 0xFB)
     write(router, 0x30, 0xFF)
     assert router.credits[2] == [3, 3, 3]
     assert read(router, 0x31).data == 0xFF
@@ -131,11 +134,10 @@
 # banff-rtr interface, section 5.2
 def test_enable_rising_edge_reloads_counters(router):
     router.credits[3] = [1, 0, 2]
-    write(router, 0x23, 2)
-    assert router.credits[3] == [1, 0, 2]
-
     write(router, 0x30, 0xF7)
     assert router.credits[3] == [1, 0, 2]
+    write(router, 0x23, 2)
+    assert router.credits[3] == [1, 0, 2]
     write(router, 0x30, 0xFF)
     assert router.credits[3] == [2, 2, 2]
 
@@ -144,6 +146,120 @@
     assert router.credits[3] == [0, 0, 0]
 
 
+# banff-rtr interface, sections 5.1 and 5.2
+def test_credit_limit_write_refused_while_enabled(router):
+    router.credits[4] = [DEPTH, 2, DEPTH]
+    assert router.configure(0x24, True, 0x03) == 0x05_A1_24
+    assert router.credit_limit[4] == DEPTH
+    assert router.credits[4] == [DEPTH, 2, DEPTH]
+
+    response = read(router, 0x24)
+    assert (response.data, response.refused) == (DEPTH, False)
+    assert router.request(0, 1, 0b0010000) == (4, 2)
+    for _ in range(DEPTH - 2):
+        router.credit_in(4, 1)
+    assert router.request(0, 1, 0b0010000) == (4, 1)
+    assert read(router, 0x31).data == 0xFF
+
+
+# banff-rtr interface, section 5.2
+@pytest.mark.parametrize("port", range(8))
+def test_credit_limit_refused_on_every_enabled_port(router, port):
+    response = write(router, 0x20 + port, 2)
+    assert response.refused and response.write and not response.unknown
+    assert response.data == DEPTH
+
+    enable = 0xFF & ~(1 << port)
+    write(router, 0x30, enable)
+    response = write(router, 0x20 + port, 2)
+    assert not response.refused and response.data == 2
+    assert router.credit_limit == [2 if p == port else DEPTH for p in range(8)]
+
+
+# banff-rtr interface, section 5.2
+@pytest.mark.parametrize("address, data", [
+    (0x00, 0x12), (0x13, 0x05), (0x30, 0xFF), (0x31, 0x00), (0x28, 0x02),
+    (0x2F, 0x02), (0xFF, 0x01)])
+def test_no_other_write_is_refused(router, address, data):
+    assert not write(router, address, data).refused
+
+
+# banff-rtr interface, sections 5.1 and 5.2
+@pytest.mark.parametrize("address", [0x00, 0x15, 0x20, 0x27, 0x30, 0x31, 0x40])
+def test_reads_are_never_refused(router, address):
+    assert not read(router, address).refused
+
+
+# banff-rtr interface, section 5.2
+def test_refusal_follows_the_enable_bit_of_the_port_alone(router):
+    write(router, 0x30, 0xEF)
+    assert write(router, 0x23, 1).refused
+    assert write(router, 0x25, 1).refused
+    assert not write(router, 0x24, 1).refused
+    assert router.credit_limit == [DEPTH] * 4 + [1] + [DEPTH] * 3
+
+
+# banff-rtr interface, sections 5.2 and 6
+def test_limit_written_before_drain_keeps_port_busy(router):
+    router.credits[3] = [DEPTH, 2, DEPTH]
+    write(router, 0x30, 0xF7)
+    response = write(router, 0x23, 4)
+    assert (response.refused, response.data) == (False, 4)
+
+    for _ in range(DEPTH - 2):
+        router.credit_in(3, 1)
+    assert router.credits[3] == [DEPTH] * 3
+    assert read(router, 0x31).data == 0xF7
+    assert not router.allocatable(3, 1)
+
+    write(router, 0x30, 0xFF)
+    assert router.credits[3] == [4, 4, 4]
+    assert read(router, 0x31).data == 0xFF
+    assert router.allocatable(3, 1)
+
+
+# banff-rtr interface, section 6
+def test_remap_with_new_limit_after_idle(router):
+    dest = 0b0001000
+    router.credits[3] = [DEPTH, DEPTH - 1, DEPTH]
+    assert write(router, 0x23, 3).refused
+    write(router, 0x30, 0xB7)
+    router.credit_in(3, 1)
+    assert read(router, 0x31).data & 0x08
+
+    assert not write(router, 0x13, 6).refused
+    assert not write(router, 0x26, 3).refused
+    write(router, 0x30, 0xFF)
+    assert router.credits[6] == [3, 3, 3]
+    assert router.credits[3] == [DEPTH] * 3
+    assert router.request(0, 1, dest) == (6, 1)
+    assert read(router, 0x31).data == 0xFF
+
+
+# banff-rtr interface, sections 5.2 and 7
+def test_limit_write_refused_right_after_reset(router):
+    write(router, 0x30, 0x00)
+    router.reset()
+    response = write(router, 0x22, 1)
+    assert (response.refused, response.data) == (True, DEPTH)
+    assert router.credit_limit == [DEPTH] * 8
+
+
+# banff-rtr interface, sections 4.2, 5.2 and 5.3
+def test_credit_limit_of_output_7(router):
+    assert write(router, 0x27, 3).refused
+    write(router, 0x30, 0x7F)
+    assert not write(router, 0x27, 3).refused
+    assert router.local_vc_choice() == 0
+    assert read(router, 0x31).data == 0x7F
+
+    write(router, 0x30, 0xFF)
+    assert router.credits[7] == [3, 3, 3]
+    assert router.local_vc_choice() == 0
+    router.credits[7][0] = 2
+    assert router.local_vc_choice() == 1
+
+
 # banff-rtr interface, section 5.1
 def test_config_packet_judged_against_node_id(router):
     write(router, 0x00, 0x2A)
@@ -280,6 +396,7 @@
     router.credits[6][0] = 0
     assert router.allocatable(6, 0)
 
+    write(router, 0x30, 0xBF)
     write(router, 0x26, 3)
     router.credits[6][1] = 3
     assert router.allocatable(6, 1)
--- a/tb/banff_tb.sv
+++ b/tb/banff_tb.sv
@@ -101,6 +101,7 @@
         logic [7:0]   data;
         logic [6:0]   node;
         logic         unknown;
+        logic         refused;
         logic [7:0]   value_care;
         logic [7:0]   value;
         int           expect_vc;
@@ -382,11 +383,15 @@
         // Register model
         // =====================================================================
 
+        // A CREDIT_LIMIT write to an enabled output is refused and changes
+        // nothing
         function automatic void apply_access(inout registers_t regs, input logic [7:0] address,
                                              input bit write, input logic [7:0] data,
-                                             output bit unknown, output bit value_known,
-                                             output logic [7:0] value, output logic [7:0] rising);
+                                             output bit unknown, output bit refused,
+                                             output bit value_known, output logic [7:0] value,
+                                             output logic [7:0] rising);
             unknown     = 0;
+            refused     = 0;
             value_known = 1;
             value       = '0;
             rising      = '0;
@@ -401,7 +406,8 @@
                 end
                 value = {5'd0, regs.map[3*(address-ADDR_DIM_MAP) +: 3]};
             end else if (address >= ADDR_CREDIT && address < ADDR_CREDIT + 8) begin
-                if (write) begin
+                refused = write && regs.enable[address-ADDR_CREDIT];
+                if (write && !refused) begin
                     regs.limit[4*(address-ADDR_CREDIT) +: 4] = data[3:0];
                 end
                 value = {4'd0, regs.limit[4*(address-ADDR_CREDIT) +: 4]};
@@ -514,6 +520,7 @@
             config_access_t access;
             flit_item_t     item;
             bit             unknown;
+            bit             refused;
             bit             value_known;
             logic [7:0]     value;
             logic [7:0]     rising;
@@ -523,7 +530,7 @@
             // the request is judged against the node ID that stands before it
             id   = access_count++;
             node = model_regs.node;
-            apply_access(model_regs, address, write, data, unknown, value_known, value, rising);
+            apply_access(model_regs, address, write, data, unknown, refused, value_known, value, rising);
 
             // request bytes in the low byte of each slice, noise everywhere else
             access.flit = random_flit();
@@ -536,6 +543,7 @@
             access.data         = data;
             access.node         = node;
             access.unknown      = unknown;
+            access.refused      = refused;
             access.value_care   = value_known ? 8'hFF : 8'h00;
             access.value        = value;
             access.expect_vc    = -1;
@@ -953,7 +961,7 @@
             expected = '0;
             care     = '1;
             expected[0 +: 8]   = access.address;
-            expected[64 +: 8]  = {1'b1, access.unknown, 5'd0, access.write};
+            expected[64 +: 8]  = {1'b1, access.unknown, access.refused, 4'd0, access.write};
             expected[128 +: 8] = access.value;
             care[128 +: 8]     = access.value_care;
             if (((flit ^ expected) & care) !== '0) begin
@@ -965,7 +973,7 @@
                 fail($sformatf("response to access %0d: sideband %h", id, sb));
             end
             if (access.expect_vc >= 0 && vc != access.expect_vc) begin
-                fail($sformatf("response to access %0d on VC %0d in an idle router, expected VC %0d",
+                fail($sformatf("response to access %0d on VC %0d, expected VC %0d",
                                id, vc, access.expect_vc));
             end
 
@@ -1090,6 +1098,7 @@
         function automatic void config_sent(int id);
             config_access_t access;
             bit             unknown;
+            bit             refused;
             bit             value_known;
             logic [7:0]     value;
             logic [7:0]     rising;
@@ -1097,7 +1106,7 @@
 
             access = config_accesses[id];
             apply_access(live_regs, access.address, access.write, access.data,
-                         unknown, value_known, value, rising);
+                         unknown, refused, value_known, value, rising);
             access.sent       = 1;
             access.send_cycle = cycle;
             access.reload     = rising;
@@ -1108,7 +1117,7 @@
                 end
             end
             config_accesses[id] = access;
-            if (access.write && !unknown) begin
+            if (access.write && !unknown && !refused) begin
                 epoch.start = cycle;
                 epoch.regs  = live_regs;
                 epochs.push_back(epoch);
@@ -1497,9 +1506,9 @@
             wait_idle(400);
         endtask
 
-        // A packet longer than DEPTH stops after DEPTH flits on each VC of
-        // the output while the partner holds the credits
-        task automatic credit_depth_case(int out, string what);
+        // A packet longer than DEPTH stops after the output's CREDIT_LIMIT
+        // flits on each VC while the partner holds the credits
+        task automatic credit_depth_case(int out, string what, int limit = DEPTH);
             banff_packet after [3];
 
             credit_hold[out] = 3'b111;
@@ -1514,9 +1523,9 @@
             queue_packet(after[2]);
             wait_cycles(40);
             for (int v = 0; v < 3; v++) begin
-                if (after[v].received != DEPTH) begin
+                if (after[v].received != limit) begin
                     fail($sformatf("tx%0d VC %0d sent %0d flits %s, expected %0d",
-                                   out, v, after[v].received, what, DEPTH));
+                                   out, v, after[v].received, what, limit));
                 end
             end
             credit_hold[out] = 3'b000;
@@ -2136,12 +2145,13 @@
             int id;
             int sent_cycle;
 
-            // registers away from their reset values, port 6 unused
+            // registers away from their reset values, port 6 unused and
+            // closed ahead of its CREDIT_LIMIT write
             config_write(ADDR_NODE_ID, 8'h11);
             config_write(ADDR_DIM_MAP + 8'd0, 8'h01);
             config_write(ADDR_DIM_MAP + 8'd1, 8'h00);
-            config_write(ADDR_CREDIT + 8'd6, 8'h03);
             config_write(ADDR_PORT_ENABLE, 8'hBF);
+            config_write(ADDR_CREDIT + 8'd6, 8'h03);
             traffic_dims = 7'h3F;
             credit_delays(0, 2, 0, 1, 0, 3, 0, 1);
             traffic_random(8'hBF, 50);
@@ -2769,6 +2779,320 @@
             config_check(ADDR_PORT_IDLE, 8'hFF);
         endtask
 
+        // ---------------------------------------------------------------------
+        // limit
+        // ---------------------------------------------------------------------
+
+        // The response check compares the refused bit and the value with the
+        // register model, which must agree with the test's intent.
+        task automatic limit_write(int port, logic [7:0] data, bit refused, int response_vc = -1);
+            int         id;
+            logic [7:0] value;
+            id = config_post(ADDR_CREDIT + 8'(port), 1, data);
+            if (config_accesses[id].refused != refused) begin
+                fail($sformatf("bench model %s the CREDIT_LIMIT[%0d] write", refused ? "takes" : "refuses",
+                               port));
+            end
+            config_accesses[id].expect_vc = response_vc;
+            config_wait(id, value);
+        endtask
+
+        function automatic int adaptive_heads(int out);
+            return head_cycles[out][1].size() + head_cycles[out][2].size();
+        endfunction
+
+        // rst_n low for the given number of cycles, with a CREDIT_LIMIT write
+        // driven in R+2, the first cycle in which the router takes a flit
+        task automatic reset_with_limit_write(int low, int port, logic [7:0] data);
+            int         release_cycle;
+            int         id;
+            logic [7:0] value;
+
+            rst_drive = 1'b0;
+            @(tick);
+            traffic_stop();
+            wait_cycles(low - 1);
+            rst_drive     = 1'b1;
+            release_cycle = cycle + 1;
+            id = config_post(ADDR_CREDIT + 8'(port), 1, data);
+            if (!config_accesses[id].refused) begin
+                fail("bench model takes a CREDIT_LIMIT write in R+2");
+            end
+            while (cycle < release_cycle + 2) begin
+                @(tick);
+            end
+            if (config_accesses[id].send_cycle != release_cycle + 2) begin
+                fail($sformatf("bench drove the CREDIT_LIMIT write in cycle %0d, planned %0d",
+                               config_accesses[id].send_cycle, release_cycle + 2));
+            end
+            config_wait(id, value);
+            wait_idle(100);
+            $display("limit: CREDIT_LIMIT[%0d] write in R+2, rst_n low for %0d cycles", port, low);
+        endtask
+
+        task automatic test_limit();
+            test_limit_reset();
+            test_limit_refused();
+            test_limit_drain();
+            test_limit_local();
+            test_limit_remap();
+        endtask
+
+        // PORT_ENABLE resets to 0xFF, so a CREDIT_LIMIT write is refused from
+        // the first flit that the router takes after a reset, also for a port
+        // that was closed before it
+        task automatic test_limit_reset();
+            logic [6:0] node;
+
+            // first access after the power-on reset
+            limit_write(0, 8'h02, 1);
+
+            // port 2 closed with a new limit, then a short and a long pulse
+            for (int low = 1; low <= 4; low += 3) begin
+                config_write(ADDR_PORT_ENABLE, 8'hF0);
+                limit_write(2, 8'h03, 0);
+                limit_write(7, 8'h03, 1);
+                reset_with_limit_write(low, 2, 8'h03);
+                config_check(ADDR_CREDIT + 8'd2, 8'(DEPTH));
+                config_check(ADDR_PORT_ENABLE, 8'hFF);
+                config_check(ADDR_PORT_IDLE, 8'hFF);
+                credit_depth_case(2, "after a CREDIT_LIMIT write in R+2");
+                node = model_regs.node;
+                route_probe(0, 1, node ^ 7'b0000100, 2, 1, "adaptive head after a CREDIT_LIMIT write in R+2");
+            end
+        endtask
+
+        // Output 4 has VC 1 at 2 of 5 credits when the write arrives. An
+        // adaptive head meanwhile takes VC 2, which a changed limit would
+        // close, and VC 1 is handed out again once its credits are back.
+        task automatic test_limit_refused();
+            banff_packet draining;
+            banff_packet packet;
+            logic [6:0]  node;
+            int          heads_before [8];
+
+            node = model_regs.node;
+
+            // output 4 draining
+            credit_hold[4] = 3'b010;
+            draining = make_packet(0, 1, node ^ 7'b0010000, DEPTH - 2);
+            draining.expect_port = 4;
+            draining.expect_vc   = 1;
+            queue_packet(draining);
+            wait_delivered(draining, 40);
+            expect_delivered(draining, "packet that holds tx4 VC 1");
+
+            // refused, value unchanged, adaptive VCs still handed out
+            limit_write(4, 8'h03, 1);
+            config_check(ADDR_CREDIT + 8'd4, 8'(DEPTH));
+            packet = make_packet(1, 2, node ^ 7'b0010000, 1);
+            packet.expect_port = 4;
+            packet.expect_vc   = 2;
+            queue_packet(packet);
+            wait_delivered(packet, 40);
+            expect_delivered(packet, "adaptive head beside a refused CREDIT_LIMIT write");
+            credit_hold[4] = 3'b000;
+            wait_idle(300);
+            config_check(ADDR_PORT_IDLE, 8'hFF);
+            route_probe(2, 1, node ^ 7'b0010000, 4, 1, "adaptive head after a refused CREDIT_LIMIT write");
+
+            // every output in mid-traffic, one write with the value it holds
+            credit_delays(0, 1, 2, 0, 3, 0, 1, 2);
+            traffic_random(8'hFF, 40);
+            wait_cycles(100);
+            for (int p = 0; p < 8; p++) begin
+                limit_write(p, (p == 5) ? 8'(DEPTH) : 8'hF0 | 8'(p % 4 + 1), 1);
+            end
+            for (int p = 0; p < 8; p++) begin
+                heads_before[p] = adaptive_heads(p);
+            end
+            wait_cycles(300);
+            traffic_stop();
+            wait_idle(3000);
+            credit_delays(0, 0, 0, 0, 0, 0, 0, 0);
+            for (int p = 0; p < 8; p++) begin
+                if (adaptive_heads(p) == heads_before[p]) begin
+                    fail($sformatf("no head left on an adaptive VC of tx%0d after the refused writes", p));
+                end
+                config_check(ADDR_CREDIT + 8'(p), 8'(DEPTH));
+            end
+            config_check(ADDR_PORT_IDLE, 8'hFF);
+        endtask
+
+        // Output 3 has VC 1 at 2 of 5 credits when the write is refused. The
+        // enable bit is cleared and the limit written again before the port
+        // has drained, which is taken. The returning credits take the
+        // counters back to 5, so PORT_IDLE[3] stays 0 until the enable bit is
+        // set and reloads them to 4. A remap procedure that waited for
+        // PORT_IDLE here would wait for ever.
+        task automatic test_limit_drain();
+            banff_packet draining;
+            logic [6:0]  node;
+
+            node = model_regs.node;
+
+            // output 3 draining
+            credit_hold[3] = 3'b010;
+            draining = make_packet(0, 1, node ^ 7'b0001000, DEPTH - 2);
+            draining.expect_port = 3;
+            draining.expect_vc   = 1;
+            queue_packet(draining);
+            wait_delivered(draining, 40);
+            expect_delivered(draining, "packet that holds tx3 VC 1");
+
+            // refused, then taken with the port closed but not drained
+            limit_write(3, 8'h04, 1);
+            config_write(ADDR_PORT_ENABLE, 8'hF7);
+            limit_write(3, 8'h04, 0);
+            credit_hold[3] = 3'b000;
+            wait_idle(300);
+            repeat (3) begin
+                config_check(ADDR_PORT_IDLE, 8'hF7);
+                wait_cycles(20);
+            end
+            config_write(ADDR_PORT_ENABLE, 8'hFF);
+            config_check(ADDR_PORT_IDLE, 8'hFF);
+
+            // traffic at the new limit
+            credit_depth_case(3, "at CREDIT_LIMIT 4", 4);
+            route_probe(2, 1, node ^ 7'b0001000, 3, 1, "adaptive head at CREDIT_LIMIT 4");
+            traffic_random(8'hFF, 35);
+            wait_cycles(200);
+            traffic_stop();
+            wait_idle(3000);
+
+            // back to DEPTH
+            config_write(ADDR_PORT_ENABLE, 8'hF7);
+            limit_write(3, 8'(DEPTH), 0);
+            config_write(ADDR_PORT_ENABLE, 8'hFF);
+            config_check(ADDR_PORT_IDLE, 8'hFF);
+        endtask
+
+        // CREDIT_LIMIT[7] follows the same rule. The responses use output 7
+        // while it is closed, and with its counters away from a new limit
+        // only VC 0 is allocatable to them, even with fewer credits.
+        task automatic test_limit_local();
+            banff_packet packet;
+            logic [6:0]  node;
+            int          id;
+            logic [7:0]  value;
+
+            node = model_regs.node;
+
+            // Refused with output 7 open. Two flits hold credits of VC 0, so
+            // the response, which picks its VC in the cycles right after the
+            // write, and the head after it must both take VC 1.
+            limit_write(7, 8'h03, 1);
+            config_check(ADDR_CREDIT + 8'd7, 8'(DEPTH));
+            wait_idle(100);
+            credit_hold[7] = 3'b001;
+            packet = make_packet(0, 0, node, 2);
+            packet.expect_port = 7;
+            packet.expect_vc   = 0;
+            queue_packet(packet);
+            wait_delivered(packet, 30);
+            limit_write(7, 8'h03, 1, 1);
+            wait_credits_back(7, 1, 30);
+            packet = make_packet(3, 2, node, 1);
+            packet.expect_port = 7;
+            packet.expect_vc   = 1;
+            queue_packet(packet);
+            wait_delivered(packet, 30);
+            expect_delivered(packet, "local head after a refused CREDIT_LIMIT[7] write");
+            credit_hold[7] = 3'b000;
+            wait_idle(200);
+
+            // taken with output 7 closed, responses on VC 0
+            config_write(ADDR_PORT_ENABLE, 8'h7F);
+            limit_write(7, 8'h03, 0);
+            credit_hold[7] = 3'b001;
+            for (int i = 0; i < 2; i++) begin
+                id = config_post(ADDR_CREDIT + 8'd7, 0, 8'h00);
+                config_accesses[id].expect_vc = 0;
+                config_wait(id, value);
+            end
+            credit_hold[7] = 3'b000;
+            wait_idle(200);
+            config_check(ADDR_PORT_IDLE, 8'h7F);
+            config_write(ADDR_PORT_ENABLE, 8'hFF);
+            config_check(ADDR_PORT_IDLE, 8'hFF);
+            wait_idle(100);
+
+            // traffic at the new limit
+            credit_depth_case(7, "at CREDIT_LIMIT[7] 3", 3);
+
+            // back to DEPTH
+            config_write(ADDR_PORT_ENABLE, 8'h7F);
+            limit_write(7, 8'(DEPTH), 0);
+            config_write(ADDR_PORT_ENABLE, 8'hFF);
+            config_check(ADDR_PORT_IDLE, 8'hFF);
+        endtask
+
+        // Ports 1 and 2 swap in mid-traffic, and after the swap the far ends
+        // hold 3 and 4 flits a VC. A first try at the new limits comes while
+        // both ports are open and is refused, so adaptive traffic goes on
+        // and the ports still drain. The limits are then written after the
+        // wait for PORT_IDLE, beside DIM_MAP.
+        task automatic test_limit_remap();
+            int heads_before [3];
+
+            // dimensions 0 to 5 in use, port 6 spare
+            traffic_dims = 7'h3F;
+            config_write(ADDR_PORT_ENABLE, 8'hBF);
+            traffic_random(8'hBF, 35);
+            credit_delays(1, 0, 2, 0, 1, 0, 0, 1);
+            wait_cycles(200);
+
+            // too early
+            limit_write(1, 8'h03, 1);
+            limit_write(2, 8'h04, 1);
+            heads_before[1] = adaptive_heads(1);
+            heads_before[2] = adaptive_heads(2);
+            wait_cycles(150);
+            for (int p = 1; p <= 2; p++) begin
+                if (adaptive_heads(p) == heads_before[p]) begin
+                    fail($sformatf("no head left on an adaptive VC of tx%0d after the refused write", p));
+                end
+            end
+
+            // swap
+            traffic_mode[1] = TRAFFIC_OFF;
+            traffic_mode[2] = TRAFFIC_OFF;
+            sender_hold[1]  = 1;
+            sender_hold[2]  = 1;
+            config_write(ADDR_PORT_ENABLE, 8'hB9);
+            wait_port_idle(8'h06);
+            link_dimension[1] = 2;
+            link_dimension[2] = 1;
+            config_write(ADDR_DIM_MAP + 8'd1, 8'h02);
+            config_write(ADDR_DIM_MAP + 8'd2, 8'h01);
+            limit_write(1, 8'h03, 0);
+            limit_write(2, 8'h04, 0);
+            config_write(ADDR_PORT_ENABLE, 8'hBF);
+            sender_hold[1] = 0;
+            sender_hold[2] = 0;
+            traffic_random(8'h06, 35);
+            wait_cycles(300);
+            traffic_stop();
+            wait_idle(3000);
+            credit_delays(0, 0, 0, 0, 0, 0, 0, 0);
+            credit_depth_case(1, "at CREDIT_LIMIT 3 after the swap", 3);
+            credit_depth_case(2, "at CREDIT_LIMIT 4 after the swap", 4);
+
+            // swapped back with the limits at DEPTH
+            config_write(ADDR_PORT_ENABLE, 8'hB9);
+            wait_port_idle(8'h06);
+            link_dimension[1] = 1;
+            link_dimension[2] = 2;
+            config_write(ADDR_DIM_MAP + 8'd1, 8'h01);
+            config_write(ADDR_DIM_MAP + 8'd2, 8'h02);
+            limit_write(1, 8'(DEPTH), 0);
+            limit_write(2, 8'(DEPTH), 0);
+            config_write(ADDR_PORT_ENABLE, 8'hFF);
+            traffic_dims = 7'h7F;
+            config_check(ADDR_PORT_IDLE, 8'hFF);
+        endtask
+
         // =====================================================================
         // Run
         // =====================================================================
@@ -2818,17 +3142,23 @@
             end
 
             case (test_name)
-                "smoke":       test_smoke();
-                "latency":     test_latency();
-                "uniform":     test_uniform();
-                "power_virus": test_power_virus();
-                "config":      test_config();
-                "remap":       test_remap();
-                "reset":       test_reset();
-                "routing":     test_routing();
-                "starvation":  test_starvation();
-                "enable":      test_enable();
-                default:       fail($sformatf("unknown test %s", test_name));
+                "smoke":         test_smoke();
+                "latency":       test_latency();
+                "uniform":       test_uniform();
+                "power_virus":   test_power_virus();
+                "config":        test_config();
+                "remap":         test_remap();
+                "reset":         test_reset();
+                "routing":       test_routing();
+                "starvation":    test_starvation();
+                "enable":        test_enable();
+                "limit":         test_limit();
+                "limit_reset":   test_limit_reset();
+                "limit_refused": test_limit_refused();
+                "limit_drain":   test_limit_drain();
+                "limit_local":   test_limit_local();
+                "limit_remap":   test_limit_remap();
+                default:         fail($sformatf("unknown test %s", test_name));
             endcase
             finish_checks();
             finish_run();
