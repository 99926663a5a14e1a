# Flat timing across the partitions and the top: make flat-timing
#
# Inputs are the sign-off runs' own netlists and extracted parasitics, or with
# FLAT_FROM=flow the flow's final results. {corner} stands for SS or FF.

FLAT_FROM ?= signoff
FLAT_OUT ?= build/flat/run
FLAT_TIMEOUT ?= 1800

ifeq ($(FLAT_FROM),flow)
flat_netlist = build/flow/$(1)/results/$(flow_result_$(1)).v
flat_spef = build/flow/$(1)/results/$(flow_result_$(1)).spef
else
flat_netlist = build/signoff/$(1)/layout/final.v
flat_spef = build/signoff/$(1)/parasitics/{corner}.spef
endif

FLAT_TOP_NETLIST ?= $(call flat_netlist,lsp_top)
FLAT_LANE_NETLIST ?= $(call flat_netlist,lsp_lane)
FLAT_FIT_NETLIST ?= $(call flat_netlist,lsp_fit)
FLAT_TOP_SPEF ?= $(call flat_spef,lsp_top)
FLAT_LANE_SPEF ?= $(call flat_spef,lsp_lane)
FLAT_FIT_SPEF ?= $(call flat_spef,lsp_fit)

.PHONY: flat-timing
flat-timing:
	@FLAT_OUT='$(FLAT_OUT)' FLAT_TIMEOUT='$(FLAT_TIMEOUT)' \
	FLAT_TOP_NETLIST='$(FLAT_TOP_NETLIST)' FLAT_LANE_NETLIST='$(FLAT_LANE_NETLIST)' \
	FLAT_FIT_NETLIST='$(FLAT_FIT_NETLIST)' FLAT_TOP_SPEF='$(FLAT_TOP_SPEF)' \
	FLAT_LANE_SPEF='$(FLAT_LANE_SPEF)' FLAT_FIT_SPEF='$(FLAT_FIT_SPEF)' \
	scripts/flat_timing.sh

# Record of a run, runs/flat-timing.rst, written from its folder
FLAT_RECORD ?= runs/flat-timing.rst

.PHONY: flat-record
flat-record:
	python3 scripts/flat_timing_record.py $(FLAT_OUT) --output $(FLAT_RECORD)

# Setup slack of a partition input at 0 to 300 ps of slew at its pin, the
# partition alone at SS; its Liberty view holds one figure for every slew
VIEW_LEVEL ?= lsp_lane
VIEW_PORT ?= scan_in[1]
VIEW_MACRO_LIBS ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

.PHONY: view-slew
view-slew:
	VIEW_RESULTS=$(BUILD)/flow/$(VIEW_LEVEL)/results VIEW_LEVEL=$(VIEW_LEVEL) VIEW_PORT='$(VIEW_PORT)' \
	VIEW_MACRO_LIBS='$(VIEW_MACRO_LIBS)' FLOW_HOME=$(FLOW_HOME) \
	  sta -no_init -no_splash -threads 1 -exit scripts/view_slew.tcl

# write_timing_model's setup and hold figures against the partition's own
# paths, with the constraints' derates and without them, the partition alone
# at SS (runs/views.rst); prints figures, no verdict
VIEW_DERATE_OUT ?= $(BUILD)/view-derate/$(VIEW_LEVEL)

.PHONY: view-derate
view-derate:
	VIEW_RESULTS=$(BUILD)/flow/$(VIEW_LEVEL)/results VIEW_LEVEL=$(VIEW_LEVEL) VIEW_OUT=$(VIEW_DERATE_OUT) \
	VIEW_MACRO_LIBS='$(VIEW_MACRO_LIBS)' FLOW_HOME=$(FLOW_HOME) \
	  sta -no_init -no_splash -threads 1 -exit scripts/view_derate.tcl
