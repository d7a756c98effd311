Verdict latency
===============

A message accepted at ``clk`` edge t, where ``gw_valid`` and ``gw_ready`` are both high, passes
the eight stages of Specification of risk_gate (Pipeline) at edges t to t+7. Its verdict enters
the east output flops at t+7, so ``vd_valid`` is high from that edge and the verdict can transfer
at t+8 at the earliest. The latency target of seven cycles is counted from the accept edge to
``vd_valid``, as in Interface of risk_gate (Slots and latency). Each further slot of a multi-slot
message adds two cycles.

One message through the pipeline
--------------------------------

.. figure:: latency.svg

   Accept #0 of the workload, one slot, in the RTL and in the routed netlist. Run bench
   latency-02, commit 9f64ab2.

The figure follows the first message of the workload (accept #0, order_id 0x00010000, legs in
four different groups, so one slot). The rows are the port levels that the testbench samples at
each ``clk`` edge. Inputs are drawn changing a quarter period after the edge, where the testbench
drives them. The stage row names the stage that holds the message in each cycle.

- The gateway transfer is at edge 30439 (t). The next messages follow every two cycles.
- ``vd_valid`` rises at edge 30446 (t+7) with the verdict of accept #0.
- ``vd_ready`` is high, so the verdict transfers at edge 30447 (t+8).

The lower trace is the same run on the routed netlist (``6_final.v``). Its levels are the same as
the RTL's at every edge from t-2 to t+10, and all 7,500 verdicts of the run have the same latency
and cause as in the RTL.

Latencies of the workload
-------------------------

The table counts every message of the workload by what its verdict waited for. The latency to
``vd_valid`` is counted from the accept edge to the edge at which ``vd_valid`` rises with the
verdict, and the latency to transfer to the edge of the verdict's transfer. A verdict is behind
another output item when that item still held the output at the edge its own ``vd_valid`` was due.
Run bench latency-02, commit 9f64ab2, RTL and routed netlist alike.

=======================  ========  ===========  ===========
verdict                  messages  to vd_valid  to transfer
=======================  ========  ===========  ===========
one slot, nothing ahead  7388      7            8
two or more slots        112       9            10
held by vd_ready low     0
behind a mass cancel     0
behind an older verdict  0
all                      7500      7 to 9       8 to 10
=======================  ========  ===========  ===========

The 112 two-slot orders are the workload's orders with two legs in one group. The 69 mass cancels
of the run delay no verdict, because a cancel transfers in the free cycle of the slot behind its own
verdict. The workload holds ``vd_ready`` and ``cx_ready`` high, so it has no stall.

The back-pressure run (``+test=backpressure``, RTL, same run and commit) drops both ready inputs for
long stretches and shows the other rows.

=======================  ========  ===========  ===========
verdict                  messages  to vd_valid  to transfer
=======================  ========  ===========  ===========
one slot, nothing ahead  1462      7            8
two or more slots        0
held by vd_ready low     167       7            9 to 2007
behind a mass cancel     182       8 to 1423    9 to 1424
behind an older verdict  1254      8 to 2005    9 to 2006
all                      3065      7 to 2005    8 to 2007
=======================  ========  ===========  ===========

Every verdict that nothing held reaches ``vd_valid`` at exactly 7 cycles, or 7 + 2 (S - 1) for S
slots. The testbench itself fails a run in which such a verdict comes at any other edge.

Making the figure
-----------------

``make latency-figure`` builds the testbench of ``design.json`` with Verilator twice, on the RTL
and on the routed netlist, and runs the workload on both and the back-pressure run on the RTL. The
runs use two testbench options that are off by default: ``+trace`` prints every transfer and
``+ports`` prints the handshake levels and order_id fields at every ``clk`` edge. The script
``scripts/latency_figure.py`` reads the logs, refuses a log without BENCH PASS or with a line it
cannot parse, and writes ``latency.svg`` and ``latency_table.rst`` into ``build/latency/``. The
figure here is that file from run latency-02, on the routed netlist of run full-03. The run name
is set with ``LATENCY_RUN``, and the commit is the checkout's HEAD at the time of the run.

The netlist runs with cell models that Yosys writes from the slow Liberty files of the platform
copy, with the project's ICG model and the macro models of the testbench. The kit's own Verilog
cell models are built on UDP tables, which Verilator does not read.

What was not run
----------------

- The netlist ran with zero-delay cells and no SDF, so it shows the cycle sequence and not the
  timing inside a cycle, which is left to the sign-off timing checks.
- The netlist run starts from zeroed flops and memories. Runs from random starts are left to the
  sign-off gate-level simulation.
- The back-pressure run was not repeated on the netlist.
