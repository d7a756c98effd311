// Every session age is 3 after a core reset, which gives a full bucket whatever the stored
// tokens. With a depth of one token and no refill tick in the first 2^15 cycles, a session is
// throttled only once its age has been cleared, by its own message or by a write of its state.
task automatic session_age_clear_start();
  core_reset_with_shift(15);
  reg_write(16'h0008, 1);
  open_trader(62);
  open_firm(62);
  drain();
endtask

task automatic session_age_clear_expect(input int first, input int count, input int reason, input string what);
  for (int i = 0; i < count; i++)
    expect_reason(first + i, reason, $sformatf("%s, session %0d", what, sb.accepts[first + i].data[7:2]));
  if (sb.accepts[first + count - 1].cycle >= 32768)
    fail($sformatf("%s: last message accepted at cycle %0d, after the first refill tick", what,
                   sb.accepts[first + count - 1].cycle));
endtask

task automatic case_session_age_clear();
  int first;
  logic [31:0] value;

  // CLEARED BY A MESSAGE
  // The second message of each pair reads the session forward register, and the second pass
  // reads the session macro.
  session_age_clear_start();
  first = sb.accepts.size();
  for (int s = 0; s < 64; s++) begin
    send(order(s, 62, 62, s % 4, 0, 1));
    send(order(s, 62, 62, s % 4, 1, 1));
  end
  for (int s = 0; s < 64; s++)
    send(order(s, 62, 62, s % 4, 0, 1));
  drain();
  for (int s = 0; s < 64; s++) begin
    expect_reason(first + 2 * s, REASON_ACCEPT, $sformatf("session age cleared by a message, first order of session %0d", s));
    expect_reason(first + 2 * s + 1, REASON_THROTTLE,
                  $sformatf("session age cleared by a message, second order of session %0d", s));
  end
  session_age_clear_expect(first + 128, 64, REASON_THROTTLE, "session age cleared by a message, second pass");

  // CLEARED BY A REGISTER WRITE
  session_age_clear_start();
  for (int s = 0; s < 64; s++)
    reg_write(16'h0100 + 16'(s), session_word(0, 0));
  first = sb.accepts.size();
  for (int s = 0; s < 64; s++)
    send(order(s, 62, 62, s % 4, 1, 1));
  drain();
  session_age_clear_expect(first, 64, REASON_THROTTLE, "session age cleared by a register write");
  reg_read(16'h0100, value);
  reg_read(16'h0100 + 63, value);
  reg_write(16'h0008, 16'h3FF);
  reg_write(16'h0009, 0);
endtask
