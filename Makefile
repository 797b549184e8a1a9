SHELL := /bin/bash
BUILD_DIR := build/ssa
SIGNOFF_OUT := build/signoff
# extra flags of the full signoff runs, for example --record or --release
SIGNOFF_FLAGS ?=
PYTHON ?= python3

.PHONY: all test test-steps model cases unit four-state scan-shift function early check-floorplan-test synth signoff clean \
  signoff-base signoff-960 revision-960 own-checks-960 pin-table \
  own-checks check-final slvt clock-tree scan-shift-final check-tests clock-check-test slvt-check-test \
  overview-image-test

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
include flow/views.mk
include flow/eco960.mk
include eco/m1/m1.mk
include eco/m1/layout.mk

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

# sign-off of the three revisions
# The signoff command runs every check of each configuration. The project's own checks cover
# the targets that it does not measure. The signoff run and own checks of a revision go beside
# the build of the next revision, two jobs at a time (flow/signoff.mk). Every part always runs,
# the state of each revision is printed at the end, and any failure fails the target.
include flow/signoff.mk

signoff:
	$(call signoff_revisions,ssa ssa_960 ssa_960_m1,revision-m1 revision-960,SIGNOFF_CHAINS=1)

# the 960 MHz revision: ECO rounds on the routed 928 MHz database, final stage and views
REVISION_960_ENV := CLK_CORE_PERIOD=$(ECO960_PERIOD)

# The rounds start once the 928 MHz revision is complete, which their rules do not rebuild.
$(ECO960_STAMPS)/eco_0_spef: | $(BUILD_DIR)/6_final.gds

revision-960: $(ECO960_DIR)/6_final.gds
	$(REVISION_960_ENV) $(MAKE) --no-print-directory -f flow/views.mk BUILD_DIR=$(ECO960_DIR) views

# The metal change of ssa_960_m1 starts once the 960 MHz revision and its views are complete,
# which its rules do not rebuild either.
$(M1_LAYOUT_STAMPS)/metal: | revision-960

# one revision, its signoff run beside its own checks
signoff-base:
	$(call signoff_revisions,ssa)

signoff-960:
	$(call signoff_revisions,ssa_960)

own-checks:
	@failed=""; \
	for check in four-state check-final slvt clock-tree scan-shift-final check-views check-tests; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# The same layout checks run on the 960 MHz database at its own clock, with the change
# count and the check of macros and supply shapes against the frozen database.
own-checks-960:
	@failed=""; \
	for check in check-final slvt clock-tree scan-shift-final; do \
	  echo "== $$check (960 MHz)"; \
	  $(REVISION_960_ENV) $(MAKE) --no-print-directory $$check CHECK_DIR=$(ECO960_DIR) || failed="$$failed $$check"; \
	done; \
	echo "== check-views (960 MHz)"; \
	$(REVISION_960_ENV) $(MAKE) --no-print-directory -f flow/views.mk BUILD_DIR=$(ECO960_DIR) check-views \
	  || failed="$$failed check-views"; \
	echo "== eco960-checks"; \
	$(MAKE) --no-print-directory eco960-checks || failed="$$failed eco960-checks"; \
	if [ -n "$$failed" ]; then echo "own checks of the 960 MHz revision failed:$$failed"; exit 1; fi; \
	echo "own checks of the 960 MHz revision passed"

# CHECK_DIR names the revision whose layout the checks read.
CHECK_DIR ?= $(BUILD_DIR)
FINAL_DB := $(CHECK_DIR)/6_final.odb

# utilization, aspect, keep-outs, pins, the M7 reservation with the routed wires, and chains
check-final: $(FINAL_DB)
	openroad -python -exit scripts/check_floorplan.py --db $(FINAL_DB) \
	  --netlist $(NETLIST) --settings flow/scripts/settings.tcl --flow flow/scripts

slvt: $(FINAL_DB)
	openroad -python -exit scripts/check_slvt.py --db $(FINAL_DB)

# skew and insertion delay of each clock at each corner, on the extracted layout
CLOCK_CORNERS := slow typical fast
clock-tree: $(FINAL_DB) $(CHECK_DIR)/views/ssa.spef
	@mkdir -p $(CHECK_DIR)/reports $(CHECK_DIR)/logs
	@for corner in $(CLOCK_CORNERS); do \
	  ODB=$(FINAL_DB) CORNER=$$corner SDC=$(SDC) SPEF=$(CHECK_DIR)/views/ssa.spef \
	    REPORT=$(CHECK_DIR)/reports/clock_$$corner.txt \
	    openroad -threads 4 -no_splash -exit scripts/clock_tree_report.tcl \
	    > $(CHECK_DIR)/logs/clock_$$corner.log 2>&1 & \
	done; wait
	$(PYTHON) scripts/check_clock_tree.py $(foreach corner,$(CLOCK_CORNERS),$(CHECK_DIR)/reports/clock_$(corner).txt)

scan-shift-final: $(FINAL_DB)
	bash scripts/scan_shift_sim.sh $(FINAL_DB) --stitch-log $(BUILD_DIR)/logs/4_place.log

# the pin list of the integration notes, generated from the routed database
pin-table: $(FINAL_DB)
	openroad -python -exit scripts/pin_table.py --db $(FINAL_DB) --out doc/pins.rst

# each own check seen to fail on a bad input
check-tests: clock-check-test slvt-check-test check-floorplan-test scan-shift check-views-test \
  overview-image-test

overview-image-test: $(FINAL_DB)
	DB=$(FINAL_DB) bash tests/overview_image/run.sh

clock-check-test:
	bash tests/clock_check/run.sh

slvt-check-test: $(BUILD_DIR)/4_place.odb
	bash tests/slvt_check/run.sh $(BUILD_DIR)/4_place.odb

TEST_STEPS := model cases unit four-state function place check-floorplan check-floorplan-test \
  clock-check-test slvt-check-test early

test: $(TEST_STEPS)

# the step list for .ci/run, which runs the same steps side by side
test-steps:
	@echo $(TEST_STEPS)

clean:
	rm -rf $(BUILD_DIR) $(ECO960_DIR) $(SIGNOFF_OUT)

FORCE:
