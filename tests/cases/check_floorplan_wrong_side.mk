include flow/config.mk

# Gateway pins stated on the wrong edge, MY no longer allowed and a planned
# utilization that the placed design misses
export FLOW_PIN_SIDES = gw_:east vd_:east cx_:east rp_:north clk:south rst_n:south \
                        scan_:south test_mode:south
export FLOW_MACRO_ORIENTATIONS = R0
export FLOW_UTILIZATION = 0.60
