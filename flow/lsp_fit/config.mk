# lsp_fit: fit engine partition
export DESIGN_NAME = lsp_fit
export PLATFORM = asap7

LSP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export LSP_SCRIPTS = $(LSP_ROOT)/flow/scripts

export VERILOG_FILES ?= $(LSP_ROOT)/rtl/lsp_pkg.sv \
  $(sort $(wildcard $(LSP_ROOT)/rtl/lsp_fit*.sv)) \
  $(sort $(wildcard $(LSP_ROOT)/rtl/lsp_ring*.sv)) \
  $(LSP_ROOT)/rtl/lsp_sram_256x64.sv \
  $(LSP_ROOT)/rtl/lsp_clock_gate.sv \
  $(LSP_ROOT)/rtl/lsp_sync.sv
export SDC_FILE = $(LSP_ROOT)/constraints/lsp_fit.func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Slow corner, LVT first; SLVT only where repair needs it
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Synthesis
# The multiply-accumulate array is kept hierarchical, which times better than flat
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 941

# Floorplan
# Core 442 rows high (119.34 um), as in the lanes. The placed fit engine at 4
# pixels a cycle has 6,506.4 um2 of cells and four 16.72 x 42 um SRAMs
# (2,809.0 um2); at 52% the core is 17,914 um2, so 150.12 um wide (2,780
# sites). The die adds 1.08 um on every side for the pins.
export LSP_TARGET_UTIL = 52
export CORE_AREA = 1.08 1.08 151.2 120.42
export DIE_AREA = 0 0 152.28 121.5
export FOOTPRINT_TCL = $(LSP_SCRIPTS)/floorplan_fit.tcl
export PDN_TCL = $(LSP_SCRIPTS)/pdn_block.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(LSP_SCRIPTS)/scan_replace.tcl

# Placement
export LSP_SCAN_CHAINS = clk:0 clk:1 clk:2 clk:3 ring_clk:4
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
