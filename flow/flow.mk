# the including Makefile keeps its own default goal
FLOW_DEFAULT_GOAL := $(.DEFAULT_GOAL)
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 6
FLOW_LEVELS := rte_slice rte_planner rte
FLOW_STAGE = cd $(FLOW_ROOT) && FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) python3 flow/stage.py
FLOW_RESULTS = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

# stages, each skipped while the hash of its inputs is unchanged
define FLOW_LEVEL
.PHONY: flow-$(1)-synth flow-$(1)-floorplan flow-$(1)-place flow-$(1)-cts flow-$(1)-grt flow-$(1)-route flow-$(1)-repair flow-$(1)-final flow-$(1)-abstract flow-$(1)-report
flow-$(1)-synth:
	$$(FLOW_STAGE) $(1) synth
flow-$(1)-floorplan: flow-$(1)-synth $(2)
	$$(FLOW_STAGE) $(1) floorplan
flow-$(1)-place: flow-$(1)-floorplan
	$$(FLOW_STAGE) $(1) place
flow-$(1)-cts: flow-$(1)-place
	$$(FLOW_STAGE) $(1) cts
flow-$(1)-grt: flow-$(1)-cts
	$$(FLOW_STAGE) $(1) grt
flow-$(1)-route: flow-$(1)-grt
	$$(FLOW_STAGE) $(1) route
flow-$(1)-repair: flow-$(1)-route
	$$(FLOW_STAGE) $(1) repair
flow-$(1)-final: flow-$(1)-repair
	$$(FLOW_STAGE) $(1) final
flow-$(1)-abstract: flow-$(1)-final
	$$(FLOW_STAGE) $(1) abstract
flow-$(1)-report: flow-$(1)-place
	$$(FLOW_STAGE) $(1) report
endef

$(eval $(call FLOW_LEVEL,rte_slice))
$(eval $(call FLOW_LEVEL,rte_planner))
$(eval $(call FLOW_LEVEL,rte,flow-rte_slice-abstract flow-rte_planner-abstract))

.PHONY: flow gds views signoff floorplan-check gate-check reset-x-check script-checks ci ci-signoff ci-early

flow: flow-rte_slice-report flow-rte_planner-report flow-rte-report

# every level from synthesis to GDS, then the hand-off views
gds: flow-rte_slice-final flow-rte_planner-final flow-rte-final

# revision b's targets are in eco/eco_flow.mk
views: gds flow-rte_slice-abstract flow-rte_planner-abstract flow-rte-abstract \
  flow-rte_slice_b-abstract flow-rte_planner_b-abstract flow-rte_b-gds
	cd $(FLOW_ROOT) && FLOW_BUILD=$(FLOW_BUILD) scripts/views.sh

# the sign-off command at every level of both revisions and the project's own checks
signoff: views
	cd $(FLOW_ROOT) && scripts/signoff.sh

# the check must pass on the placed slice and fail on each bad case
floorplan-check: flow-rte_slice-place flow-rte_planner-place
	cd $(FLOW_ROOT) && FLOW_BUILD=$(FLOW_BUILD) tests/cases/floorplan/run.sh

# the placement gate must stop on each fault that it is meant to catch
gate-check: flow-rte_slice-place
	cd $(FLOW_ROOT) && FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) tests/cases/gate/run.sh

# the four-state reset check on the RTL, and its failure on each bad case
reset-x-check:
	cd $(FLOW_ROOT) && tests/cases/reset_x/run.sh

# the pin table, block metrics, port budget and except list checks on their bad inputs
script-checks:
	cd $(FLOW_ROOT) && tests/cases/pin_table/run.sh
	cd $(FLOW_ROOT) && tests/cases/block_metrics/run.sh
	cd $(FLOW_ROOT) && tests/cases/port_budgets/run.sh
	cd $(FLOW_ROOT) && tests/cases/except_check/run.sh

# continuous integration
ci-signoff:
	cd $(FLOW_ROOT) && for level in $(FLOW_LEVELS); do signoff run signoff/$$level.toml --only lock,design,bench,coverage --out build/signoff-ci/$$level || exit 1; done
	cd $(FLOW_ROOT) && signoff run signoff/rte.toml --only mutants -j 4 --out build/signoff-ci/mutants

ci-early: flow-rte_slice-place flow-rte_planner-synth flow-rte-synth
	cd $(FLOW_ROOT) && signoff run signoff/rte_slice.toml --early $(call FLOW_RESULTS,rte_slice)/3_place.odb
	cd $(FLOW_ROOT) && signoff run signoff/rte_planner.toml --early $(call FLOW_RESULTS,rte_planner)/1_2_yosys.v
	cd $(FLOW_ROOT) && signoff run signoff/rte.toml --early $(call FLOW_RESULTS,rte)/1_2_yosys.v

ci: ci-signoff ci-early floorplan-check gate-check reset-x-check script-checks

.DEFAULT_GOAL := $(FLOW_DEFAULT_GOAL)
