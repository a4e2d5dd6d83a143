FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := $(CURDIR)/build
SETUP := $(BUILD)/setup
NUM_CORES ?= 8
# The ECO stage's repair for each level; ECO_REPAIR on the command line sets both.
# 1 repairs setup, hold and slew and routes the change; vt swaps cells for faster Vt flavours of
# the same footprint only (for setup, and the drivers of pins over their slew limit), which need
# no new routing; 0 measures only; "vt 1" makes the swaps and then, on the swapped database and
# its own extraction, a round of full repair; "vt hold" such a round of hold repair alone, which
# inserts delay cells and routes them, but sizes no cell. The full repair's incremental detailed route
# stopped on DRT-1231 at a pin that it had not touched (run r10): its retry, which reroutes the
# nets of such pins, read the pins from the session's log, which is written only at the end of
# the session, and so found none. With that mended, the partition's repair round in run r14
# met DRT-1231 on one more SE pin in each round and routed in the third, but the two drivers
# that it had made stronger for slew (BUFx12f to BUFx16f, BUFx6f to BUFx8, with 27 and 17
# sinks) left 356 violations, 180 of them shorts, over 60 x 30 um around their nets, where the
# Vt round had left none. So the partition takes the Vt round alone. The top takes both rounds:
# after its Vt round, run rel3's top missed setup by 23.2 ps on a port path through two hold cells
# (the Vt round may not resize them) and hold by 3.6 ps on 12 endpoints, and kept one route
# violation, all of which the repair round is for; it has no slew pin to size.
# The partition takes a round of hold repair alone after its Vt round: in run rel6 hold under
# extraction read -2.3 ps before the ECO, and sign-off missed hold by 1.8 ps at FF after the Vt
# round, which inserts nothing. The hold round sizes no cell, so the two drivers of run r14
# stay as they are. On rel6's partition it inserted 40 cells, routed 2,367 nets again with no
# violation and read hold +5.0 ps (trial t38).
# The top takes a second full round after that, on a fresh extraction of the first's routed
# database: the first round's closing reading sees no wire on the nets that it changed, and run
# rel9's top read setup +1.2 ps there and missed by 0.26 ps at sign-off, on a path through the
# hold cells that the round had added. On rel9's routed top the second round read -0.3 ps, made
# one Vt swap and routed 252 nets again, and a fresh extraction then read setup +15.4 ps and
# hold +2.6 ps (trial t42). Each round after the first is a session on the last round's database
# and its own extraction, and takes the last round's violation report where it routed.
ims_part_ECO_REPAIR ?= vt hold
ims_ECO_REPAIR ?= vt 1 1
eco_mode = $(or $(ECO_REPAIR),$($(1)_ECO_REPAIR))
TIMEOUT ?= 5h

.PHONY: all setup signoff early ci-flow ci-place ci-flow-check check-floorplan ci-abstract ci-early \
  ci-early-ims_part ci-early-ims ci-check-floorplan FORCE
.DELETE_ON_ERROR:

all: ims-final

# SET-UP
setup: $(SETUP)/setup.mk

$(SETUP)/setup.mk: flow/setup/generate.py
	python3 flow/setup/generate.py --out $(SETUP)

-include $(SETUP)/setup.mk

# STAGES BY CONTENT
# Each stage depends on a sum of its inputs' content, which is rewritten only when the content
# changes, so that a checkout laid anew over an old build reruns nothing that is the same.
# Words in a second argument, such as the ECO's repair mode, enter the sum too.
define sum
@mkdir -p $(dir $@)
@{ echo $(sort $(1))$(if $(2), $(2)); cat $(sort $(1)); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# ORFS
# DONT_USE_CELLS goes on make's command line, since the platform overwrites it. Synthesis also
# bars the scan flops, which the flow swaps in itself and may then resize.
# ORFS runs one job at a time: its stage targets, such as do-finish and do-gds in one call, are
# not ordered for parallel make, and under make signoff's two jobs the GDS merge ran before the
# final DEF existed (run r12).
orfs = timeout $(TIMEOUT) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(or $(4),$(BUILD)/$(1)) FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) IMS_SETUP=$(SETUP) IMS_PART_VIEWS=$(PART_VIEWS_DIR) \
  DONT_USE_CELLS="$(filter-out $(if $(filter synth,$(2)),,SDF*),$(IMS_DONT_USE))" \
  $(if $(3),IMS_VERILOG="$(abspath $(3))") $(2)
results = $(BUILD)/$(1)/results/asap7/$(1)/base
route_drc = $(BUILD)/$(1)/reports/asap7/$(1)/base/5_route_drc.rpt

# REPORTS AND CHECKS
# Runs an own script in a session with the level's libraries and settings, as ORFS would.
env = $(shell $(MAKE) --no-print-directory -s -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) FLOW_VARIANT=base IMS_SETUP=$(SETUP) \
  IMS_PART_VIEWS=$(PART_VIEWS_DIR) \
  print-SLOW_LIB_FILES print-FAST_LIB_FILES print-TYPICAL_LIB_FILES print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER \
  print-IMS_PIN_LAYER_H print-IMS_PIN_LAYER_V print-IMS_PIN_TRACKS print-IMS_SUPPLY_PIN_LAYER print-IMS_UTILIZATION print-MACRO_ROWS_HALO_X \
  print-IMS_CHANNEL print-IMS_COLUMN_GAP print-IMS_UTILIZATION_TOLERANCE print-IMS_SRAM_CHANNEL print-MIN_CLK_ROUTING_LAYER print-FILL_CELLS \
  print-SETUP_SLACK_MARGIN print-HOLD_SLACK_MARGIN print-IMS_ECO_SETUP_MARGIN print-IMS_ECO_HOLD_MARGIN print-IMS_KEEPOUT_LAYER print-IMS_KEEPOUT_MARGIN print-IMS_PIN_SLEW 2>/dev/null \
  | sed -n 's/^\([A-Z_]*\): \(.*\)/\1="\2"/p') IMS_SDC=$(CURDIR)/flow/$(1)/$(1)_func.sdc IMS_CELLS_TCL=$(SETUP)/cells.tcl \
  LAYER_PARASITICS_FILE=$(SETUP)/rc.tcl

report = IMS_ODB=$(call results,$(1))/$(2).odb $(call env,$(1)) \
  timeout 30m openroad -exit -no_splash -threads $(NUM_CORES) -log $(BUILD)/$(1)/$(2).report.log scripts/flow_report.tcl

# LEVELS
# The partition's views for the top: the hand-off views of its final layout. PART_VIEWS_DIR
# may name others, such as views of a placed partition, to start the top early.
PART := $(BUILD)/ims_part
PART_RESULTS := $(call results,ims_part)
TOP := $(BUILD)/ims
TOP_RESULTS := $(call results,ims)
PART_VIEWS_DIR ?= $(PART)/handoff
PART_VIEW_FILES := $(addprefix $(PART_VIEWS_DIR)/ims_part,.lef _slow.lib _typical.lib _fast.lib)

# PART_VERILOG and TOP_VERILOG name fixed copies of the sources in place of the designs'
# lists, for trials. The partition's stages read only the files that its synthesis reads, so
# that a change to a module of the top alone leaves the partition's layout as it is.
ims_part_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/ims_part.json)
ims_part_SOURCES := $(or $(PART_VERILOG),$(ims_part_FILES) designs/ims_part.json)
ims_part_VERILOG := $(PART_VERILOG)
ims_part_SYNTH_EXTRA :=
ims_SOURCES := $(or $(TOP_VERILOG),$(wildcard rtl/*.sv) design.json)
ims_VERILOG := $(TOP_VERILOG)
ims_SYNTH_EXTRA := $(PART_VIEW_FILES)

# ORFS's own stage targets check dates back to the RTL, so each stage calls its do- target,
# which runs that stage alone.
# DETAIL_ONLY=1 runs the routing stage's detailed route again from its saved global route, for
# a new DETAILED_ROUTE_END_ITERATION.
DETAIL_STEPS := do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# One set of stage rules for each level. An ECO stage sits between routing and the final
# stage: it reads the router's database, kept as 5_route_flow.odb (at the top, that database
# with the port-register pads, 5_route_pads.odb), and writes 5_route.odb, from which ORFS makes
# the final layout.
ims_part_ECO_INPUT := 5_route_flow
ims_ECO_INPUT := 5_route_pads
define level
$(1)_DIR := $(BUILD)/$(1)
$(1)_RESULTS := $(call results,$(1))

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-eco $(1)-final $(1)-handoff
$(1)-synth: $(BUILD)/$(1)/synth.done
$(1)-floorplan: $(BUILD)/$(1)/floorplan.done
$(1)-place: $(BUILD)/$(1)/place.done
$(1)-cts: $(BUILD)/$(1)/cts.done
$(1)-route: $(BUILD)/$(1)/route.done
$(1)-eco: $(BUILD)/$(1)/eco.done
$(1)-final: $(BUILD)/$(1)/final.done
$(1)-handoff: $(BUILD)/$(1)/handoff.done

$(BUILD)/$(1)/synth.sum: FORCE
	$$(call sum,$$($(1)_SOURCES) flow/$(1)/config.mk flow/$(1)/$(1)_func.sdc $(SETUP)/setup.mk $(SETUP)/$(1).mk $$($(1)_SYNTH_EXTRA))
$(BUILD)/$(1)/floorplan.sum: FORCE
	$$(call sum,flow/common/scan_swap.tcl $(wildcard flow/$(1)/*floorplan*.tcl) flow/$(1)/pdn.tcl)
$(BUILD)/$(1)/place.sum: FORCE
	$$(call sum,$(addprefix flow/common/,connect.tcl post_global_place.tcl scan_stitch.tcl keepout.tcl post_place.tcl) flow/$(1)/config.mk)
$(BUILD)/$(1)/cts.sum: FORCE
	$$(call sum,$(addprefix flow/common/,pre_cts.tcl macro_clocks.tcl clock_leaves.tcl post_cts.tcl hold_cleanup.tcl useful_skew.tcl sram_hold.tcl) $(wildcard flow/$(1)/clock_tree.tcl) $(SETUP)/cells.tcl $(SETUP)/rc.tcl)
$(BUILD)/$(1)/route.sum: FORCE
	$$(call sum,flow/common/pre_global_route.tcl flow/common/post_global_route.tcl $(wildcard flow/$(1)/pre_global_route.tcl))
$(BUILD)/$(1)/eco.sum: FORCE
	$$(call sum,flow/common/eco.tcl flow/common/eco_extract.tcl flow/common/eco_swap.tcl,repair $$(call eco_mode,$(1)))
$(BUILD)/$(1)/handoff.sum: FORCE
	$$(call sum,scripts/flow_abstract.tcl scripts/scan_enable.tcl scripts/handoff_sdc.tcl flow/$(1)/$(1)_func.sdc flow/$(1)/$(1)_shift.sdc)

$(BUILD)/$(1)/synth.done: $(BUILD)/$(1)/synth.sum
	$$(call orfs,$(1),clean_synth,$$($(1)_VERILOG))
	$$(call orfs,$(1),synth,$$($(1)_VERILOG))
	python3 scripts/flow_cells.py $(call results,$(1))/1_2_yosys.v > $(BUILD)/$(1)/synth_cells.txt
	touch $$@

$(BUILD)/$(1)/floorplan.done: $(BUILD)/$(1)/synth.done $(BUILD)/$(1)/floorplan.sum
	$$(call orfs,$(1),clean_floorplan,$$($(1)_VERILOG))
	$$(call orfs,$(1),do-floorplan,$$($(1)_VERILOG))
	touch $$@

$(BUILD)/$(1)/place.done: $(BUILD)/$(1)/floorplan.done $(BUILD)/$(1)/place.sum
	$$(call orfs,$(1),clean_place,$$($(1)_VERILOG))
	$$(call orfs,$(1),do-place,$$($(1)_VERILOG))
	ln -sf $(call results,$(1))/3_place.odb $(BUILD)/$(1)/placed.odb
	$$(call report,$(1),3_place)
	touch $$@

$(BUILD)/$(1)/cts.done: $(BUILD)/$(1)/place.done $(BUILD)/$(1)/cts.sum
	$$(call orfs,$(1),clean_cts,$$($(1)_VERILOG))
	$$(call orfs,$(1),do-cts,$$($(1)_VERILOG))
	$$(call report,$(1),4_cts)
	touch $$@

$(BUILD)/$(1)/route.done: $(BUILD)/$(1)/cts.done $(BUILD)/$(1)/route.sum
	$$(if $(DETAIL_ONLY),,$$(call orfs,$(1),clean_route,$$($(1)_VERILOG)))
	$$(call orfs,$(1),$$(if $(DETAIL_ONLY),$(DETAIL_STEPS),do-route),$$($(1)_VERILOG))
	cp $(call results,$(1))/5_route.odb $(call results,$(1))/5_route_flow.odb
	$$(call report,$(1),5_1_grt)
	$$(call report,$(1),5_route_flow)
	touch $$@

$(BUILD)/$(1)/eco.done: $(BUILD)/$(1)/route.done $(BUILD)/$(1)/eco.sum
	rm -f $(call results,$(1))/5_route_drc.rpt
	IMS_ECO_IN=$(call results,$(1))/$($(1)_ECO_INPUT).odb IMS_ECO_SPEF=$(BUILD)/$(1)/eco_before.spef \
	  IMS_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  timeout 1h openroad -exit -no_splash -threads $(NUM_CORES) \
	  -log $(BUILD)/$(1)/eco_extract.log flow/common/eco_extract.tcl
	IMS_ECO_IN=$(call results,$(1))/$($(1)_ECO_INPUT).odb IMS_ECO_OUT=$(call results,$(1))/5_route.odb \
	  IMS_ECO_SPEF=$(BUILD)/$(1)/eco_before.spef \
	  IMS_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules IMS_ECO_REPAIR=$$(firstword $$(call eco_mode,$(1))) \
	  IMS_ECO_DRC=$(call route_drc,$(1)) \
	  $$(call env,$(1)) timeout 3h openroad -exit -no_splash -threads $(NUM_CORES) \
	  -log $(BUILD)/$(1)/eco.log flow/common/eco.tcl
	$$(if $$(filter vt,$$(call eco_mode,$(1))),IMS_ECO_IN=$(call results,$(1))/$($(1)_ECO_INPUT).odb \
	  IMS_ECO_OUT=$(call results,$(1))/5_route.odb \
	  timeout 1h openroad -exit -no_splash -log $(BUILD)/$(1)/eco_swap.log flow/common/eco_swap.tcl)
	$$(if $$(filter vt,$$(firstword $$(call eco_mode,$(1)))),round=1; \
	for mode in $$(wordlist 2,9,$$(call eco_mode,$(1))); do \
	  round=$$$$((round + 1)); \
	  if [ $$$$round = 2 ]; then tag=vt; log=eco_repair; else tag=round$$$$round; log=eco_repair_$$$$round; fi; \
	  drc=$(call route_drc,$(1)); \
	  if [ -f $(call results,$(1))/5_route_drc.rpt ]; then \
	    drc=$(call results,$(1))/5_route_$$$${tag}_drc.rpt; cp $(call results,$(1))/5_route_drc.rpt $$$$drc; \
	  fi; \
	  cp $(call results,$(1))/5_route.odb $(call results,$(1))/5_route_$$$$tag.odb && \
	  IMS_ECO_IN=$(call results,$(1))/5_route_$$$$tag.odb IMS_ECO_SPEF=$(BUILD)/$(1)/eco_$$$$tag.spef \
	  IMS_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  timeout 1h openroad -exit -no_splash -threads $(NUM_CORES) \
	  -log $(BUILD)/$(1)/eco_$$$${tag}_extract.log flow/common/eco_extract.tcl && \
	  IMS_ECO_IN=$(call results,$(1))/5_route_$$$$tag.odb IMS_ECO_OUT=$(call results,$(1))/5_route.odb \
	  IMS_ECO_SPEF=$(BUILD)/$(1)/eco_$$$$tag.spef \
	  IMS_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules IMS_ECO_REPAIR=$$$$mode \
	  IMS_ECO_DRC=$$$$drc \
	  $$(call env,$(1)) timeout 3h openroad -exit -no_splash -threads $(NUM_CORES) \
	  -log $(BUILD)/$(1)/$$$$log.log flow/common/eco.tcl || exit 1; \
	done)
	touch $$@

$(BUILD)/$(1)/final.done: $(BUILD)/$(1)/eco.done
	$$(call orfs,$(1),do-finish do-gds,$$($(1)_VERILOG))
	$$(call report,$(1),6_final)
	touch $$@

# Hand-off: LEF, Liberty for each mode and corner (one a session), the SDC of each mode with
# the final layout's reference pins, netlist, SPEF and GDS. The partition's shift models are
# written first, since the top's shift models read them.
$(BUILD)/$(1)/handoff.done: $(BUILD)/$(1)/final.done $(BUILD)/$(1)/handoff.sum
	mkdir -p $(BUILD)/$(1)/handoff
	for mode in func shift; do \
	  for corner in slow typical fast; do \
	    IMS_MODE=$$$$mode IMS_CORNER=$$$$corner IMS_ODB=$(call results,$(1))/6_final.odb \
	    IMS_SPEF=$(call results,$(1))/6_final.spef IMS_OUT=$(BUILD)/$(1)/handoff $$(call env,$(1)) \
	    IMS_SDC=$(CURDIR)/flow/$(1)/$(1)_$$$$mode.sdc timeout 30m openroad -exit -no_splash -threads $(NUM_CORES) \
	      -log $(BUILD)/$(1)/handoff_$$$${mode}_$$$$corner.log scripts/flow_abstract.tcl || exit 1; \
	  done; \
	  IMS_MODE=$$$$mode IMS_ODB=$(call results,$(1))/6_final.odb IMS_SPEF=$(call results,$(1))/6_final.spef \
	  IMS_OUT=$(BUILD)/$(1)/handoff $$(call env,$(1)) IMS_SDC=$(CURDIR)/flow/$(1)/$(1)_$$$$mode.sdc \
	  timeout 30m openroad -exit -no_splash -threads $(NUM_CORES) -log $(BUILD)/$(1)/handoff_$$$${mode}_sdc.log \
	    scripts/handoff_sdc.tcl || exit 1; \
	done
	cp $(addprefix $(call results,$(1))/6_final,.v .spef .sdc .gds) $(BUILD)/$(1)/handoff/
	touch $$@
endef

$(eval $(call level,ims_part))
$(eval $(call level,ims))

# PORT-REGISTER PADS (top only)
# Between the top's detailed route and its ECO, flow/ims/eco_port_pads.tcl pads the zones of the
# port-register branch that the routed, extracted top shows early (run rel8's sign-off read
# 49.5 ps of port-register skew against 47.3 ps). It reads the router's database and writes
# 5_route_pads.odb, which the ECO reads, so that the ECO repairs the hold that a pad takes from
# the paths into its zone.
.PHONY: ims-pads
ims-pads: $(TOP)/pads.done
$(TOP)/pads.sum: FORCE
	$(call sum,flow/ims/eco_port_pads.tcl flow/common/eco_extract.tcl)
# Each round is a session on the last round's database and extraction; the rounds end when one
# pads no zone, three at most.
PADS_ROUNDS := 1 2 3
$(TOP)/pads.done: $(TOP)/route.done $(TOP)/pads.sum
	IMS_ECO_IN=$(TOP_RESULTS)/5_route_flow.odb IMS_ECO_SPEF=$(TOP)/pads_before.spef \
	  IMS_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  timeout 1h openroad -exit -no_splash -threads $(NUM_CORES) \
	  -log $(TOP)/pads_extract.log flow/common/eco_extract.tcl
	in=$(TOP_RESULTS)/5_route_flow.odb; spef=$(TOP)/pads_before.spef; \
	for round in $(PADS_ROUNDS); do \
	  out=$(TOP_RESULTS)/5_route_pads_$$round.odb; \
	  IMS_ECO_IN=$$in IMS_ECO_OUT=$$out IMS_ECO_SPEF=$$spef IMS_PADS_ROUND=$$round IMS_FLOW=1 \
	    IMS_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	    $(call env,ims) timeout 3h openroad -exit -no_splash -threads $(NUM_CORES) \
	    -log $(TOP)/pads_$$round.log flow/ims/eco_port_pads.tcl || exit 1; \
	  if [ -f $$out.unchanged ]; then break; fi; \
	  in=$$out; spef=$${out%.odb}.spef; \
	done; \
	cp $$in $(TOP_RESULTS)/5_route_pads.odb
	touch $@
$(TOP)/eco.done: $(TOP)/pads.done

# HAND-OFF
# Both levels' views and the flow set-up that built them, in one folder.
HANDOFF := $(BUILD)/handoff
.PHONY: handoff

handoff: ims_part-handoff ims-handoff $(SETUP)/setup.mk
	scripts/handoff_collect.sh $(BUILD) $(HANDOFF)

# The top's shift models read the partition's.
$(TOP)/handoff.done: $(PART)/handoff.done

# The top waits for the partition's views, which the partition's hand-off stage makes.
$(TOP)/synth.sum: $(PART_VIEW_FILES)
$(PART)/handoff/ims_part%: $(PART)/handoff.done ;

# Views of the partition after its clock tree, to start the top before the partition is routed:
# make ims-final PART_VIEWS_DIR=build/ims_part/cts_views. A placed partition's view has no tree
# behind its clock pin (1.9 pF and 9.4 ns there), which no top can balance.
.PHONY: ims_part-cts-views
ims_part-cts-views: $(PART)/cts_views.done

$(PART)/cts_views.done: $(PART)/cts.done $(PART)/handoff.sum
	for corner in slow typical fast; do \
	  IMS_CORNER=$$corner IMS_ODB=$(PART_RESULTS)/4_cts.odb IMS_TREE=1 IMS_OUT=$(PART)/cts_views \
	  $(call env,ims_part) timeout 30m openroad -exit -no_splash -log $(PART)/cts_views_$$corner.log \
	    scripts/flow_abstract.tcl || exit 1; \
	done
	touch $@

# SIGN-OFF
# Both levels from their final layouts, in both modes, then the project's own scripts. The
# partition's signoff run starts once its hand-off views are written, beside the top's flow; the
# top's run follows both, since its supply and level checks read the partition's report. The
# four-state reset simulation and the scan shift through every chain need only the final
# netlists, so they run beside the top's signoff run. The own checks come last, since flat
# timing and stage margins read the signoff runs' extractions. The hand-off folder with the flow
# set-up is collected last, with the correlation logs of those checks. Every part runs, and the target
# fails if any part failed. A failed flow stage stops it. The runs write their figures to
# runs/signoff.csv, which is committed as the record of the release.
SIGNOFF_STATUS := $(BUILD)/signoff_status
.PHONY: signoff-levels signoff-ims_part signoff-ims signoff-sims

signoff:
	rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory -j3 signoff-levels signoff-sims
	status=0; \
	for part in ims_part ims reset_sim scan_shift; do \
	  code=$$(cat $(SIGNOFF_STATUS)/$$part 2>/dev/null); \
	  echo "signoff, $$part: exit $${code:-missing}"; [ "$$code" = 0 ] || status=1; \
	done; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

signoff-levels: signoff-ims_part signoff-ims

signoff-ims_part: ims_part-handoff
	timeout 6h signoff run -j 4 --record signoff/ims_part.toml; echo $$? > $(SIGNOFF_STATUS)/ims_part

# The partition's run has ended by then, so the top's takes eight jobs.
signoff-ims: ims-handoff signoff-ims_part
	timeout 8h signoff run -j 8 --record signoff/ims.toml; echo $$? > $(SIGNOFF_STATUS)/ims

signoff-sims: ims-handoff ims_part-handoff
	scripts/reset_sim.sh; echo $$? > $(SIGNOFF_STATUS)/reset_sim
	scripts/scan_shift.sh; echo $$? > $(SIGNOFF_STATUS)/scan_shift


# The gate runs in a folder of its own, so that it leaves the level's own databases alone.
CI := $(BUILD)/ci/ims_part
CI_PLACED := $(CI)/results/asap7/ims_part/base/3_place.odb

# CI places the partition (ci-place) and then runs the gate (ci-flow-check) beside the early and
# floorplan checks. ci-flow runs both in turn.
ci-flow: ci-place
	$(MAKE) --no-print-directory ci-flow-check

ci-place: setup
	$(call orfs,ims_part,synth,$(PART_VERILOG),$(CI))
	$(call orfs,ims_part,place,$(PART_VERILOG),$(CI))

ci-flow-check:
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
# and the top is held to its constraints on its synthesized netlist. The views' corners run side by
# side, each in a session of its own.
ci-abstract:
	pids=; for corner in slow typical fast; do \
	  IMS_CORNER=$$corner IMS_ODB=$(CI_PLACED) IMS_OUT=$(CI)/views \
	  $(call env,ims_part) timeout 30m openroad -exit -no_splash -log $(CI)/abstract_$$corner.log \
	    scripts/flow_abstract.tcl & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status

# The partition's early run needs only the placed database, so under make -j 2 it runs beside
# the top's views, synthesis and early run.
ci-early: ci-early-ims_part ci-early-ims

ci-early-ims_part:
	timeout 60m signoff run -j 2 signoff/ims_part.toml --early $(CI_PLACED) --out $(BUILD)/signoff/ims_part.early

ci-early-ims: PART_VIEWS_DIR = $(CI)/views
ci-early-ims: ci-abstract
	$(call orfs,ims,synth,$(TOP_VERILOG))
	timeout 60m signoff run -j 2 signoff/ims.toml --early $(TOP_RESULTS)/1_2_yosys.v -D part_views=$(patsubst $(CURDIR)/%,%,$(CI)/views) \
	  --out $(BUILD)/signoff/ims.early

ci-check-floorplan:
	IMS_ODB=$(CI_PLACED) IMS_LEVEL=ims_part $(call env,ims_part) \
	  timeout 30m openroad -exit -no_splash -log $(CI)/check_floorplan.log scripts/check_floorplan.tcl

-include flow/checks.mk
