export DESIGN_NAME = risk_gate
export PLATFORM    = asap7

# SOURCES
export VERILOG_FILES      = $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = flow/flow.sdc

# MACROS
# The wrappers instantiate these three shapes. They are black boxes in
# synthesis and are read from the platform copy, which has no 256x128 views.
export FLOW_MACROS      = fakeram_256x64 fakeram7_256x32 fakeram7_64x28
export ADDITIONAL_LEFS  = $(foreach m,$(FLOW_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(foreach m,$(FLOW_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# CORNERS
# The macros have typical views only, so each corner reads the same ones.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT    = LVT RVT SLVT

# SYNTHESIS
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
# The outline was fixed at RTL freeze from the starting utilization of 0.52
# and is held by the locked limits.
export FLOW_UTILIZATION  = 0.52
export FLOW_OUTLINE      = 194.400 162.000
export FLOW_ASPECT       = 1.2
export FLOW_CORE_MARGIN  = 2.16
export PRE_FLOORPLAN_TCL = flow/outline.tcl
export FOOTPRINT_TCL     = flow/pins.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export FLOW_MACRO_ORIENTATIONS = R0 MY
export FLOW_PIN_SIDES    = gw_:west vd_:east cx_:east rp_:north clk:south rst_n:south \
                           scan_:south test_mode:south
export POST_MACRO_PLACE_TCL = flow/macro_check.tcl
export POST_TAPCELL_TCL  = flow/connect_supplies.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL           = flow/pdn.tcl
export POST_PDN_TCL      = flow/post_pdn.tcl

# PLACEMENT
# Cells fill only a quarter of the free area between the macro rows. From a
# density of 0.38 up, the placer's overflow stalls between 0.12 and 0.22 and
# it diverges (GPL-0305), with or without the channel blockages.
export PLACE_DENSITY     = 0.30
export POST_GLOBAL_PLACE_TCL = flow/global_place_post.tcl
export POST_RESIZE_TCL   = flow/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = flow/connect_supplies.tcl

# CLOCK TREE
# The macro clock pins leave the net for the tree builder and are hung on
# the register tree afterwards. Timing is repaired in POST_CTS_TCL, once
# the SDC has been read again on the built tree.
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL            = flow/cts_pre.tcl
export POST_CTS_TCL           = flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE          = constraints/func.sdc

# REPAIR
# Hold is repaired at the tree and at global route: to 12 ps for a scan link
# inside one clock group, to 28 ps for the path from each scan port to the
# first flop of its chain, and to 16 ps for every other path
# (flow/hold_groups.tcl). The data paths from and to the ports are repaired
# once more at the end of global route, after its incremental routing, to
# 20 ps (flow/route_global.tcl). From global route to the routed design the
# first class lost at most 3.9 ps at FF, the paths between groups up to
# 11.7 ps, ports included (full-03, scan-01, rel-1.7), and the scan ports up
# to 18.2 ps (hold-02), so each keeps about +6 ps or more routed, which
# covers the 4 to 6 ps that flat timing at a chip top can take off a block's
# hold.
export SETUP_SLACK_MARGIN         = 10
export HOLD_SLACK_MARGIN          = 12
export FLOW_HOLD_GROUP_MARGIN     = 16
export FLOW_HOLD_PORT_MARGIN      = 20
export FLOW_HOLD_SCAN_PORT_MARGIN = 28

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = flow/route_global.tcl

# FILL
# Fillers only, since decaps placed after routing can break M1 spacing
export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L

# FINAL
export PRE_FINAL_REPORT_TCL = flow/final_pre.tcl

# RUN
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
