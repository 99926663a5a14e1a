# Setup ECO on the routed fit engine: results/7_eco.*, beside the untouched 6_final.*

LSP_ECO_SETUP_MARGIN ?= 5
LSP_ECO_BUFFER ?= BUFx2_ASAP7_75t_L
eco_fit_results = $(FLOW_BUILD)/lsp_fit/results

.PHONY: fit-eco fit-eco-run
fit-eco: fit-final
	@$(call flow_key,lsp_fit,eco,final,Routing,flow/scripts/eco_fit_setup.tcl constraints/lsp_fit.func.sdc) \
	  $(MAKE) --no-print-directory fit-eco-run \
	  LSP_ECO_SETUP_MARGIN=$(LSP_ECO_SETUP_MARGIN) LSP_ECO_BUFFER=$(LSP_ECO_BUFFER)

# The constraints are unchanged, and the GDS is streamed from the new DEF with
# the flow's own KLayout script
fit-eco-run:
	$(call flow_orfs,lsp_fit) DONT_USE_CELLS='$(FLOW_DONT_USE)' CORNERS='WC BC' NUM_CORES=4 \
	  LSP_ECO_IN=6_final LSP_ECO_OUT=7_eco LSP_ECO_SETUP_MARGIN=$(LSP_ECO_SETUP_MARGIN) \
	  LSP_ECO_BUFFER=$(LSP_ECO_BUFFER) \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_fit_setup.tcl RUN_LOG_NAME_STEM=7_eco
	cp $(eco_fit_results)/6_final.sdc $(eco_fit_results)/7_eco.sdc
	$(call flow_orfs,lsp_fit) do-klayout_tech do-klayout
	set -o pipefail; \
	gds_files=$$($(call flow_orfs,lsp_fit) print-GDSOAS_FILES | sed 's/^GDSOAS_FILES: *//'); \
	allow_empty=$$($(call flow_orfs,lsp_fit) print-GDS_ALLOW_EMPTY | sed 's/^GDS_ALLOW_EMPTY: *//'); \
	GDS_ALLOW_EMPTY="$$allow_empty" klayout -zz -rd design_name=lsp_fit \
	  -rd in_def=$(eco_fit_results)/7_eco.def -rd in_files="$$gds_files" -rd seal_file= \
	  -rd out_file=$(eco_fit_results)/7_eco.gds -rd tech_file=$(FLOW_BUILD)/lsp_fit/objects/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_BUILD)/lsp_fit/logs/7_eco_gds.log

# The routed fit engine is judged as the ECO left it
fit-check-final: fit-eco
