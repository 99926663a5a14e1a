# Physical design: make lane-final, fit-final, top-final (GDS); lane-place and
# so on stop after placement
#
# Each stage keeps a key under build/flow/LEVEL/keys that hashes its inputs
# (previous stage, config section, command line, scripts, RTL and SDC), and it
# is redone only when that key changes.

FLOW_BUILD ?= $(CURDIR)/build/flow
# Threads for each level, fixed so that runs repeat exactly
flow_cores_lsp_lane = 4
flow_cores_lsp_fit = 8
flow_cores_lsp_top = 12
FLOW_STAGE = $(CURDIR)/flow/scripts/stage.sh

# DFFHQx4 has no scan twin, and synthesis maps to LVT alone
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL

# Each level's routed result: the fit engine's is its setup ECO's, the top's
# its repair ECO's (mk/eco.mk)
flow_result_lsp_lane = 6_final
flow_result_lsp_fit = 7_eco
flow_result_lsp_top = 7_eco

flow_level_lane = lsp_lane
flow_level_fit = lsp_fit
flow_level_top = lsp_top

# ORFS for one level, with the build folders under build/flow/LEVEL. Its
# goals run in order (-j1), also under a parallel make signoff.
define flow_orfs
$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  RESULTS_DIR=$(FLOW_BUILD)/$(1)/results LOG_DIR=$(FLOW_BUILD)/$(1)/logs \
  REPORTS_DIR=$(FLOW_BUILD)/$(1)/reports OBJECTS_DIR=$(FLOW_BUILD)/$(1)/objects \
  LSP_BUILD=$(FLOW_BUILD) NUM_CORES=$(flow_cores_$(1)) $(FLOW_ARGS)
endef

# Stage keys: $(1) level, $(2) stage, $(3) previous stage, $(4) config sections, $(5) input files
define flow_key
$(FLOW_STAGE) $(FLOW_BUILD)/$(1)/keys/$(2).key \
  "$(if $(3),$(FLOW_BUILD)/$(1)/keys/$(3).key)" flow/$(1)/config.mk "$(4)" $(5) --
endef

flow_common_scripts = flow/scripts/floorplan_util.tcl flow/scripts/scan_replace.tcl

# Clock tree hooks: the partitions' own, and the top's with its trunk
flow_cts_scripts_block = flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl
flow_cts_scripts_top = flow/scripts/cts_pre_top.tcl flow/scripts/cts_post_top.tcl \
  flow/scripts/cts_move_gates.tcl flow/scripts/cts_trunk.tcl flow/scripts/cts_balance_gates.tcl

# The top's synthesis also hangs on the partitions' views
flow_inputs_top = $(FLOW_BUILD)/lsp_lane/keys/views.key $(FLOW_BUILD)/lsp_fit/keys/views.key
flow_final_inputs_top = $(FLOW_BUILD)/lsp_lane/keys/final.key $(FLOW_BUILD)/lsp_fit/keys/eco.key

define flow_level_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-gplace $(1)-dplace $(1)-repair $(1)-report $(1)-place
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-views

$(1)-synth:
	@$(call flow_key,$(2),synth,,Synthesis,constraints/$(2).func.sdc \
	  $$$$($(call flow_orfs,$(2)) print-VERILOG_FILES | sed 's/^VERILOG_FILES *[:=] *//') $(flow_inputs_$(1))) \
	  $(call flow_orfs,$(2)) DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)' \
	  do-yosys-canonicalize do-yosys do-1_synth
	cp $(FLOW_BUILD)/$(2)/results/1_2_yosys.v $(FLOW_BUILD)/$(2)/results/1_synth.v

$(1)-floorplan: $(1)-synth
	@$(call flow_key,$(2),floorplan,synth,Floorplan Routing,$(flow_common_scripts) \
	  flow/scripts/floorplan_$(1).tcl flow/scripts/pdn_$(3).tcl $(wildcard flow/scripts/floorplan_$(1)_*.tcl) $(flow_floorplan_inputs_$(1))) \
	  $(call flow_orfs,$(2)) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-floorplan

$(1)-gplace: $(1)-floorplan
	@$(call flow_key,$(2),gplace,floorplan,Placement Routing,flow/scripts/scan_stitch.tcl $(wildcard flow/scripts/place_$(1)_*.tcl)) \
	  $(call flow_orfs,$(2)) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(1)-dplace: $(1)-gplace
	@$(call flow_key,$(2),dplace,gplace,Placement Routing,) \
	  $(call flow_orfs,$(2)) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  do-3_4_place_resized do-3_5_place_dp

$(1)-repair: $(1)-dplace
	@$(call flow_key,$(2),repair,dplace,Placement Routing,flow/scripts/place_repair.tcl) \
	  $(call flow_orfs,$(2)) DONT_USE_CELLS='$(FLOW_DONT_USE)' run do-3_place.sdc \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair

$(1)-report: $(1)-repair
	@$(call flow_key,$(2),report,repair,Placement Routing,flow/scripts/place_report.tcl \
	  flow/scripts/place_report.sh flow/scripts/place_picture.py) \
	  flow/scripts/place_report.sh $(FLOW_BUILD)/$(2) \
	  $(call flow_orfs,$(2)) DONT_USE_CELLS='$(FLOW_DONT_USE)'

$(1)-place: $(1)-report

# From the tree on, the slow and fast corners are loaded together
$(1)-cts: $(1)-repair
	@$(call flow_key,$(2),cts,repair,Clock,$(flow_cts_scripts_$(3)) \
	  constraints/$(2).func.sdc) \
	  $(call flow_orfs,$(2)) DONT_USE_CELLS='$(FLOW_DONT_USE)' CORNERS='WC BC' do-cts

$(1)-grt: $(1)-cts
	@$(call flow_key,$(2),grt,cts,Routing,$(wildcard flow/scripts/grt_pre_$(1).tcl)) \
	  $(call flow_orfs,$(2)) DONT_USE_CELLS='$(FLOW_DONT_USE)' CORNERS='WC BC' do-5_1_grt

$(1)-route: $(1)-grt
	@$(call flow_key,$(2),route,grt,Routing,) \
	  $(call flow_orfs,$(2)) DONT_USE_CELLS='$(FLOW_DONT_USE)' CORNERS='WC BC' \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(1)-final: $(1)-$(flow_final_after_$(1))
	@$(call flow_key,$(2),final,$(flow_final_after_$(1)),Routing,flow/scripts/final_pre.tcl $(flow_final_inputs_$(1))) \
	  $(call flow_orfs,$(2)) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-finish do-gds

# Abstract and timing views of the routed partition, one session a corner
$(1)-views: $(1)-$(flow_views_after_$(1))
	@$(call flow_key,$(2),views,$(flow_views_after_$(1)),Routing,flow/scripts/write_views.tcl flow/scripts/view_model.tcl flow/scripts/view_tables.py \
	  flow/scripts/write_views.sh constraints/$(2).func.sdc) \
	  flow/scripts/write_views.sh $(FLOW_BUILD)/$(2) \
	  $(call flow_orfs,$(2)) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  $(if $(flow_views_from_$(1)),LSP_VIEWS_FROM=$(flow_views_from_$(1)))
endef

# The top's shorts against partition obstructions are routed again before the
# final stage (route_fix.tcl)
# The fit engine's views and its place in the top come from its setup ECO
# (mk/eco.mk)
flow_views_after_lane = final
flow_views_after_fit = eco
flow_views_after_top = final
flow_views_from_fit = 7_eco
flow_final_after_lane = route
flow_final_after_fit = route
flow_final_after_top = routefix

.PHONY: top-routefix
top-routefix: top-route
	@$(call flow_key,lsp_top,routefix,route,Routing,flow/scripts/route_fix.tcl) \
	  $(call flow_orfs,lsp_top) DONT_USE_CELLS='$(FLOW_DONT_USE)' CORNERS='WC BC' \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_fix.tcl RUN_LOG_NAME_STEM=5_4_route_fix

$(eval $(call flow_level_rules,lane,lsp_lane,block))
$(eval $(call flow_level_rules,fit,lsp_fit,block))
$(eval $(call flow_level_rules,top,lsp_top,top))

# The top reads the partitions' routed views, and its GDS takes in theirs
top-synth: lane-views fit-views

.PHONY: flow-place flow-final
flow-place: lane-place fit-place top-place
flow-final: lane-final fit-eco top-eco

# Floorplan and scan targets on the placed levels, or after global placement
.PHONY: lane-check fit-check top-check flow-check lane-check-gplace fit-check-gplace top-check-gplace
lane-check fit-check top-check: %-check: %-repair
	$(call flow_orfs,$(flow_level_$*)) DONT_USE_CELLS='$(FLOW_DONT_USE)' run \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_9_check_floorplan
lane-check-gplace fit-check-gplace top-check-gplace: %-check-gplace: %-gplace
	$(call flow_orfs,$(flow_level_$*)) DONT_USE_CELLS='$(FLOW_DONT_USE)' run LSP_CHECK_DB=3_3_place_gp \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_9_check_floorplan_gp
flow-check: lane-check fit-check top-check

# The same on the routed databases
.PHONY: lane-check-final fit-check-final top-check-final flow-check-final
lane-check-final fit-check-final top-check-final: %-check-final: %-final
	$(call flow_orfs,$(flow_level_$*)) DONT_USE_CELLS='$(FLOW_DONT_USE)' run LSP_CHECK_DB=$(flow_result_$(flow_level_$*)) \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=6_9_check_floorplan
flow-check-final: lane-check-final fit-check-final top-check-final

# The top's netlist with the partitions as black boxes, for its constraint
# checks before the partitions are placed
.PHONY: top-synth-ci
top-synth-ci:
	$(call flow_orfs,lsp_top) WORK_HOME=$(FLOW_BUILD)/lsp_top_ci RESULTS_DIR=$(FLOW_BUILD)/lsp_top_ci/results \
	  LOG_DIR=$(FLOW_BUILD)/lsp_top_ci/logs REPORTS_DIR=$(FLOW_BUILD)/lsp_top_ci/reports \
	  OBJECTS_DIR=$(FLOW_BUILD)/lsp_top_ci/objects DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)' \
	  VERILOG_FILES='$(sort $(wildcard $(CURDIR)/rtl/*.sv))' ADDITIONAL_LEFS= \
	  ADDITIONAL_LIBS='$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib' \
	  SYNTH_BLACKBOXES='lsp_lane lsp_fit' do-yosys-canonicalize do-yosys
	mkdir -p $(FLOW_BUILD)/lsp_top/results
	cp $(FLOW_BUILD)/lsp_top_ci/results/1_2_yosys.v $(FLOW_BUILD)/lsp_top/results/1_synth.v

# Layout pictures of the routed levels for runs/pictures (route_picture.py)
.PHONY: pictures
pictures: lane-final fit-eco top-eco
	@for level in lsp_lane:6_final lsp_fit:7_eco lsp_top:7_eco; do \
	  result=$${level#*:}; level=$${level%:*}; \
	  size="1600 1400"; \
	  if [[ $$level == lsp_top ]]; then size="2400 520"; fi; \
	  set -- $$size; \
	  LSP_GDS=$(FLOW_BUILD)/$$level/results/$$result.gds LSP_PNG=runs/pictures/$${level}_route.png \
	    LSP_PNG_WIDTH=$$1 LSP_PNG_HEIGHT=$$2 klayout -zz -r flow/scripts/route_picture.py || exit 1; \
	done

# ECO on a routed level: LVT cells on setup paths within LSP_ECO_MARGIN ps go to
# SLVT in place (no wire changes), then the GDS is written again. Not part of
# the default chain.
LSP_ECO_MARGIN ?= 15
.PHONY: lane-eco-vt fit-eco-vt top-eco-vt
lane-eco-vt fit-eco-vt top-eco-vt: %-eco-vt:
	$(call flow_orfs,$(flow_level_$*)) DONT_USE_CELLS='$(FLOW_DONT_USE)' CORNERS='WC BC' \
	  LSP_ECO_MARGIN=$(LSP_ECO_MARGIN) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt_swap.tcl RUN_LOG_NAME_STEM=6_2_eco_vt
	$(call flow_orfs,$(flow_level_$*)) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-gds
