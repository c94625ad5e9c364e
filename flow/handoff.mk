HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# HAND-OFF CONSTRAINTS
# A stand-alone SDC of each level, mode and corner, written from the routed
# database with that corner loaded, and its read-back: each level, mode and
# corner timed once with the project's SDC as sign-off reads it and once with
# the hand-off SDC alone, port by port. The sessions run one after the other.
HANDOFF_SDC_THREADS ?= 4
HANDOFF_SDC_CHECK_DIR ?= $(HANDOFF_ROOT)/build/handoff-sdc
HANDOFF_SDC_MODES = func shift
HANDOFF_SDC_CORNERS = slow fast
HANDOFF_SDC_FILES = $(foreach level,tsd_top tsd_slice,$(foreach mode,$(HANDOFF_SDC_MODES),\
  $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_DIR)/$(level)/$(level)_$(mode)_$(corner).sdc)))
HANDOFF_SDC_SESSION = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 HANDOFF_SLICE_VIEWS=$(TOP_VIEWS_DIR)
handoff_results = $(if $(filter tsd_top,$(1)),$(TOP_RESULTS),$(SLICE_RESULTS))

.PHONY: handoff-sdc check-handoff-sdc check-handoff-sdc-case check-handoff-sdc-damaged

handoff-sdc: $(HANDOFF_SDC_FILES)

# $(call handoff_sdc,LEVEL,MODE_CORNER,OUTPUT)
define handoff_sdc
	mkdir -p $(dir $(3)) $(HANDOFF_SDC_CHECK_DIR)
	$(HANDOFF_SDC_SESSION) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(word 1,$(subst _, ,$(2))) \
	  HANDOFF_CORNERS=$(word 2,$(subst _, ,$(2))) \
	  HANDOFF_RESULTS=$(call handoff_results,$(1)) HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/$(1).sdc HANDOFF_OUT=$(3) \
	  $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_SDC_THREADS) $(HANDOFF_ROOT)/scripts/handoff_sdc.tcl \
	  > $(HANDOFF_SDC_CHECK_DIR)/write_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(HANDOFF_SDC_CHECK_DIR)/write_$(1)_$(2).log; rm -f $(3); exit 1; }
	python3 $(HANDOFF_ROOT)/scripts/compare_port_slack.py lint $(3) || { rm -f $(3); exit 1; }
endef

HANDOFF_SDC_SCRIPTS = $(HANDOFF_ROOT)/scripts/handoff_sdc.tcl $(HANDOFF_ROOT)/scripts/routed_timing.tcl

$(HANDOFF_DIR)/tsd_top/tsd_top_%.sdc: $(HANDOFF_ROOT)/constraints/tsd_top.sdc $(TOP_RESULTS)/6_final.odb \
  $(TOP_RESULTS)/6_final.spef $(HANDOFF_SDC_SCRIPTS)
	$(call handoff_sdc,tsd_top,$*,$@)

$(HANDOFF_DIR)/tsd_slice/tsd_slice_%.sdc: $(HANDOFF_ROOT)/constraints/tsd_slice.sdc $(SLICE_RESULTS)/6_final.odb \
  $(SLICE_RESULTS)/6_final.spef $(HANDOFF_SDC_SCRIPTS)
	$(call handoff_sdc,tsd_slice,$*,$@)

# One case: a level, mode and corner, timed with each SDC in a session of
# its own, and the two tables compared.
HANDOFF_CASE_LEVEL ?= tsd_slice
HANDOFF_CASE_MODE ?= func
HANDOFF_CASE_CORNER ?= slow
HANDOFF_CASE_SDC ?= $(HANDOFF_DIR)/$(HANDOFF_CASE_LEVEL)/$(HANDOFF_CASE_LEVEL)_$(HANDOFF_CASE_MODE)_$(HANDOFF_CASE_CORNER).sdc
HANDOFF_CASE_DIR ?= $(HANDOFF_SDC_CHECK_DIR)
HANDOFF_CASE = $(HANDOFF_CASE_DIR)/$(HANDOFF_CASE_LEVEL)_$(HANDOFF_CASE_MODE)_$(HANDOFF_CASE_CORNER)

# $(call handoff_slack,KIND,SDC)
define handoff_slack
	$(HANDOFF_SDC_SESSION) HANDOFF_LEVEL=$(HANDOFF_CASE_LEVEL) HANDOFF_MODE=$(HANDOFF_CASE_MODE) \
	  HANDOFF_CORNERS=$(HANDOFF_CASE_CORNER) HANDOFF_RESULTS=$(call handoff_results,$(HANDOFF_CASE_LEVEL)) \
	  HANDOFF_CHECK_KIND=$(1) HANDOFF_CHECK_SDC=$(2) HANDOFF_CHECK_TABLE=$(HANDOFF_CASE)_$(1).tsv \
	  $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_SDC_THREADS) $(HANDOFF_ROOT)/scripts/check_handoff_sdc.tcl \
	  > $(HANDOFF_CASE)_$(1).log 2>&1 || { tail -5 $(HANDOFF_CASE)_$(1).log; exit 1; }
	grep -h '^check_handoff_sdc' $(HANDOFF_CASE)_$(1).log
endef

check-handoff-sdc-case:
	mkdir -p $(HANDOFF_CASE_DIR)
	rm -f $(HANDOFF_CASE)_project.tsv $(HANDOFF_CASE)_handoff.tsv
	python3 $(HANDOFF_ROOT)/scripts/compare_port_slack.py lint $(HANDOFF_CASE_SDC)
	$(call handoff_slack,project,$(HANDOFF_ROOT)/constraints/$(HANDOFF_CASE_LEVEL).sdc)
	$(call handoff_slack,handoff,$(HANDOFF_CASE_SDC))
	python3 $(HANDOFF_ROOT)/scripts/compare_port_slack.py compare \
	  --label "$(HANDOFF_CASE_LEVEL) $(HANDOFF_CASE_MODE) $(HANDOFF_CASE_CORNER)" \
	  $(HANDOFF_CASE)_project.tsv $(HANDOFF_CASE)_handoff.tsv

# Every case runs, and the target fails after the last if any failed.
check-handoff-sdc: $(HANDOFF_SDC_FILES)
	mkdir -p $(HANDOFF_SDC_CHECK_DIR)
	status=0; for level in tsd_top tsd_slice; do for mode in $(HANDOFF_SDC_MODES); do \
	  for corner in $(HANDOFF_SDC_CORNERS); do \
	    $(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/Makefile check-handoff-sdc-case HANDOFF_CASE_LEVEL=$$level \
	      HANDOFF_CASE_MODE=$$mode HANDOFF_CASE_CORNER=$$corner > $(HANDOFF_SDC_CHECK_DIR)/$${level}_$${mode}_$$corner.out 2>&1 \
	      || status=1; \
	    grep -h '^check_handoff_sdc\|^compare_port_slack' $(HANDOFF_SDC_CHECK_DIR)/$${level}_$${mode}_$$corner.out; \
	  done; done; done; exit $$status

# The read-back must fail on a hand-off SDC whose first 800 ps budget of the
# slice is 805 ps. This target is expected to fail.
HANDOFF_SDC_DAMAGE ?= 0,/-max 800 /s//-max 805 /

check-handoff-sdc-damaged: $(HANDOFF_DIR)/tsd_slice/tsd_slice_func_slow.sdc
	mkdir -p $(HANDOFF_SDC_CHECK_DIR)/damaged
	sed '$(HANDOFF_SDC_DAMAGE)' $< > $(HANDOFF_SDC_CHECK_DIR)/damaged/tsd_slice_func_slow.sdc
	! cmp -s $< $(HANDOFF_SDC_CHECK_DIR)/damaged/tsd_slice_func_slow.sdc
	$(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/Makefile check-handoff-sdc-case HANDOFF_CASE_LEVEL=tsd_slice \
	  HANDOFF_CASE_MODE=func HANDOFF_CASE_CORNER=slow HANDOFF_CASE_SDC=$(HANDOFF_SDC_CHECK_DIR)/damaged/tsd_slice_func_slow.sdc \
	  HANDOFF_CASE_DIR=$(HANDOFF_SDC_CHECK_DIR)/damaged
