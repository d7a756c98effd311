# The functional constraints with scan_en and test_mode left free, so that
# placement buffers their nets. From the clock tree on, the flow reads
# constraints/func.sdc itself.
set ::flow_test_controls_free 1
source constraints/func.sdc
