// From the first accept on, every message must follow the one before after exactly period cycles.
function automatic void expect_period(input int first, input int count, input longint period, input string what);
  int wrong = 0;
  for (int i = first + 1; i < first + count; i++)
    if (sb.accepts[i].cycle - sb.accepts[i - 1].cycle != period) begin
      if (wrong == 0)
        fail($sformatf("%s: message %0d accepted at cycle %0d, %0d cycles after the one before, expected %0d", what,
                       i - first, sb.accepts[i].cycle, sb.accepts[i].cycle - sb.accepts[i - 1].cycle, period));
      wrong++;
    end
endfunction

// Orders of bank 0 traders in turn, one every period cycles from the end of cycle first_cycle,
// with the link idle between them, for about 20,000 cycles. Every trader whose refresh falls in
// that stretch, and the four after it, must read the start that its refresh wrote, apart from the
// ordering traders, whose first orders opened their windows.
//
// The first slots use bank 0 at one boundary in three (period 6) or in two (period 4). A refresh
// that falls due on a bank 0 slot reads after the next boundary, which is free, and every refresh
// then finds a free boundary for its write within the next three boundaries. Each is done within
// ten cycles of its due cycle, long before the next falls due. So trader k reads in the cycle
// after 64 (k + 1) + 2 or two cycles later, which is never a cycle of the next unit, and its
// start reads 0x8000_0000 + 64 (k + 1) / 1,024 (rounded down).
task automatic refresh_bank_pattern(input longint first_cycle, input longint period, input string what);
  int ordering_trader [4] = '{7, 36, 65, 94};
  int firm = 81;
  int count = int'(20000 / period);
  longint last_cycle = first_cycle + period * (count - 1);
  int first_trader;
  int last_trader;
  int first;
  logic [31:0] opened [int];

  core_reset(4, clk_drive_ns());
  wait_ready();
  open_firm(firm);
  foreach (ordering_trader[j])
    open_trader(ordering_trader[j]);
  if (edge_count - cycle_base >= first_cycle - 100)
    fail($sformatf("%s: programming ended at cycle %0d", what, edge_count - cycle_base));

  // orders in turn, with period - 2 idle cycles after each accept
  wait_until_cycle(first_cycle - 3);
  first = sb.accepts.size();
  for (int i = 0; i < count; i++)
    send(order(i % 64, ordering_trader[i % 4], firm, i % 4, i % 2, 1), i == 0 ? 0 : int'(period) - 2);
  drain();
  if (sb.accepts[first].cycle != first_cycle)
    fail($sformatf("%s: first order accepted at cycle %0d, expected %0d", what, sb.accepts[first].cycle, first_cycle));
  expect_period(first, count, period, what);
  for (int i = first; i < first + count; i++)
    if (!opened.exists(msg_trader(sb.accepts[i].data)))
      opened[msg_trader(sb.accepts[i].data)] = 32'(sb.accepts[i].cycle >>> 10);

  // traders due in the stretch, and the four after them
  first_trader = int'((first_cycle - 2 + 63) / 64) - 1;
  last_trader = int'((last_cycle - 2) / 64) - 1 + 4;
  for (int t = first_trader; t <= last_trader; t++)
    expect_read(16'h2000 + 16'(4 * t + 1),
                opened.exists(t) ? opened[t] : 32'h8000_0000 + 32'(first_refresh_unit(t)),
                $sformatf("%s: window start of trader %0d", what, t));
endtask

// Release 1.7 holds the first aged bank 0 trader for as long as either pattern lasts.
task automatic case_refresh_bank_pattern();
  refresh_bank_pattern(1500, 6, "bank 0 at one boundary in three");
  refresh_bank_pattern(1500, 4, "bank 0 at one boundary in two");
endtask
