--- a/tb/rce_tb_pkg.sv
+++ b/tb/rce_tb_pkg.sv
@@ -14,7 +14,7 @@
   localparam logic [16:0] REG_SLVERR = 17'h00050;
   localparam logic [16:0] REG_CONTEXTS = 17'h00100;
   localparam logic [16:0] PEER_WINDOW = 17'h10000;
-  localparam logic [31:0] ID_VALUE = 32'h52434501;
+  localparam logic [31:0] ID_VALUE = 32'h52434502;
 
   // counter index after the nine status counters
   localparam int CNT_OFFLINE = 9;
--- a/tb/rce_tb.sv
+++ b/tb/rce_tb.sv
@@ -712,7 +712,7 @@
     a.peer = addr[16];
     state = offline_at(e);
     if (a.prot[2]) a.expect_error = 1;
-    else if (a.write && !a.prot[0]) a.expect_error = 1;
+    else if (!a.prot[0] && (a.write || addr[16])) a.expect_error = 1;
     else if (addr[16]) begin
       if (a.prot[1]) a.expect_error = 1;
       else if (a.write && (addr[2] || a.strb != 4'hf)) a.expect_error = 1;
@@ -2800,7 +2800,8 @@
     expect_access(1, REG_CONTROL, 32'h0, 4'hf, 3'b101, RESP_SLVERR, "instruction write", data);
     expect_access(1, REG_CONTROL, 32'h0, 4'hf, 3'b011, RESP_OKAY, "non-secure register write", data);
     expect_access(0, PEER_WINDOW + 17'(8 * conn), 0, 0, 3'b010, RESP_SLVERR, "non-secure peer read", data);
-    expect_access(0, PEER_WINDOW + 17'(8 * conn + 4), 0, 0, 3'b000, RESP_OKAY, "unprivileged peer read", data);
+    expect_access(0, PEER_WINDOW + 17'(8 * conn + 4), 0, 0, 3'b000, RESP_SLVERR, "unprivileged peer read", data);
+    if (data !== 0) fail("an unprivileged peer read returned data");
     expect_access(1, PEER_WINDOW + 17'(8 * conn), 32'h40000000, 4'hf, 3'b011, RESP_SLVERR, "non-secure peer write", data);
     expect_access(1, PEER_WINDOW + 17'(8 * conn), 32'h40000000, 4'hf, 3'b100, RESP_SLVERR, "instruction peer write", data);
     expect_access(1, PEER_WINDOW + 17'(8 * conn + 4), 32'h0, 4'hf, 3'b001, RESP_SLVERR, "peer high word write", data);
@@ -2932,6 +2933,7 @@
     join
     drain();
     if (status_seen[ST_NO_CONTEXT] == 0) fail("no header met the disabled context");
+    read_protection();
     check_counters("config");
   endtask
 
@@ -3356,6 +3358,284 @@
       end
     end
     check_counters("reset phases");
+    reset_protection(conn, dead_contexts[0][0]);
+  endtask
+
+  // read protection of the peer window
+
+  int protection_errors = 0;
+  bit watch_gaps = 1'b0;
+
+  function automatic void protection_start();
+    protection_errors = errors;
+  endfunction
+
+  // judging lags the results by LATENCY + 1 edges
+  task automatic protection_done(string name);
+    cycles(LATENCY + 4);
+    $display("protection case %s: %s", name, errors == protection_errors ? "pass" : "fail");
+  endtask
+
+  // a refused read takes no slot and withholds no credit, so a full-rate stream runs on without a gap
+  task automatic watched_read(logic [16:0] addr, logic [2:0] prot, bit refused, string what, output axi_access a);
+    int gaps;
+    a = axi_read_start(addr, prot);
+    while (a.handshake == 0 && !a.done) @(posedge clk);
+    gaps = 0;
+    while (watch_gaps && edge_count < a.handshake + PEER_OP_LIMIT) begin
+      @(posedge clk);
+      if (s_hdr_valid !== 1'b1) gaps++;
+    end
+    axi_wait(a);
+    if (refused && gaps != 0)
+      fail($sformatf("%s: %0d edges without a header in the %0d after the handshake at edge %0d", what, gaps,
+                     PEER_OP_LIMIT, a.handshake));
+  endtask
+
+  function automatic void check_response(axi_access a, bit refused, string what);
+    if (a.resp !== (refused ? RESP_SLVERR : RESP_OKAY))
+      fail($sformatf("%s: read of %05h prot %03b gave response %0d", what, a.addr, a.prot, a.resp));
+    if (refused && a.rdata !== '0) fail($sformatf("%s: a refused read returned %08h", what, a.rdata));
+  endfunction
+
+  task automatic check_slverr_count(logic [31:0] count_before, int added, string what);
+    logic [31:0] count_after;
+    read_register(REG_SLVERR, count_after);
+    if (count_after !== count_before + 32'(added))
+      fail($sformatf("%s: the SLVERR counter went from %0d to %0d, intended %0d more", what, count_before,
+                     count_after, added));
+  endtask
+
+  task automatic check_refusal(axi_access a, bit refused, logic [31:0] count_before, string what);
+    check_response(a, refused, what);
+    check_slverr_count(count_before, int'(refused), what);
+  endtask
+
+  task automatic protected_read(logic [16:0] addr, logic [2:0] prot, bit refused, string what,
+                                output logic [31:0] data);
+    axi_access a;
+    logic [31:0] count_before;
+    read_register(REG_SLVERR, count_before);
+    watched_read(addr, prot, refused, what, a);
+    check_refusal(a, refused, count_before, what);
+    data = a.rdata;
+  endtask
+
+  // reads of one word beside headers on its connection at full rate; the model judges every result
+  task automatic reads_in_stream(int conn, int ctx, logic [16:0] addr, logic [2:0] prots[$], string name);
+    logic [31:0] data;
+    logic [63:0] entry;
+    protection_start();
+    for (int i = model.free_list[model.ctx_slice[ctx]].size(); i < 64; i++)
+      send_command(make_return(6'(ctx), 16'(i), '0));
+    drain();
+    watch_gaps = 1;
+    fork
+      stream(conn, ctx, model.peer[conn][55:32], 100000, 5);
+      begin
+        cycles(2);
+        keep_stocked(ctx, 60);
+      end
+      begin
+        cycles(40);
+        foreach (prots[i]) protected_read(addr, prots[i], prots[i] != 3'b001, name, data);
+        stream_running = 0;
+      end
+    join
+    watch_gaps = 0;
+    drain();
+    read_peer(conn, entry);
+    drain();
+    if (entry !== model.peer[conn])
+      fail($sformatf("%s: connection %0d reads %016h, expected %016h", name, conn, entry, model.peer[conn]));
+    protection_done(name);
+  endtask
+
+  task automatic read_protection();
+    logic [31:0] data;
+    logic [31:0] count_before;
+    logic [63:0] entry;
+    logic [16:0] low;
+    logic [16:0] high;
+    axi_access a;
+    axi_access w;
+    axi_access r[3];
+    int conn;
+    conn = (5 << 10) | 200;
+    low = PEER_WINDOW + 17'(8 * conn);
+    high = low + 17'd4;
+    open_conn(conn, 24'h00f000);
+
+    reads_in_stream(conn, 10, low, '{3'b000, 3'b001}, "unprivileged_peer_low");
+    reads_in_stream(conn, 10, high, '{3'b000, 3'b001}, "unprivileged_peer_high");
+    reads_in_stream(conn, 10, low, '{3'b000, 3'b001, 3'b011, 3'b010, 3'b101, 3'b111, 3'b100, 3'b110}, "prot_values");
+
+    // the register half needs no privilege
+    protection_start();
+    read_register(REG_SLVERR, count_before);
+    expect_access(0, REG_ID, 0, 0, 3'b000, RESP_OKAY, "unprivileged_registers", data);
+    if (data !== ID_VALUE) fail($sformatf("unprivileged_registers: ID reads %08h", data));
+    expect_access(0, REG_CONTROL, 0, 0, 3'b000, RESP_OKAY, "unprivileged_registers", data);
+    if (data !== 32'h0) fail($sformatf("unprivileged_registers: CONTROL reads %08h", data));
+    expect_access(0, REG_STATUS, 0, 0, 3'b000, RESP_OKAY, "unprivileged_registers", data);
+    if (data !== 32'h1) fail($sformatf("unprivileged_registers: STATUS reads %08h", data));
+    expect_access(0, REG_COUNTERS + 17'(4 * (ST_UNEXPECTED - 1)), 0, 0, 3'b000, RESP_OKAY, "unprivileged_registers",
+                  data);
+    if (data !== 32'(model.counters[ST_UNEXPECTED - 1]))
+      fail($sformatf("unprivileged_registers: UNEXPECTED counter reads %0d, expected %0d", data,
+                     model.counters[ST_UNEXPECTED - 1]));
+    expect_access(0, REG_CONTEXTS + 17'd40, 0, 0, 3'b000, RESP_OKAY, "unprivileged_registers", data);
+    if (data !== 32'h51) fail($sformatf("unprivileged_registers: context 10 reads %08h", data));
+    expect_access(0, REG_SLVERR, 0, 0, 3'b000, RESP_OKAY, "unprivileged_registers", data);
+    if (data !== count_before)
+      fail($sformatf("unprivileged_registers: the SLVERR counter went from %0d to %0d", count_before, data));
+    protection_done("unprivileged_registers");
+
+    // the rest beside headers that change no state
+    watch_gaps = 1;
+    fork
+      background(0);
+      begin
+        cycles(20);
+        protection_start();
+        protected_read(low, 3'b001, 0, "privileged_peer", data);
+        if (data !== model.peer[conn][31:0])
+          fail($sformatf("privileged_peer: low word %08h, expected %08h", data, model.peer[conn][31:0]));
+        protected_read(high, 3'b001, 0, "privileged_peer", data);
+        if (data !== model.peer[conn][63:32])
+          fail($sformatf("privileged_peer: high word %08h, expected %08h", data, model.peer[conn][63:32]));
+        protection_done("privileged_peer");
+
+        // privileged, unprivileged, privileged, each presented as the one before is answered
+        protection_start();
+        read_register(REG_SLVERR, count_before);
+        r[0] = axi_read_start(high, 3'b001);
+        r[1] = axi_read_start(high, 3'b000);
+        r[2] = axi_read_start(high, 3'b001);
+        axi_wait(r[2]);
+        if (r[1].handshake > r[0].done_edge + 4 || r[2].handshake > r[1].done_edge + 4)
+          fail("prot_between_reads: the reads were not taken back to back");
+        check_response(r[0], 0, "prot_between_reads");
+        check_response(r[1], 1, "prot_between_reads");
+        check_response(r[2], 0, "prot_between_reads");
+        check_slverr_count(count_before, 1, "prot_between_reads");
+        if (r[0].rdata !== model.peer[conn][63:32] || r[2].rdata !== model.peer[conn][63:32])
+          fail($sformatf("prot_between_reads: high word %08h and %08h, expected %08h", r[0].rdata, r[2].rdata,
+                         model.peer[conn][63:32]));
+        protection_done("prot_between_reads");
+
+        // ARPROT is sampled at the handshake, so a change after it is ignored
+        protection_start();
+        for (int refused = 0; refused < 2; refused++) begin
+          read_register(REG_SLVERR, count_before);
+          a = axi_read_start(low, refused ? 3'b000 : 3'b001);
+          while (a.handshake == 0) begin
+            @(posedge clk);
+            #((DRIVE_LAG_PS + 10) * 1ps);
+          end
+          axi_arprot = refused ? 3'b001 : 3'b000;
+          axi_wait(a);
+          check_refusal(a, refused[0], count_before, "prot_after_handshake");
+          if (!refused && a.rdata !== model.peer[conn][31:0])
+            fail($sformatf("prot_after_handshake: low word %08h, expected %08h", a.rdata, model.peer[conn][31:0]));
+        end
+        protection_done("prot_after_handshake");
+
+        // a peer write and an unprivileged read presented together: the write goes first
+        protection_start();
+        read_register(REG_SLVERR, count_before);
+        cycles(3);
+        w = axi_write_start(low, {2'd1, 6'd0, 24'h00a000});
+        a = axi_read_start(low, 3'b000);
+        axi_wait(w);
+        axi_wait(a);
+        if (w.resp !== RESP_OKAY) fail($sformatf("write_with_unprivileged_read: OPEN gave response %0d", w.resp));
+        if (!(a.handshake > w.done_edge)) fail("write_with_unprivileged_read: the read was served before the write");
+        check_refusal(a, 1, count_before, "write_with_unprivileged_read");
+        cycles(LATENCY + 4);
+        read_peer(conn, entry);
+        if (entry !== {1'b1, 7'd0, 24'h00a000, 32'd0})
+          fail($sformatf("write_with_unprivileged_read: entry %016h after the OPEN", entry));
+        protection_done("write_with_unprivileged_read");
+        background_running = 0;
+      end
+    join
+    watch_gaps = 0;
+    drain();
+  endtask
+
+  // unprivileged peer reads around resets
+  task automatic reset_protection(int conn, int dead_context);
+    logic [31:0] data;
+    logic [31:0] count_before;
+    logic [63:0] entry;
+    logic [16:0] low;
+    axi_access a;
+    low = PEER_WINDOW + 17'(8 * conn);
+
+    // while rst_n is low
+    protection_start();
+    read_register(REG_SLVERR, count_before);
+    at_offset(300);
+    assert_core_reset();
+    cycles(2);
+    a = axi_read_start(low, 3'b000);
+    axi_wait(a);
+    cycles(8);
+    #(300ps);
+    release_core_reset();
+    check_refusal(a, 1, count_before, "unprivileged_peer_offline");
+    wait_online();
+    protection_done("unprivileged_peer_offline");
+
+    // in the first axi_clk cycle after rst_n rises, while hdr_online is still low
+    protection_start();
+    read_register(REG_SLVERR, count_before);
+    at_offset(300);
+    assert_core_reset();
+    cycles(8);
+    #(300ps);
+    release_core_reset();
+    a = axi_read_start(low, 3'b000);
+    axi_wait(a);
+    check_refusal(a, 1, count_before, "after_core_reset");
+    wait_online();
+    read_peer(conn, entry);
+    if (entry !== '0) fail($sformatf("after_core_reset: connection %0d reads %016h", conn, entry));
+    protection_done("after_core_reset");
+
+    // in the first axi_clk cycle after axi_rst_n rises; the reset clears the SLVERR counter
+    open_conn(conn, 24'h000400);
+    watch_gaps = 1;
+    fork
+      background(dead_context);
+      begin
+        cycles(20);
+        protection_start();
+        axi_reset(8);
+        watched_read(low, 3'b000, 1, "after_axi_reset", a);
+        check_refusal(a, 1, 0, "after_axi_reset");
+        protected_read(low, 3'b001, 0, "after_axi_reset", data);
+        if (data !== 32'h0) fail($sformatf("after_axi_reset: low word %08h", data));
+        protected_read(low + 17'd4, 3'b001, 0, "after_axi_reset", data);
+        if (data !== {1'b1, 7'd0, 24'h000400}) fail($sformatf("after_axi_reset: high word %08h", data));
+        protection_done("after_axi_reset");
+
+        // the first access after a joint reset
+        protection_start();
+        joint_reset(8);
+        wait_online();
+        watched_read(low, 3'b000, 1, "after_joint_reset", a);
+        check_refusal(a, 1, 0, "after_joint_reset");
+        protected_read(low + 17'd4, 3'b001, 0, "after_joint_reset", data);
+        if (data !== 32'h0) fail($sformatf("after_joint_reset: high word %08h", data));
+        protection_done("after_joint_reset");
+        background_running = 0;
+      end
+    join
+    watch_gaps = 0;
+    drain();
+    check_counters("resets and read protection");
   endtask
 
   // main
