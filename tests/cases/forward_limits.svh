// A message that takes a firm entry from its bank's forward register compares against the limits
// carried there, not those in the macro. Each verdict below lands exactly on a limit or one lot
// over it, so a wrong limit bit in the forward register turns an accept into a breach or back.
task automatic case_forward_limits();
  logic [31:0] top = 32'hFFFF_FFFF;
  int first;
  int first_cancel;
  open_trader(24);

  // LIMITS OF ALL ONES
  // Exposures start 60 lots below the limit in every group, and each four-leg order after the
  // first reads all four banks through their forward registers.
  for (int g = 0; g < 4; g++) begin
    set_firm_limits(24, g, top, top);
    set_firm_exposure(24, g, top - 60, top - 60);
  end
  drain();

  first = sb.accepts.size();
  first_cancel = sb.cancels.size();
  for (int i = 0; i < 3; i++)
    send(message(KIND_ORDER, 11, 24, 24, 4, leg(0, 1, 20), leg(1, 1, 20), leg(2, 1, 20), leg(3, 1, 20)));
  for (int i = 0; i < 2; i++)
    send(message(KIND_ORDER, 11, 24, 24, 4, leg(0, 0, 30), leg(1, 0, 30), leg(2, 0, 30), leg(3, 0, 30)));
  send(message(KIND_ORDER, 11, 24, 24, 4, leg(0, 1, 1), leg(1, 1, 1), leg(2, 1, 1), leg(3, 1, 1)));
  drain();

  expect_accept_offsets(first, '{0, 2, 4, 6, 8, 10}, "forward limits at the top of the range");
  for (int i = 0; i < 5; i++)
    expect_reason(first + i, REASON_ACCEPT, $sformatf("forward limits at the top of the range, order %0d", i));
  expect_reason(first + 5, REASON_POSITION, "forward limits at the top of the range, one lot over");
  if (sb.cancels.size() != first_cancel + 1
      || sb.cancels[first_cancel].data !== make_cancel(CAUSE_BREACH, 1'b0, 24, 24, 4'b1111, sb.accepts[first + 5].data[47:32]))
    fail("forward limits at the top of the range: expected exactly one mass cancel, for firm 24 in every group");
  for (int g = 0; g < 4; g++) begin
    expect_read(firm_addr(g, 24, 0), top, $sformatf("forward limits, firm 24 group %0d buy exposure", g));
    expect_read(firm_addr(g, 24, 1), top, $sformatf("forward limits, firm 24 group %0d sell exposure", g));
    expect_read(firm_addr(g, 24, 2), top, $sformatf("forward limits, firm 24 group %0d buy limit", g));
    expect_read(firm_addr(g, 24, 3), top, $sformatf("forward limits, firm 24 group %0d sell limit", g));
  end

  // LIMITS OF 100 WITHIN ONE MESSAGE
  // Limit 100 has bit 6 set. The four legs of one group take four slots, and every slot after
  // the first takes the entry that the slot before it left in the forward register.
  for (int g = 0; g < 4; g++) begin
    set_firm_limits(25, g, 100, 100);
    drain();

    first = sb.accepts.size();
    first_cancel = sb.cancels.size();
    send(message(KIND_ORDER, 12, 24, 25, 4, leg(g, 1, 60), leg(g, 0, 64), leg(g, 1, 40), leg(g, 0, 36)));
    send(message(KIND_ORDER, 12, 24, 25, 2, leg(g, 0, 1), leg(g, 1, 1)));
    drain();

    expect_accept_offsets(first, '{0, 8}, $sformatf("forward limits of 100, group %0d", g));
    expect_reason(first, REASON_ACCEPT, $sformatf("forward limits of 100, group %0d, four legs up to the limit", g));
    expect_reason(first + 1, REASON_POSITION, $sformatf("forward limits of 100, group %0d, one lot over", g));
    if (sb.cancels.size() != first_cancel + 1
        || sb.cancels[first_cancel].data !== make_cancel(CAUSE_BREACH, 1'b0, 24, 25, 4'(1 << g), sb.accepts[first + 1].data[47:32]))
      fail($sformatf("forward limits of 100: expected exactly one mass cancel, for firm 25 group %0d", g));
    expect_read(firm_addr(g, 25, 0), 100, $sformatf("forward limits, firm 25 group %0d buy exposure", g));
    expect_read(firm_addr(g, 25, 1), 100, $sformatf("forward limits, firm 25 group %0d sell exposure", g));
    expect_read(firm_addr(g, 25, 3), 100, $sformatf("forward limits, firm 25 group %0d sell limit", g));
  end
endtask
