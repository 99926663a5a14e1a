# Gate-level simulations: make xcheck-sim, read-latency

# RESULT stands for each level's routed result (flow_result_LEVEL in mk/flow.mk)
GATE_NETLIST_PATTERN ?= build/flow/LEVEL/results/RESULT.v
gate_level = $(subst RESULT,$(flow_result_$(1)),$(subst LEVEL,$(1),$(2)))
GATE_TOP_NETLIST ?= $(call gate_level,lsp_top,$(GATE_NETLIST_PATTERN))
GATE_LANE_NETLIST ?= $(call gate_level,lsp_lane,$(GATE_NETLIST_PATTERN))
GATE_FIT_NETLIST ?= $(call gate_level,lsp_fit,$(GATE_NETLIST_PATTERN))

gate_netlists = GATE_TOP_NETLIST=$(GATE_TOP_NETLIST) GATE_LANE_NETLIST=$(GATE_LANE_NETLIST) \
  GATE_FIT_NETLIST=$(GATE_FIT_NETLIST)

.PHONY: xcheck-sim read-latency gate-netlists

xcheck-sim:
	$(gate_netlists) scripts/gate_sim.sh xcheck

read-latency:
	$(gate_netlists) scripts/gate_sim.sh latency

# Netlists of earlier databases, for runs before routing, for example
#   make gate-netlists GATE_DB_PATTERN=build/flow/LEVEL/results/4_cts.odb
#   make xcheck-sim GATE_NETLIST_PATTERN=build/gate/netlists/LEVEL.v
GATE_DB_PATTERN ?= build/flow/LEVEL/results/RESULT.odb

gate-netlists:
	@set -e; \
	scripts/gate_sim.sh netlist $(call gate_level,lsp_top,$(GATE_DB_PATTERN)) build/gate/netlists/lsp_top.v; \
	scripts/gate_sim.sh netlist $(call gate_level,lsp_lane,$(GATE_DB_PATTERN)) build/gate/netlists/lsp_lane.v; \
	scripts/gate_sim.sh netlist $(call gate_level,lsp_fit,$(GATE_DB_PATTERN)) build/gate/netlists/lsp_fit.v
