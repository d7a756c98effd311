clock-02: two further balance trials, not taken
================================================

full-03 met the ``clk`` skew target with 1.3 ps to spare (48.7 ps against 50). Two changes to
``flow/cts_balance.tcl`` were tried on full-03's placement to gain margin, and judged at the
clock tree stage on the tree's estimate, where full-03 had read 36.7 ps (midway between early
and late, at SS).

The latest flops of full-03, routed, were five leaf nets of the ungated register tree
(``clknet_leaf_0``, ``1``, ``2``, ``18`` and ``19`` of ``clk_regs``, 300 to 309 ps), which the
balance did not move. The earliest were the ingress forward gate's 34 flops (260 ps). In the
balance's last pass two gates had been moved onto the root net of the register tree, whose load
then delayed all 290 ungated flops, and the mean moved by 13.6 ps after the pass had chosen
against the old one.

=======  =========================================================  ==============  =========
trial    change                                                     skew at CTS     passes
=======  =========================================================  ==============  =========
full-03  gates only, three passes                                   36.7 ps         3
v2       leaf buffers of the register tree as groups too, 0.01 ps   42.2 ps         6, still
         a flop below a candidate net in its score, passes until                    moving 31
         none moves
v3       v2 without the leaf buffers                                41.9 ps         4, still
                                                                                    moving 16
=======  =========================================================  ==============  =========

Both trials moved more groups in each pass than they settled, since every group tries its
candidates at the same time and each move loads the nets the others measure. Neither was
routed, and full-03's balance stays. A balance that moves a few groups a pass, or one judged on
global route parasitics, may do better; neither was tried.
