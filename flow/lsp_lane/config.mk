# lsp_lane: one spot lane, hardened once and placed four times
export DESIGN_NAME = lsp_lane
export PLATFORM = asap7

LSP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export LSP_SCRIPTS = $(LSP_ROOT)/flow/scripts

export VERILOG_FILES ?= $(LSP_ROOT)/rtl/lsp_pkg.sv \
  $(sort $(wildcard $(LSP_ROOT)/rtl/lsp_lane*.sv)) \
  $(sort $(wildcard $(LSP_ROOT)/rtl/lsp_ring*.sv)) \
  $(LSP_ROOT)/rtl/lsp_sram_256x128.sv \
  $(LSP_ROOT)/rtl/lsp_clock_gate.sv \
  $(LSP_ROOT)/rtl/lsp_sync.sv
export SDC_FILE = $(LSP_ROOT)/constraints/lsp_lane.func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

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
# Every partition's core is 442 rows high (119.34 um), which makes the strip
# 5:1. The placed lane (scan flip-flops, placement repair) has 2,625.5 um2 of
# cells and four 16.72 x 84 um SRAMs (5,617.9 um2); at 54% the core is
# 15,266 um2, so 127.926 um wide (2,369 sites). The die adds 1.08 um on every
# side for the pins.
export LSP_TARGET_UTIL = 54
export CORE_AREA = 1.08 1.08 129.006 120.42
export DIE_AREA = 0 0 130.086 121.5
export FOOTPRINT_TCL = $(LSP_SCRIPTS)/floorplan_lane.tcl
export PDN_TCL = $(LSP_SCRIPTS)/pdn_block.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(LSP_SCRIPTS)/scan_replace.tcl

# Placement
export LSP_SCAN_CHAINS = clk:0 clk:1 ring_clk:2
export POST_GLOBAL_PLACE_TCL = $(LSP_SCRIPTS)/scan_stitch.tcl
export PLACE_DENSITY = 0.60

# Clock tree
# From the tree on, both corners are loaded: slow for setup, fast for hold.
# Hold is repaired to 18 ps so that 10 ps stay for flat timing, where a
# partition's hold reads a few ps worse than alone.
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL = $(LSP_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(LSP_SCRIPTS)/cts_post.tcl
export LSP_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 18
export SKIP_REPORT_METRICS = 1

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
