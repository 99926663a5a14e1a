# lsp_top: the strip with four lanes and the fit engine as placed blocks
export DESIGN_NAME = lsp_top
export PLATFORM = asap7

LSP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export LSP_SCRIPTS = $(LSP_ROOT)/flow/scripts
LSP_BUILD ?= $(LSP_ROOT)/build/flow

export VERILOG_FILES ?= $(LSP_ROOT)/rtl/lsp_pkg.sv \
  $(sort $(wildcard $(LSP_ROOT)/rtl/lsp_top*.sv)) \
  $(LSP_ROOT)/rtl/lsp_reset_sync.sv \
  $(sort $(wildcard $(LSP_ROOT)/rtl/lsp_ring*.sv)) \
  $(LSP_ROOT)/rtl/lsp_clock_gate.sv \
  $(LSP_ROOT)/rtl/lsp_sync.sv
export SDC_FILE = $(LSP_ROOT)/constraints/lsp_top.func.sdc

# Partitions by the views of their placed databases
export ADDITIONAL_LEFS = $(LSP_BUILD)/lsp_lane/views/lsp_lane.lef $(LSP_BUILD)/lsp_fit/views/lsp_fit.lef
export ADDITIONAL_LIBS = $(LSP_BUILD)/lsp_lane/views/lsp_lane_slow.lib $(LSP_BUILD)/lsp_fit/views/lsp_fit_slow.lib

# Slow corner, LVT first; SLVT only where repair needs it
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 941

# Floorplan
# The partitions' dies (four lanes of 130.086 um, the fit engine of 152.28 um)
# and four channels of 11.988 um (222 sites) make the core 720.576 um wide
# (13,344 sites). It is 526 rows high (142.02 um): the 121.5 um partitions and
# a band of 20.52 um above them. The die adds 1.08 um on every side for the
# pins, which makes the strip 722.736 x 144.18 um (5.01:1).
export CORE_AREA = 1.08 1.08 721.656 143.1
export DIE_AREA = 0 0 722.736 144.18
export FOOTPRINT_TCL = $(LSP_SCRIPTS)/floorplan_top.tcl
export PDN_TCL = $(LSP_SCRIPTS)/pdn_top.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(LSP_SCRIPTS)/scan_replace.tcl

# Placement
# The top's ring flip-flops join chain 15 ahead of lane 3's ring chain
export LSP_SCAN_CHAINS = clk:12 clk:13 clk:14 ring_clk:15:u_lane3/scan_in[2]
export POST_GLOBAL_PLACE_TCL = $(LSP_SCRIPTS)/scan_stitch.tcl
export PLACE_DENSITY = 0.60
# Pixel ports run straight into the lanes, which register them at their own
# edge; a port buffer would sit in the band and pull every pixel net up there.
export DONT_BUFFER_PORTS = 1
export LSP_UNBUFFERED_PORTS = pix*

# Clock tree
# The partitions are sinks of the top's tree. Both corners are loaded from
# here on, with the partitions' slow and fast views.
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LSP_BUILD)/lsp_lane/views/lsp_lane_slow.lib $(LSP_BUILD)/lsp_fit/views/lsp_fit_slow.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LSP_BUILD)/lsp_lane/views/lsp_lane_fast.lib $(LSP_BUILD)/lsp_fit/views/lsp_fit_fast.lib
# The tree balances the partitions' clock pins against their insertion delay
# and puts a delay ahead of the top's register tree. The clock gates, which
# the builder leaves ahead of that delay, are moved onto the register tree.
# Hold is not repaired here: the top's tree leaves its registers 200 ps apart
# along the band, and hold repair ran out of buffers (RSZ-0060) after 2,251 of
# them, which then crowded the band's routing.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export LSP_MOVE_CLOCK_GATES = 1
export LSP_POST_CTS_REPAIR = setup
export PRE_CTS_TCL = $(LSP_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(LSP_SCRIPTS)/cts_post.tcl
export LSP_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# No repair at global route either, and the route goes on where the band
# stays congested, so that the layout can be judged
export SKIP_INCREMENTAL_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(LSP_SCRIPTS)/grt_pre_top.tcl
# The band over lanes 2 and 3 overflows at global route (lanes 2 and 3 send
# their read buses west under the top's own logic), so detailed routing stops
# after 12 passes and leaves what it cannot mend to the sign-off report
export DETAILED_ROUTE_END_ITERATION = 12
# M8 and M9 carry the mesh but have no resistance in the platform
export PRE_FINAL_REPORT_TCL = $(LSP_SCRIPTS)/final_pre.tcl
export ADDITIONAL_GDS = $(LSP_BUILD)/lsp_lane/results/6_final.gds $(LSP_BUILD)/lsp_fit/results/6_final.gds
