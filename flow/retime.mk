RETIME_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(RETIME_ROOT)/tools/tools.mk
include $(RETIME_ROOT)/flow/grades.mk

# SETTINGS
# Release 1.2's routed slice and compact top with its slice views, timed against a grade's constraints.
RETIME_GRADE ?= ghz
RETIME_SLICE_RESULTS ?= $(RETIME_ROOT)/build/flow-slice/results/asap7/tsd_slice/base
RETIME_TOP_RESULTS ?= $(RETIME_ROOT)/build/flow-top/results/asap7/tsd_top/compact
RETIME_SLICE_VIEWS ?= $(RETIME_ROOT)/build/views
RETIME_DIR ?= $(RETIME_ROOT)/build/retime
RETIME_LEVELS ?= slice top flat
RETIME_CORNERS ?= slow fast
RETIME_THREADS ?= 4
RETIME_OPENROAD ?= $(OPENROAD_EXE)
RETIME_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLOW_HOME ?= /opt/orfs/flow

RETIME_RUNS = $(foreach level,$(RETIME_LEVELS),$(foreach corner,$(RETIME_CORNERS),$(RETIME_DIR)/$(level)_$(corner).csv))
RETIME_INPUTS = $(addprefix $(RETIME_SLICE_RESULTS)/,6_final.v 6_final.spef) \
  $(addprefix $(RETIME_TOP_RESULTS)/,6_final.v 6_final.spef) \
  $(addprefix $(RETIME_SLICE_VIEWS)/,tsd_slice.lef tsd_slice_slow.lib tsd_slice_fast.lib) \
  $(RETIME_ROOT)/constraints/tsd_slice.sdc $(RETIME_ROOT)/constraints/tsd_top.sdc \
  $(RETIME_ROOT)/scripts/retime.tcl $(RETIME_ROOT)/scripts/endpoint_classes.py

# The top-level Makefile exports the settings of its own grade, so every session names the grade's here.
RETIME_ENV = $(call grade_env,$(RETIME_GRADE)) SIGNOFF_MODE=func PLATFORM_DIR=$(RETIME_PLATFORM) \
  RETIME_SLICE_RESULTS=$(RETIME_SLICE_RESULTS) RETIME_TOP_RESULTS=$(RETIME_TOP_RESULTS) \
  RETIME_SLICE_VIEWS=$(RETIME_SLICE_VIEWS) RETIME_DIR=$(RETIME_DIR)

.PHONY: ghz-retime ghz-retime-bad-input

# RE-TIMING
# One level and corner a session, setup at slow and hold at fast. make -j2 runs two sessions at once.
ghz-retime: $(RETIME_RUNS)
	python3 $(RETIME_ROOT)/scripts/endpoint_classes.py $^ --table $(RETIME_DIR)/classes.csv > $(RETIME_DIR)/classes.txt
	cat $(RETIME_DIR)/classes.txt

$(RETIME_RUNS): $(RETIME_DIR)/%.csv: $(RETIME_INPUTS)
	mkdir -p $(RETIME_DIR)
	env $(RETIME_ENV) RETIME_LEVEL=$(firstword $(subst _, ,$*)) RETIME_CORNER=$(lastword $(subst _, ,$*)) \
	  $(RETIME_OPENROAD) -exit -no_init -threads $(RETIME_THREADS) $(RETIME_ROOT)/scripts/retime.tcl \
	  > $(RETIME_DIR)/$*.log 2>&1 || { rm -f $@; tail -n 5 $(RETIME_DIR)/$*.log; exit 1; }
	grep -h '^retime:' $(RETIME_DIR)/$*.log

# Seen to fail: one line of the slice's setup list is cut after its endpoint, and the classifier must
# stop at that line.
RETIME_BAD_DIR ?= $(RETIME_DIR)/bad_input
ghz-retime-bad-input: $(RETIME_DIR)/slice_slow.csv
	mkdir -p $(RETIME_BAD_DIR)
	awk -F, 'NR == 3 { print $$1 "," $$2 "," $$3 "," $$4; next } { print }' $< > $(RETIME_BAD_DIR)/slice_slow.csv
	! python3 $(RETIME_ROOT)/scripts/endpoint_classes.py $(RETIME_BAD_DIR)/slice_slow.csv > $(RETIME_BAD_DIR)/classes.log 2>&1
	cat $(RETIME_BAD_DIR)/classes.log
	grep -q 'slice_slow.csv:3: cannot parse' $(RETIME_BAD_DIR)/classes.log
