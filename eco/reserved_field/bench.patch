--- a/tb/rg_ref_model.sv
+++ b/tb/rg_ref_model.sv
@@ -44,6 +44,10 @@
     return int'(m[27:26]) + 1;
   endfunction
 
+  function automatic logic [3:0] msg_reserved(logic [127:0] m);
+    return m[31:28];
+  endfunction
+
   function automatic logic [31:0] msg_order_id(logic [127:0] m);
     return m[63:32];
   endfunction
@@ -149,8 +153,11 @@
 
   function automatic string message_text(logic [127:0] m);
     string s;
-    s = $sformatf("order_id=0x%08h kind=%0d session=%0d trader=%0d firm=%0d legs:",
+    s = $sformatf("order_id=0x%08h kind=%0d session=%0d trader=%0d firm=%0d",
                   m[63:32], m[1:0], m[7:2], m[17:8], m[25:18]);
+    if (msg_reserved(m) != 0)
+      s = {s, $sformatf(" reserved=%04b", msg_reserved(m))};
+    s = {s, " legs:"};
     for (int i = 0; i < msg_legs(m); i++)
       s = {s, $sformatf(" g%0d/%s/%0d", leg_group(msg_leg(m, i)), leg_side(msg_leg(m, i)) ? "sell" : "buy",
                         leg_qty(msg_leg(m, i)))};
@@ -316,7 +323,7 @@
       int firm = msg_firm(m);
       int legs = msg_legs(m);
       int slots = slot_count(m);
-      bit bad_format = (kind > 1);
+      bit bad_format = (kind > 1) || msg_reserved(m) != 0;
       bit killed;
       bit throttled;
       int reason;
--- a/tb/risk_gate_tb.sv
+++ b/tb/risk_gate_tb.sv
@@ -832,6 +832,7 @@
   `include "port_reset_old_ack.svh"
   `include "port_reset_traffic.svh"
   `include "old_ack_after_port_reset.svh"
+  `include "reserved_field.svh"
   `include "random_mix.svh"
 
   // RUNS
@@ -950,6 +951,14 @@
 
   initial begin
     wait (run_started);
+    if (test_name == "reserved_field") begin
+      case_reserved_field();
+      run_ended = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_started);
     if (test_name == "random") begin
       case_random_mix();
       run_ended = 1'b1;
@@ -974,7 +983,7 @@
     wait_ready();
 
     if (!(test_name inside {"workload", "contention", "breach", "limits", "throttle", "kill", "regport",
-                            "backpressure", "core_reset", "rp_reset", "random"})) begin
+                            "backpressure", "core_reset", "rp_reset", "reserved_field", "random"})) begin
       fail($sformatf("unknown test %s", test_name));
       run_ended = 1'b1;
     end
--- a/tests/cases/random_mix.svh
+++ b/tests/cases/random_mix.svh
@@ -4,10 +4,14 @@
 endfunction
 
 function automatic logic [127:0] random_message();
+  logic [127:0] m;
   int kind = random_below(100);
   kind = kind < 75 ? KIND_ORDER : kind < 95 ? KIND_CANCEL : 2 + random_below(2);
-  return message(kind, random_below(8), random_below(12), random_below(6), 1 + random_below(4),
-                 random_leg(), random_leg(), random_leg(), random_leg());
+  m = message(kind, random_below(8), random_below(12), random_below(6), 1 + random_below(4),
+              random_leg(), random_leg(), random_leg(), random_leg());
+  if (random_below(100) < 3)
+    m[31:28] = 4'(1 + random_below(15));
+  return m;
 endfunction
 
 task automatic random_access(inout bit global_killed);
--- /dev/null
+++ b/tests/cases/reserved_field.svh
@@ -0,0 +1,157 @@
+function automatic logic [127:0] reserved(input logic [127:0] m, input logic [3:0] bits);
+  logic [127:0] r = m;
+  r[31:28] = bits;
+  return r;
+endfunction
+
+function automatic void expect_reasons(input int first, input int reasons [], input string what);
+  foreach (reasons[i])
+    expect_reason(first + i, reasons[i], $sformatf("%s, message %0d", what, i));
+endfunction
+
+function automatic void expect_cancel_count(input int first_cancel, input int count, input string what);
+  if (sb.cancels.size() != first_cancel + count)
+    fail($sformatf("%s: %0d mass cancels, expected %0d", what, sb.cancels.size() - first_cancel, count));
+endfunction
+
+task automatic case_reserved_field();
+  logic [3:0] patterns [5] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b1111};
+  int first;
+  int first_cancel;
+  longint ticks;
+
+  open_trader(70);
+  open_trader(72);
+  open_firm(70);
+  open_firm(71);
+  set_firm_exposure(70, 1, 50, 50);
+  set_trader_counts(70, 3, 0);
+  drain();
+
+  // EACH BIT ON EACH KIND
+  first = sb.accepts.size();
+  first_cancel = sb.cancels.size();
+  foreach (patterns[p]) begin
+    send(reserved(order(40, 70, 70, 1, 0, 10), patterns[p]));
+    send(reserved(cancel(40, 70, 70, 1, 1, 10), patterns[p]));
+    send(reserved(message(2 + p % 2, 40, 70, 70, 1, leg(1, 0, 10)), patterns[p]));
+  end
+  send(order(40, 70, 70, 1, 0, 10));
+  send(cancel(40, 70, 70, 1, 1, 10));
+  drain();
+  for (int i = 0; i < 15; i++)
+    expect_reason(first + i, REASON_FORMAT, $sformatf("reserved bits %04b", patterns[i / 3]));
+  expect_reasons(first + 15, '{REASON_ACCEPT, REASON_ACCEPT}, "clean order and cancel after reserved bits");
+  expect_cancel_count(first_cancel, 0, "reserved bits");
+  expect_read(firm_addr(1, 70, 0), 60, "buy exposure, clean order only");
+  expect_read(firm_addr(1, 70, 1), 40, "sell exposure, clean cancel only");
+  expect_read(16'h2000 + 4 * 70, {16'd1, 16'd3}, "open orders and rate count, clean messages only");
+  expect_read(16'h2000 + 4 * 70 + 2, 1, "accepted new orders");
+  expect_read(16'h2000 + 4 * 70 + 3, 1, "accepted cancels");
+
+  // FORMAT AHEAD OF KILL
+  first = sb.accepts.size();
+  first_cancel = sb.cancels.size();
+  reg_write(16'h0003, 71);
+  send(reserved(order(41, 70, 71, 0, 0, 5), 4'b0100));
+  send(reserved(cancel(41, 70, 71, 0, 0, 5), 4'b0001));
+  send(order(41, 70, 71, 0, 0, 5));
+  drain();
+  reg_write(16'h0004, 71);
+  reg_write(16'h0002, 1);
+  send(reserved(order(41, 72, 70, 2, 0, 5), 4'b1000));
+  send(reserved(message(3, 41, 72, 70, 1, leg(2, 0, 5)), 4'b0010));
+  send(order(41, 72, 70, 2, 0, 5));
+  send(cancel(41, 72, 70, 2, 0, 5));
+  drain();
+  reg_write(16'h0002, 0);
+  expect_reasons(first, '{REASON_FORMAT, REASON_FORMAT, REASON_KILL, REASON_FORMAT, REASON_FORMAT, REASON_KILL,
+                          REASON_KILL}, "reserved bits under kill");
+  expect_cancel_count(first_cancel, 2, "reserved bits under kill");
+  if (sb.cancels.size() == first_cancel + 2
+      && (sb.cancels[first_cancel].data !== make_cancel(CAUSE_FIRM_KILL, 1'b0, 0, 71, 4'b1111, 16'h0000)
+          || sb.cancels[first_cancel + 1].data !== make_cancel(CAUSE_GLOBAL_KILL, 1'b0, 0, 0, 4'b0000, 16'h0000)))
+    fail("reserved bits under kill: expected the firm kill cancel and the global kill cancel only");
+
+  // FORMAT AHEAD OF THROTTLE
+  // One tick every 2^15 cycles, and the stamps are written at the current tick. Stay clear of
+  // the next tick, which would put a token back into both buckets before the messages arrive.
+  reg_write(16'h0009, 15);
+  while (((edge_count - cycle_base) & 32767) > 24000)
+    wait_cycles(1000);
+  ticks = (edge_count - cycle_base) >>> 15;
+  reg_write(16'h0100 + 42, session_word(0, ticks));
+  reg_write(16'h0100 + 43, session_word(1, ticks));
+  first = sb.accepts.size();
+  send(reserved(order(42, 72, 70, 0, 0, 1), 4'b0010));
+  send(order(42, 72, 70, 0, 0, 1));
+  send(reserved(order(43, 72, 70, 0, 0, 1), 4'b1111));
+  send(order(43, 72, 70, 0, 0, 1));
+  drain();
+  expect_reasons(first, '{REASON_FORMAT, REASON_THROTTLE, REASON_FORMAT, REASON_THROTTLE},
+                 "reserved bits on a session at or near empty");
+  expect_read(16'h0100 + 42, session_word(0, ticks), "empty session after a reserved-bit message");
+  expect_read(16'h0100 + 43, session_word(0, ticks), "last token taken by a reserved-bit message");
+  reg_write(16'h0009, 0);
+
+  // NO TRADER BREACH
+  // Each follower falls inside the purge window that a breach would have opened.
+  set_trader_limits(73, 2, 16'hFFFF);
+  set_trader_counts(73, 2, 0);
+  set_trader_limits(74, 16'hFFFF, 1);
+  set_trader_counts(74, 0, 1);
+  first = sb.accepts.size();
+  first_cancel = sb.cancels.size();
+  send(reserved(order(44, 73, 70, 3, 0, 1), 4'b0001));
+  send(cancel(44, 73, 70, 3, 0, 1));
+  send(order(44, 73, 70, 3, 0, 1));
+  send(reserved(order(44, 74, 70, 3, 1, 1), 4'b0100));
+  send(cancel(44, 74, 70, 3, 1, 1));
+  drain();
+  expect_reasons(first, '{REASON_FORMAT, REASON_ACCEPT, REASON_ACCEPT, REASON_FORMAT, REASON_ACCEPT},
+                 "reserved bits over a trader limit");
+  expect_cancel_count(first_cancel, 0, "reserved bits over a trader limit");
+  expect_read(16'h2000 + 4 * 73, {16'd1, 16'd2}, "open orders and rate count of trader 73");
+  expect_read(16'h2000 + 4 * 74, {16'd1, 16'd0}, "open orders and rate count of trader 74");
+
+  // NO FIRM BREACH
+  set_firm_limits(75, 2, 100, 100);
+  set_firm_exposure(75, 2, 90, 0);
+  first = sb.accepts.size();
+  first_cancel = sb.cancels.size();
+  send(reserved(order(45, 72, 75, 2, 0, 20), 4'b1000));
+  send(order(45, 72, 75, 2, 0, 5));
+  send(order(45, 72, 75, 2, 0, 5));
+  drain();
+  expect_reasons(first, '{REASON_FORMAT, REASON_ACCEPT, REASON_ACCEPT}, "reserved bits over a firm limit");
+  expect_cancel_count(first_cancel, 0, "reserved bits over a firm limit");
+  expect_read(firm_addr(2, 75, 0), 100, "buy exposure of firm 75 group 2");
+
+  // FORMAT AHEAD OF PURGE
+  set_firm_exposure(75, 2, 90, 0);
+  first = sb.accepts.size();
+  first_cancel = sb.cancels.size();
+  send(order(45, 72, 75, 2, 0, 20));
+  send(reserved(order(45, 72, 75, 2, 0, 1), 4'b0010));
+  send(order(45, 72, 75, 2, 0, 1));
+  drain();
+  expect_reasons(first, '{REASON_POSITION, REASON_FORMAT, REASON_PURGE}, "reserved bits in a purge window");
+  expect_cancel_count(first_cancel, 1, "reserved bits in a purge window");
+  if (sb.cancels.size() == first_cancel + 1
+      && sb.cancels[first_cancel].data !== make_cancel(CAUSE_BREACH, 1'b0, 72, 75, 4'b0100, sb.accepts[first].data[47:32]))
+    fail("reserved bits in a purge window: expected the mass cancel of the breaching order only");
+  expect_read(firm_addr(2, 75, 0), 90, "buy exposure of firm 75 after the purge");
+
+  // SLOTS FROM THE LEGS FIELD
+  first = sb.accepts.size();
+  send(reserved(message(KIND_ORDER, 46, 72, 70, 2, leg(0, 0, 1), leg(0, 1, 1)), 4'b0001));
+  send(reserved(message(KIND_ORDER, 46, 72, 70, 4, leg(3, 0, 1), leg(3, 0, 1), leg(3, 1, 1), leg(3, 1, 1)), 4'b0100));
+  send(reserved(message(KIND_CANCEL, 46, 72, 70, 3, leg(1, 0, 1), leg(2, 0, 1), leg(1, 1, 1)), 4'b1111));
+  send(reserved(message(KIND_ORDER, 46, 72, 70, 4, leg(0, 0, 1), leg(1, 0, 1), leg(2, 0, 1), leg(3, 0, 1)), 4'b1000));
+  send(order(46, 72, 70, 0, 0, 1));
+  drain();
+  expect_accept_offsets(first, '{0, 4, 12, 16, 18}, "reserved bits on multi-slot messages");
+  expect_reasons(first, '{REASON_FORMAT, REASON_FORMAT, REASON_FORMAT, REASON_FORMAT, REASON_ACCEPT},
+                 "reserved bits on multi-slot messages");
+  expect_read(16'h2000 + 4 * 72 + 2, 3, "accepted new orders of trader 72");
+endtask
