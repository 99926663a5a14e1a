# Setup ECO on the routed fit engine: results/7_eco.*, beside the untouched 6_final.*

LSP_ECO_SETUP_MARGIN ?= 5
LSP_ECO_BUFFER ?= BUFx2_ASAP7_75t_L
eco_fit_results = $(FLOW_BUILD)/lsp_fit/results

.PHONY: fit-eco fit-eco-run
fit-eco: fit-final
	@$(call flow_key,lsp_fit,eco,final,Routing,flow/scripts/eco_fit_setup.tcl constraints/lsp_fit.func.sdc) \
	  $(MAKE) --no-print-directory fit-eco-run \
	  LSP_ECO_SETUP_MARGIN=$(LSP_ECO_SETUP_MARGIN) LSP_ECO_BUFFER=$(LSP_ECO_BUFFER)

# GDS of an ECO result $(2) of level $(1), streamed from its DEF with the
# flow's own KLayout script
define eco_gds
$(call flow_orfs,$(1)) do-klayout_tech do-klayout
set -o pipefail; \
gds_files=$$($(call flow_orfs,$(1)) print-GDSOAS_FILES | sed 's/^GDSOAS_FILES: *//'); \
allow_empty=$$($(call flow_orfs,$(1)) print-GDS_ALLOW_EMPTY | sed 's/^GDS_ALLOW_EMPTY: *//'); \
GDS_ALLOW_EMPTY="$$allow_empty" klayout -zz -rd design_name=$(1) \
  -rd in_def=$(FLOW_BUILD)/$(1)/results/$(2).def -rd in_files="$$gds_files" -rd seal_file= \
  -rd out_file=$(FLOW_BUILD)/$(1)/results/$(2).gds -rd tech_file=$(FLOW_BUILD)/$(1)/objects/klayout.lyt \
  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_BUILD)/$(1)/logs/$(2)_gds.log
endef

# The constraints are unchanged
fit-eco-run:
	$(call flow_orfs,lsp_fit) DONT_USE_CELLS='$(FLOW_DONT_USE)' CORNERS='WC BC' NUM_CORES=4 \
	  LSP_ECO_IN=6_final LSP_ECO_OUT=7_eco LSP_ECO_SETUP_MARGIN=$(LSP_ECO_SETUP_MARGIN) \
	  LSP_ECO_BUFFER=$(LSP_ECO_BUFFER) \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_fit_setup.tcl RUN_LOG_NAME_STEM=7_eco
	cp $(eco_fit_results)/6_final.sdc $(eco_fit_results)/7_eco.sdc
	$(call eco_gds,lsp_fit,7_eco)

# The routed fit engine is judged as the ECO left it
fit-check-final: fit-eco

# Repair ECO on the routed top: slew, capacitance and hold with the routed
# parasitics, the touched nets routed globally again, then every net routed
# again from its guides (results/7_eco.*). Each round's repair and routing
# run in OpenROAD sessions of their own (flow/scripts/eco_top.sh).
# Slew is repaired 30% under the limit: every net is routed again in a round,
# and in the first round on the views run's top with global route 30% under
# the limit (trial E, runs/eco-routing.rst) nets that the round had not
# touched came out with up to 1.36 times their slew (median 1.00, 99th
# percentile 1.11, over 1,475 pins above 150 ps); the one pin left over the
# limit went from 262.9 to 329.3 ps on the same wire and resistance, its
# capacitance from 32.5 to 40.2 fF by the new wires beside it.
LSP_ECO_SLEW_MARGIN ?= 30
LSP_ECO_CAP_MARGIN ?= 10
# The stamp run's top needed three rounds to end with nothing to repair; a
# fourth is room for one more, and a round that finds nothing stops the ECO.
LSP_ECO_ROUNDS ?= 4
LSP_ECO_MAX_SLEW ?= 320
LSP_ECO_CLOCK_REACH ?= 40
eco_top_scripts = flow/scripts/eco_top.sh flow/scripts/eco_top_common.tcl flow/scripts/eco_top_repair.tcl \
  flow/scripts/eco_top_route.tcl flow/scripts/grt_pre_top.tcl

.PHONY: top-eco top-eco-run
top-eco: top-final
	@$(call flow_key,lsp_top,eco,final,Routing,$(eco_top_scripts) constraints/lsp_top.func.sdc) \
	  $(MAKE) --no-print-directory top-eco-run \
	  LSP_ECO_SLEW_MARGIN=$(LSP_ECO_SLEW_MARGIN) LSP_ECO_CAP_MARGIN=$(LSP_ECO_CAP_MARGIN) LSP_ECO_ROUNDS=$(LSP_ECO_ROUNDS) \
	  LSP_ECO_MAX_SLEW=$(LSP_ECO_MAX_SLEW) LSP_ECO_CLOCK_REACH=$(LSP_ECO_CLOCK_REACH)

top-eco-run:
	bash flow/scripts/eco_top.sh $(FLOW_BUILD)/lsp_top/results $(FLOW_BUILD)/lsp_top/logs $(LSP_ECO_ROUNDS) \
	  $(call flow_orfs,lsp_top) DONT_USE_CELLS='$(FLOW_DONT_USE)' CORNERS='WC BC' \
	  LSP_ECO_SLEW_MARGIN=$(LSP_ECO_SLEW_MARGIN) LSP_ECO_CAP_MARGIN=$(LSP_ECO_CAP_MARGIN) \
	  LSP_ECO_MAX_SLEW=$(LSP_ECO_MAX_SLEW) LSP_ECO_CLOCK_REACH=$(LSP_ECO_CLOCK_REACH)
	cp $(FLOW_BUILD)/lsp_top/results/6_final.sdc $(FLOW_BUILD)/lsp_top/results/7_eco.sdc
	$(call eco_gds,lsp_top,7_eco)

# The routed top is judged as its ECO left it
top-check-final: top-eco

# Slew of the nets from partition outputs on the top before detailed routing
# (scripts/partition_outputs.tcl), for comparing tops ahead of the ECO
.PHONY: partition-outputs
partition-outputs:
	$(call flow_orfs,lsp_top) DONT_USE_CELLS='$(FLOW_DONT_USE)' CORNERS='WC BC' \
	  LSP_ECO_MAX_SLEW=$(LSP_ECO_MAX_SLEW) LSP_PROBE_CSV=$(FLOW_BUILD)/lsp_top/reports/partition_outputs.csv \
	  $(if $(LSP_PROBE_DB),LSP_PROBE_DB=$(LSP_PROBE_DB)) \
	  run RUN_SCRIPT=$(CURDIR)/scripts/partition_outputs.tcl RUN_LOG_NAME_STEM=partition_outputs
