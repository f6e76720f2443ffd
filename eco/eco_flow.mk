# the including Makefile keeps its own default goal
ECO_FLOW_DEFAULT_GOAL := $(.DEFAULT_GOAL)
ECO_FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_FLOW_BUILD := $(or $(FLOW_BUILD),$(ECO_FLOW_ROOT)/build/flow)
ECO_FLOW = cd $(ECO_FLOW_ROOT) && FLOW_BUILD=$(ECO_FLOW_BUILD) python3 flow/eco.py

# revision b of a partition: synthesis of the patched rtl, the spare-cell change on
# revision a's routed database, and its timing views
define ECO_LEVEL
.PHONY: flow-$(1)_b-synth flow-$(1)_b-eco flow-$(1)_b-abstract
flow-$(1)_b-synth: rtl-b
	$$(ECO_FLOW) $(1) synth
flow-$(1)_b-eco: flow-$(1)_b-synth flow-$(1)-final
	$$(ECO_FLOW) $(1) eco
flow-$(1)_b-abstract: flow-$(1)_b-eco
	$$(ECO_FLOW) $(1) abstract
endef

$(eval $(call ECO_LEVEL,rte_slice))
$(eval $(call ECO_LEVEL,rte_planner))

# the top keeps revision a's layout, streamed with the partitions of revision b
.PHONY: flow-rte_b-gds gds-b xor-b xor-check

flow-rte_b-gds: flow-rte_slice_b-abstract flow-rte_planner_b-abstract flow-rte-final
	$(ECO_FLOW) rte gds

gds-b: flow-rte_b-gds

# every layer below V1 of revision b's GDS against revision a's
xor-b: gds-b
	cd $(ECO_FLOW_ROOT) && for level in rte_slice rte_planner rte; do \
	  $(PYTHON_EXE) scripts/gds_xor.py $(ECO_FLOW_BUILD)/$$level/results/asap7/$$level/base/6_final.gds \
	    build/eco/$$level/results/asap7/$$level/b/6_final.gds || exit 1; done

# the comparison must fail on a changed copy
xor-check: flow-rte_planner-final
	cd $(ECO_FLOW_ROOT) && XOR_GDS=$(ECO_FLOW_BUILD)/rte_planner/results/asap7/rte_planner/base/6_final.gds tests/cases/gds_xor/run.sh

.DEFAULT_GOAL := $(ECO_FLOW_DEFAULT_GOAL)
