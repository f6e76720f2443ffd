LEVELS := rte_slice rte_planner rte
SIGNOFF_OUT := build/signoff-only

include flow/flow.mk
include eco/eco.mk
include eco/eco_flow.mk
include scripts/pictures.mk

.PHONY: help model bench test $(foreach level,$(LEVELS),bench-$(level))

help:
	@echo "make model              protocol models (Murphi, outside CI)"
	@echo "make bench              testbench on the RTL, every level"
	@echo "make flow-LEVEL-place   one level through detailed placement"
	@echo "make flow               every level through placement"
	@echo "make flow-LEVEL-final   one level to its routed database and GDS"
	@echo "make gds                every level to GDS"
	@echo "make views              GDS, LEF, Liberty, netlist, SPEF and SDC of every level in build/views"
	@echo "make signoff            every level rebuilt, the sign-off command and the project's own checks"
	@echo "make ci                 what CI runs"

model:
	$(MAKE) -C model

bench: $(foreach level,$(LEVELS),bench-$(level))

$(foreach level,$(LEVELS),bench-$(level)):
	signoff run signoff/$(patsubst bench-%,%,$@).toml --only design,bench --out $(SIGNOFF_OUT)/$(patsubst bench-%,%,$@)

test: ci
