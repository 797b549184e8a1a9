# Revision ssa_960_m1: the output hold, kept as patches that apply to a copy of the sources.
# Include from the top-level Makefile.

M1_DIR := build/m1
M1_SRC := $(M1_DIR)/src
M1_STAMPS := $(M1_DIR)/stamps
M1_LOGS := $(M1_DIR)/logs

# sources and patches
# Patches apply in this order, and a missing one is skipped.
M1_FILES := $(shell find rtl model tb -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | sort) \
  tests/gen_cases.py design.json
M1_PATCHES := $(wildcard $(foreach part,rtl model tb cases,eco/m1/$(part).patch))

.DELETE_ON_ERROR:
.PHONY: m1-src m1-synth FORCE

m1-src: $(M1_SRC)/.patched
m1-synth: $(M1_DIR)/synth/1_2_yosys.v

# content stamps
# The names of the patches are part of the source stamp, so that adding or removing one
# also copies the sources again.
define m1_stamp
	@mkdir -p $(@D)
	@{ $(1); sha256sum $(filter-out FORCE,$^) $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(M1_STAMPS)/src: $(M1_FILES) $(M1_PATCHES) FORCE
	$(call m1_stamp,patch --version | head -1; echo "patches: $(M1_PATCHES)")

# patch runs without fuzz, so a hunk whose context has moved stops the build
$(M1_SRC)/.patched: $(M1_STAMPS)/src
	rm -rf $(M1_SRC)
	mkdir -p $(M1_SRC)
	cp --parents $(M1_FILES) $(M1_SRC)/
	@for file in $(M1_PATCHES); do \
	  echo "patch -p1 < $$file"; \
	  patch -p1 -N --fuzz=0 --no-backup-if-mismatch -r - -d $(M1_SRC) -i $(abspath $$file) || exit 1; \
	done
	touch $@

# synthesis
# run.sh and config.mk find the RTL and the SDC from their own place in the tree, so copies
# of both beside the patched RTL synthesize it with the project's settings unchanged.
M1_SYNTH_FLOW := flow/synth/config.mk flow/synth/run.sh constraints/ssa_func.sdc
M1_SYNTH_ROOT := $(M1_DIR)/synth_root

$(M1_STAMPS)/synth: $(M1_SYNTH_FLOW) $(M1_SRC)/.patched FORCE
	$(call m1_stamp,yosys -V,$(M1_SRC)/rtl/*.sv)

$(M1_DIR)/synth/1_2_yosys.v: $(M1_STAMPS)/synth
	rm -rf $(M1_DIR)/synth $(M1_SYNTH_ROOT)
	mkdir -p $(M1_SYNTH_ROOT) $(M1_LOGS)
	cp --parents $(M1_SYNTH_FLOW) $(M1_SYNTH_ROOT)/
	cp -r $(M1_SRC)/rtl $(M1_SYNTH_ROOT)/
	SYNTH_DIR=$(abspath $(M1_DIR)/synth) bash $(M1_SYNTH_ROOT)/flow/synth/run.sh > $(M1_LOGS)/1_synth.log 2>&1 \
	  || { tail -n 30 $(M1_LOGS)/1_synth.log; exit 1; }
	@test -s $@

FORCE:
