# Gate-level simulations: make xcheck-sim, read-latency

GATE_NETLIST_PATTERN ?= build/flow/LEVEL/results/6_final.v
GATE_TOP_NETLIST ?= $(subst LEVEL,lsp_top,$(GATE_NETLIST_PATTERN))
GATE_LANE_NETLIST ?= $(subst LEVEL,lsp_lane,$(GATE_NETLIST_PATTERN))
GATE_FIT_NETLIST ?= $(subst LEVEL,lsp_fit,$(GATE_NETLIST_PATTERN))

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
GATE_DB_PATTERN ?= build/flow/LEVEL/results/6_final.odb

gate-netlists:
	@for level in lsp_top lsp_lane lsp_fit; do \
	  scripts/gate_sim.sh netlist $(subst LEVEL,$$level,$(GATE_DB_PATTERN)) build/gate/netlists/$$level.v || exit 1; \
	done
