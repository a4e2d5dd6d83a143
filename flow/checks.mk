# OWN CHECKS ON THE FINAL LAYOUTS
# Each check exits non-zero on a miss and when it can't run. Its whole log goes to build/checks,
# and only its own lines are printed. Flat timing and stage margins read what the last whole
# signoff run of each level left under build/signoff, so that run goes first.
CHECKS ?= $(BUILD)/checks
SIGNOFF_OUT ?= $(BUILD)/signoff
CHECK_THREADS ?= 4
LEVELS := ims_part ims
RCX_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

FINAL_CHECKS := check-flat-timing $(foreach check,utilization slvt rc margin,$(addprefix check-$(check)-,$(LEVELS)))
.PHONY: checks $(FINAL_CHECKS)

checks: $(FINAL_CHECKS)

# Runs a command with its output in the log $(1), then prints the check's own lines.
logged = mkdir -p $(dir $(1)); $(2) > $(1) 2>&1; status=$$?; grep -a '^check_' $(1); \
  [ $$status -eq 0 ] || echo "exit $$status, whole log in $(1)"; exit $$status

# The partition's Liberty lists, under names of their own beside the top's settings
part_libs = $(subst SLOW_LIB_FILES=,PART_SLOW_LIB_FILES=,$(subst FAST_LIB_FILES=,PART_FAST_LIB_FILES=,$(call env,ims_part)))

# FLAT TIMING
# One session for each mode and corner. All four run before the verdict.
check-flat-timing:
	@mkdir -p $(CHECKS)/flat; failed=0; \
	for mode in func shift; do for corner in slow fast; do \
	  ( $(call logged,$(CHECKS)/flat/flat_$${mode}_$${corner}.log, \
	    $(part_libs) $(call env,ims) IMS_MODE=$$mode IMS_CORNER=$$corner IMS_SDC=$(CURDIR)/flow/ims/ims_$$mode.sdc \
	    IMS_OUT=$(CHECKS)/flat IMS_TOP_RESULTS=$(TOP_RESULTS) IMS_PART_RESULTS=$(PART_RESULTS) \
	    IMS_TOP_SIGNOFF=$(SIGNOFF_OUT)/ims IMS_PART_SIGNOFF=$(SIGNOFF_OUT)/ims_part \
	    timeout 60m sta -threads $(CHECK_THREADS) -no_splash -exit scripts/check_flat_timing.tcl) ) || failed=1; \
	done; done; exit $$failed

# UTILIZATION, CHANNELS AND SLVT
$(addprefix check-utilization-,$(LEVELS)): check-utilization-%:
	@$(call logged,$(CHECKS)/$*/utilization.log, \
	  IMS_ODB=$($*_RESULTS)/6_final.odb IMS_LEVEL=$* $(call env,$*) \
	  timeout 30m openroad -exit -no_splash scripts/check_utilization.tcl)

$(addprefix check-slvt-,$(LEVELS)): check-slvt-%:
	@$(call logged,$(CHECKS)/$*/slvt.log, \
	  IMS_ODB=$($*_RESULTS)/6_final.odb IMS_LEVEL=$* $(call env,$*) \
	  timeout 30m openroad -exit -no_splash scripts/check_slvt.tcl)

# RC
# The router's database before the ECO, with the global router's guides that it keeps
$(addprefix check-rc-,$(LEVELS)): check-rc-%:
	@$(call logged,$(CHECKS)/$*/rc.log, \
	  IMS_ODB=$($*_RESULTS)/5_route_flow.odb IMS_LEVEL=$* IMS_OUT=$(CHECKS)/$* \
	  IMS_RCX_RULES=$(RCX_RULES) $(call env,$*) \
	  timeout 60m openroad -exit -no_splash -threads $(CHECK_THREADS) scripts/check_rc.tcl)

# STAGE MARGINS
# The stage reports are made afresh in the checks' own folder, with the current report script
# and table. Each level is held to its own setup margin, which its settings give.
$(addprefix check-margin-,$(LEVELS)): check-margin-%:
	@for stage in 4_cts 5_1_grt; do \
	  ( $(call logged,$(CHECKS)/$*/$$stage.report.log, \
	    IMS_ODB=$($*_RESULTS)/$$stage.odb $(call env,$*) \
	    timeout 30m openroad -exit -no_splash -threads $(CHECK_THREADS) scripts/flow_report.tcl) ) || exit 1; \
	done
	@$(call logged,$(CHECKS)/$*/margin.log, \
	  $(call env,$*) python3 scripts/check_stage_margin.py --level $* \
	  --report $(SIGNOFF_OUT)/$*/report.json --layout $($*_RESULTS)/6_final.odb \
	  $(CHECKS)/$*/4_cts.report.log $(CHECKS)/$*/5_1_grt.report.log)
