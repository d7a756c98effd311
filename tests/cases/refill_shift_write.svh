// Session 9 empties a bucket of four tokens with six orders inside one tick period, REFILL_SHIFT
// is written, and four more orders follow right after the acknowledge. Only ticks since the
// emptying order give tokens back, and less than 128 cycles holds at most two ticks at either
// setting.
task automatic refill_shift_trial(input int first_shift, input int second_shift, input longint start_cycle);
  string what = $sformatf("REFILL_SHIFT written from %0d to %0d", first_shift, second_shift);
  longint period = longint'(1) <<< first_shift;
  int first;
  int accepted = 0;
  longint emptied;
  longint last;
  longint gained;
  logic [31:0] value;

  core_reset_with_shift(first_shift);
  open_trader(61);
  open_firm(61);
  reg_write(16'h0008, 4);
  drain();

  // T is C >> first_shift until the write
  while (edge_count - cycle_base < start_cycle || ((edge_count - cycle_base) & (period - 1)) != 1)
    @(posedge clk);
  first = sb.accepts.size();
  for (int i = 0; i < 6; i++)
    send(order(9, 61, 61, i % 4, 0, 1));
  wait_sent();
  reg_write(16'h0009, second_shift);
  for (int i = 0; i < 4; i++)
    send(order(9, 61, 61, i % 4, 1, 1));
  drain();
  reg_read(16'h0100 + 9, value);

  for (int i = 0; i < 6; i++)
    expect_reason(first + i, i < 4 ? REASON_ACCEPT : REASON_THROTTLE, $sformatf("%s, order %0d", what, i));
  for (int i = 6; i < 10; i++)
    if (verdict_of(first + i) >= 0 && sb.verdicts[verdict_of(first + i)].data[32])
      accepted++;
  emptied = sb.accepts[first + 3].cycle;
  last = sb.accepts[first + 9].cycle;
  gained = (longint'(value[27:10]) - (emptied >>> first_shift)) & 64'h3FFFF;
  $display("%s: %0d of 4 orders accepted up to %0d cycles after the emptying order, stamp %0d ticks later",
           what, accepted, last - emptied, gained);
  if (last - emptied >= 128)
    fail($sformatf("%s: last order accepted %0d cycles after the emptying order, 128 or more", what, last - emptied));
  if (accepted > 2)
    fail($sformatf("%s: %0d of 4 orders accepted within %0d cycles of the emptying order, at most 2 ticks passed",
                   what, accepted, last - emptied));
  if (gained > 2)
    fail($sformatf("%s: stamp of session 9 read 0x%05h, %0d ticks after the emptying order within %0d cycles",
                   what, value[27:10], gained, last - emptied));
  if (accepted > gained)
    fail($sformatf("%s: %0d orders accepted with %0d ticks since the emptying order", what, accepted, gained));
endtask

task automatic case_refill_shift_write();
  refill_shift_trial(6, 8, 0);
  refill_shift_trial(8, 6, 20000);
  reg_write(16'h0008, 16'h3FF);
  reg_write(16'h0009, 0);
endtask
