# the including Makefile keeps its own default goal
PICTURES_DEFAULT_GOAL := $(.DEFAULT_GOAL)
PICTURES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PICTURES_FLOW ?= $(or $(FLOW_BUILD),$(PICTURES_ROOT)/build/flow)
PICTURES_OUT ?= $(PICTURES_ROOT)/build/pictures
PICTURES_KIT ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef
PYTHON_EXE ?= /opt/eda/bin/python3

PICTURES_RESULTS = $(PICTURES_FLOW)/$(1)/results/asap7/$(1)/base
PICTURES_CELLS := $(PICTURES_KIT)/asap7_tech_1x_201209.lef $(wildcard $(PICTURES_KIT)/asap7sc7p5t_28_*_1x_220121a.lef)
PICTURES_SCRIPT := $(PICTURES_ROOT)/scripts/layout_picture.py

.PHONY: pictures

pictures: $(PICTURES_OUT)/rte_slice.png $(PICTURES_OUT)/rte_planner.png $(PICTURES_OUT)/rte.png

# make stops with "no rule" when a level has no routed DEF yet
$(PICTURES_OUT)/rte_slice.png: $(call PICTURES_RESULTS,rte_slice)/6_final.def $(PICTURES_SCRIPT)
	mkdir -p $(dir $@)
	$(PYTHON_EXE) $(PICTURES_SCRIPT) --def $< --lef $(PICTURES_CELLS) $(PICTURES_KIT)/fakeram_256x128.lef --out $@

$(PICTURES_OUT)/rte_planner.png: $(call PICTURES_RESULTS,rte_planner)/6_final.def $(PICTURES_SCRIPT)
	mkdir -p $(dir $@)
	$(PYTHON_EXE) $(PICTURES_SCRIPT) --def $< --lef $(PICTURES_CELLS) $(PICTURES_KIT)/fakeram_256x64.lef --out $@

$(PICTURES_OUT)/rte.png: $(call PICTURES_RESULTS,rte)/6_final.def $(PICTURES_SCRIPT) \
  $(call PICTURES_RESULTS,rte_slice)/rte_slice.lef $(call PICTURES_RESULTS,rte_planner)/rte_planner.lef
	mkdir -p $(dir $@)
	$(PYTHON_EXE) $(PICTURES_SCRIPT) --def $< --lef $(PICTURES_CELLS) $(filter %.lef,$^) --out $@

.DEFAULT_GOAL := $(PICTURES_DEFAULT_GOAL)
