FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := $(CURDIR)/build
SETUP := $(BUILD)/setup
NUM_CORES ?= 6
TIMEOUT ?= 4h

.PHONY: all setup early ci-flow check-floorplan ci-abstract ci-early ci-check-floorplan
.DELETE_ON_ERROR:

all: ims-place

# SET-UP
setup: $(SETUP)/setup.mk

$(SETUP)/setup.mk: flow/setup/generate.py
	python3 flow/setup/generate.py --out $(SETUP)

-include $(SETUP)/setup.mk

# ORFS
# DONT_USE_CELLS goes on make's command line, since the platform overwrites it. Synthesis also
# bars the scan flops, which the flow swaps in itself and may then resize.
orfs = timeout $(TIMEOUT) $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(or $(4),$(BUILD)/$(1)) FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) IMS_SETUP=$(SETUP) \
  DONT_USE_CELLS="$(filter-out $(if $(filter synth,$(2)),,SDF*),$(IMS_DONT_USE))" \
  $(if $(3),IMS_VERILOG="$(abspath $(3))") $(2)
results = $(BUILD)/$(1)/results/asap7/$(1)/base

# PARTITION
PART := $(BUILD)/ims_part
PART_RESULTS := $(call results,ims_part)
PART_CONFIG := flow/ims_part/config.mk $(SETUP)/setup.mk
# PART_VERILOG and TOP_VERILOG name fixed copies of the sources in place of the designs'
# lists, for trials.
PART_RTL := $(or $(PART_VERILOG),$(wildcard rtl/*.sv) designs/ims_part.json)

.PHONY: ims_part-synth ims_part-floorplan ims_part-place ims_part-cts ims_part-route ims_part-final ims_part-abstract
ims_part-synth: $(PART)/synth.done
ims_part-floorplan: $(PART)/floorplan.done
ims_part-place: $(PART)/place.done
ims_part-cts: $(PART)/cts.done
ims_part-route: $(PART)/route.done
ims_part-final: $(PART)/final.done
ims_part-abstract: $(PART)/abstract.done

$(PART)/synth.done: $(PART_RTL) $(PART_CONFIG) flow/ims_part/ims_part_func.sdc
	$(call orfs,ims_part,clean_synth,$(PART_VERILOG))
	$(call orfs,ims_part,synth,$(PART_VERILOG))
	python3 scripts/flow_cells.py $(PART_RESULTS)/1_2_yosys.v > $(PART)/synth_cells.txt
	touch $@

$(PART)/floorplan.done: $(PART)/synth.done flow/common/scan_swap.tcl $(wildcard flow/ims_part/*floorplan*.tcl) flow/ims_part/pdn.tcl
	$(call orfs,ims_part,clean_floorplan,$(PART_VERILOG))
	$(call orfs,ims_part,floorplan,$(PART_VERILOG))
	touch $@

$(PART)/place.done: $(PART)/floorplan.done flow/common/connect.tcl flow/common/post_place.tcl
	$(call orfs,ims_part,clean_place,$(PART_VERILOG))
	$(call orfs,ims_part,place,$(PART_VERILOG))
	ln -sf $(PART_RESULTS)/3_place.odb $(PART)/placed.odb
	$(call report,ims_part,3_place)
	touch $@

$(PART)/cts.done: $(PART)/place.done flow/common/post_cts.tcl
	$(call orfs,ims_part,clean_cts,$(PART_VERILOG))
	$(call orfs,ims_part,cts,$(PART_VERILOG))
	$(call report,ims_part,4_cts)
	touch $@

$(PART)/route.done: $(PART)/cts.done
	$(call orfs,ims_part,clean_route,$(PART_VERILOG))
	$(call orfs,ims_part,route,$(PART_VERILOG))
	$(call report,ims_part,5_route)
	touch $@

$(PART)/final.done: $(PART)/route.done
	$(call orfs,ims_part,finish,$(PART_VERILOG))
	touch $@

# Views of the placed partition for the top, one corner in each session, and from an SDC
# without the port driver, which write_timing_model would count into every arc.
$(PART)/abstract.done: $(PART)/place.done scripts/flow_abstract.tcl
	for corner in slow typical fast; do \
	  IMS_CORNER=$$corner IMS_ODB=$(PART_RESULTS)/3_place.odb IMS_OUT=$(PART)/views \
	  $(call env,ims_part) timeout 30m openroad -exit -no_splash -log $(PART)/abstract_$$corner.log \
	    scripts/flow_abstract.tcl || exit 1; \
	done
	touch $@

# TOP
TOP := $(BUILD)/ims
TOP_RESULTS := $(call results,ims)
TOP_CONFIG := flow/ims/config.mk $(SETUP)/setup.mk

.PHONY: ims-synth ims-floorplan ims-place ims-cts ims-route ims-final
ims-synth: $(TOP)/synth.done
ims-floorplan: $(TOP)/floorplan.done
ims-place: $(TOP)/place.done
ims-cts: $(TOP)/cts.done
ims-route: $(TOP)/route.done
ims-final: $(TOP)/final.done

# The top reads the partition's views as they stand; make ims_part-abstract renews them.
PART_VIEWS := $(addprefix $(PART)/views/ims_part,.lef _slow.lib _typical.lib _fast.lib)

$(PART_VIEWS):
	@echo "no partition views: run make ims_part-abstract first"; exit 1

$(TOP)/synth.done: $(or $(TOP_VERILOG),$(wildcard rtl/*.sv) design.json) $(TOP_CONFIG) flow/ims/ims_func.sdc $(PART_VIEWS)
	$(call orfs,ims,clean_synth,$(TOP_VERILOG))
	$(call orfs,ims,synth,$(TOP_VERILOG))
	python3 scripts/flow_cells.py $(TOP_RESULTS)/1_2_yosys.v > $(TOP)/synth_cells.txt
	touch $@

$(TOP)/floorplan.done: $(TOP)/synth.done flow/common/scan_swap.tcl $(wildcard flow/ims/*floorplan*.tcl) flow/ims/pdn.tcl
	$(call orfs,ims,clean_floorplan,$(TOP_VERILOG))
	$(call orfs,ims,floorplan,$(TOP_VERILOG))
	touch $@

$(TOP)/place.done: $(TOP)/floorplan.done flow/common/connect.tcl flow/common/post_place.tcl
	$(call orfs,ims,clean_place,$(TOP_VERILOG))
	$(call orfs,ims,place,$(TOP_VERILOG))
	ln -sf $(TOP_RESULTS)/3_place.odb $(TOP)/placed.odb
	$(call report,ims,3_place)
	touch $@

$(TOP)/cts.done: $(TOP)/place.done flow/common/post_cts.tcl
	$(call orfs,ims,clean_cts,$(TOP_VERILOG))
	$(call orfs,ims,cts,$(TOP_VERILOG))
	$(call report,ims,4_cts)
	touch $@

$(TOP)/route.done: $(TOP)/cts.done
	$(call orfs,ims,clean_route,$(TOP_VERILOG))
	$(call orfs,ims,route,$(TOP_VERILOG))
	$(call report,ims,5_route)
	touch $@

$(TOP)/final.done: $(TOP)/route.done
	$(call orfs,ims,finish,$(TOP_VERILOG))
	touch $@

# REPORTS AND CHECKS
# Runs an own script in a session with the level's libraries and settings, as ORFS would.
env = $(shell $(MAKE) --no-print-directory -s -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) FLOW_VARIANT=base IMS_SETUP=$(SETUP) \
  print-SLOW_LIB_FILES print-FAST_LIB_FILES print-TYPICAL_LIB_FILES print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER \
  print-IMS_PIN_LAYER_H print-IMS_PIN_LAYER_V print-IMS_SUPPLY_PIN_LAYER print-IMS_UTILIZATION print-MACRO_ROWS_HALO_X \
  print-IMS_CHANNEL print-IMS_SRAM_CHANNEL 2>/dev/null \
  | sed -n 's/^\([A-Z_]*\): \(.*\)/\1="\2"/p') IMS_SDC=$(CURDIR)/flow/$(1)/$(1)_func.sdc IMS_CELLS_TCL=$(SETUP)/cells.tcl \
  LAYER_PARASITICS_FILE=$(SETUP)/rc.tcl

report = IMS_ODB=$(call results,$(1))/$(2).odb $(call env,$(1)) \
  timeout 30m openroad -exit -no_splash -threads $(NUM_CORES) -log $(BUILD)/$(1)/$(2).report.log scripts/flow_report.tcl

# The gate runs in a folder of its own, so that it leaves the level's own databases alone.
CI := $(BUILD)/ci/ims_part
CI_PLACED := $(CI)/results/asap7/ims_part/base/3_place.odb

ci-flow: setup
	$(call orfs,ims_part,synth,$(PART_VERILOG),$(CI))
	$(call orfs,ims_part,place,$(PART_VERILOG),$(CI))
	IMS_ODB=$(CI_PLACED) $(call env,ims_part) \
	  timeout 30m openroad -exit -no_splash -log $(CI)/flow_check.log scripts/flow_check.tcl

check-floorplan:
	IMS_ODB=$(PART_RESULTS)/3_place.odb IMS_LEVEL=ims_part $(call env,ims_part) \
	  timeout 30m openroad -exit -no_splash -log $(PART)/check_floorplan.log scripts/check_floorplan.tcl
	IMS_ODB=$(TOP_RESULTS)/3_place.odb IMS_LEVEL=ims $(call env,ims) \
	  timeout 30m openroad -exit -no_splash -log $(TOP)/check_floorplan.log scripts/check_floorplan.tcl

# SIGN-OFF, EARLY
early:
	timeout 60m signoff run -j 2 signoff/ims_part.toml --early $(PART)/placed.odb --out $(BUILD)/signoff/ims_part.early
	timeout 60m signoff run -j 2 signoff/ims.toml --early $(TOP)/placed.odb --out $(BUILD)/signoff/ims.early

# CI
# The supply and floorplan checks need legal rows, so CI takes the partition through detailed
# placement. The top's views come from that database (in a clean checkout there are no others),
# and the top is held to its constraints on its synthesized netlist.
ci-abstract:
	for corner in slow typical fast; do \
	  IMS_CORNER=$$corner IMS_ODB=$(CI_PLACED) IMS_OUT=$(PART)/views \
	  $(call env,ims_part) timeout 30m openroad -exit -no_splash -log $(CI)/abstract_$$corner.log \
	    scripts/flow_abstract.tcl || exit 1; \
	done

ci-early: ci-abstract
	$(call orfs,ims,synth,$(TOP_VERILOG))
	timeout 60m signoff run -j 2 signoff/ims_part.toml --early $(CI_PLACED) --out $(BUILD)/signoff/ims_part.early
	timeout 60m signoff run -j 2 signoff/ims.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(BUILD)/signoff/ims.early

ci-check-floorplan:
	IMS_ODB=$(CI_PLACED) IMS_LEVEL=ims_part $(call env,ims_part) \
	  timeout 30m openroad -exit -no_splash -log $(CI)/check_floorplan.log scripts/check_floorplan.tcl
