# the including Makefile keeps its own default goal
ECO_DEFAULT_GOAL := $(.DEFAULT_GOAL)
ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_RTL_B := $(ECO_ROOT)/build/eco/rtl_b

# every hunk must apply exactly, since revision b is proven against this copy
ECO_PATCH = patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p2 -d $(ECO_RTL_B) -i

.PHONY: rtl-b

# revision b sources, written anew from rtl/ every time
rtl-b:
	rm -rf $(ECO_RTL_B)
	mkdir -p $(ECO_RTL_B)
	cp $(ECO_ROOT)/rtl/*.sv $(ECO_RTL_B)/
	$(ECO_PATCH) $(ECO_ROOT)/eco/rte_slice_b.patch
	$(ECO_PATCH) $(ECO_ROOT)/eco/rte_planner_b.patch

.DEFAULT_GOAL := $(ECO_DEFAULT_GOAL)
