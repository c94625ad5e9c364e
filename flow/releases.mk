# RELEASE 1.2
# make rebuilds release 1.2's slice and compact top from the same scripts (make slice-final, make
# top-final TOP_VARIANT=compact). Their routed DEFs must equal the released ones byte for byte (SHA-256
# of release 1.2's DEFs, commit 598fc94). A missing DEF fails the comparison. Both run at commit beaf435.
# Later commits change the slice's netlist and the constraints, so make signoff and CI do not run them.
RELEASE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
RELEASE_SLICE_RESULTS = $(SLICE_WORK)/results/asap7/tsd_slice/base
RELEASE_COMPACT_RESULTS = $(TOP_WORK)/results/asap7/tsd_top/compact
RELEASE_DAMAGED = $(BUILD)/release-1.2-damaged

.PHONY: release-1.2 release-1.2-damaged

release-1.2:
	cd $(RELEASE_SLICE_RESULTS) && sha256sum --check $(RELEASE_DIR)/release-1.2-slice-def.sha256
	cd $(RELEASE_COMPACT_RESULTS) && sha256sum --check $(RELEASE_DIR)/release-1.2-compact-def.sha256

# Each comparison on a copy of its DEF whose first placed cell has another x. Both must fail, and this
# target passes only if they do.
release-1.2-damaged:
	mkdir -p $(RELEASE_DAMAGED)/slice $(RELEASE_DAMAGED)/compact
	for level in slice compact; do \
	  results=$$(test $$level = slice && echo $(RELEASE_SLICE_RESULTS) || echo $(RELEASE_COMPACT_RESULTS)); \
	  sed '0,/ + PLACED ( \([0-9]*\) /s// + PLACED ( \1054 /' $$results/6_final.def > $(RELEASE_DAMAGED)/$$level/6_final.def; \
	  ! cmp -s $$results/6_final.def $(RELEASE_DAMAGED)/$$level/6_final.def || exit 1; \
	  if (cd $(RELEASE_DAMAGED)/$$level && sha256sum --check $(RELEASE_DIR)/release-1.2-$$level-def.sha256); then \
	    echo "release-1.2-damaged: the $$level's damaged DEF passed"; exit 1; fi; \
	  echo "release-1.2-damaged: the $$level's damaged DEF failed, as it must"; \
	done
