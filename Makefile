SHELL := /bin/bash
BUILD_DIR := build/ssa
SIGNOFF_OUT := build/signoff
PYTHON ?= python3

.PHONY: all test model cases unit four-state scan-shift function early check-floorplan-test synth signoff clean

all: place

# synthesis
# The netlist is remade when the content of the RTL, the synthesis settings or the SDC
# changes, not their dates.
SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) flow/synth/config.mk flow/synth/run.sh constraints/ssa_func.sdc
SYNTH_NETLIST := $(BUILD_DIR)/synth/1_2_yosys.v

$(BUILD_DIR)/stamps/1_synth: $(SYNTH_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ yosys -V; sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(SYNTH_NETLIST): $(BUILD_DIR)/stamps/1_synth
	rm -rf $(BUILD_DIR)/synth
	bash flow/synth/run.sh > $(BUILD_DIR)/stamps/1_synth.log 2>&1 || { tail -n 30 $(BUILD_DIR)/stamps/1_synth.log; exit 1; }

synth: $(SYNTH_NETLIST)

NETLIST := $(SYNTH_NETLIST)
SDC := constraints/ssa_func.sdc
include flow/stages.mk
include flow/backend.mk

# functional checks
model:
	$(PYTHON) -m pytest -p no:cacheprovider -q model

cases:
	$(PYTHON) tests/gen_cases.py --check

unit:
	@for script in tests/unit/*/run.sh; do echo "== $$script"; bash $$script || exit 1; done

# no control output is unknown after reset, in Icarus with every flop starting at X
four-state:
	bash scripts/four_state_sim.sh

# every chain shifts its length with the right polarity, and a copy with swapped inputs fails
scan-shift: $(BUILD_DIR)/4_place.odb
	bash tests/scan_shift/run.sh

function:
	signoff run signoff/ssa.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function -j 8

# constraints and taps on the placed database
early: $(BUILD_DIR)/4_place.odb
	signoff run signoff/ssa.toml --early $(BUILD_DIR)/4_place.odb --out $(SIGNOFF_OUT)/early -j 8

# the floorplan check passes the placed design and fails a copy with narrowed M7 bands
check-floorplan-test: $(BUILD_DIR)/4_place.odb
	DB=$(BUILD_DIR)/4_place.odb NETLIST=$(NETLIST) bash tests/floorplan_check/run.sh

test: model cases unit four-state function place check-floorplan check-floorplan-test early

clean:
	rm -rf $(BUILD_DIR) $(SIGNOFF_OUT)

FORCE:
