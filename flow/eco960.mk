# The 960 MHz revision of the ssa block, made by timing ECO rounds on the frozen routed
# database of the 928 MHz revision. Include from the top-level Makefile, or run with
# make -f flow/eco960.mk from the repository root.

ECO960_DIR ?= build/ssa960
ECO960_FROZEN ?= build/ssa/6_final.odb
ECO960_PERIOD := 1041.7
ECO960_SDC := constraints/ssa_func.sdc
ECO960_SHIFT_SDC := constraints/ssa_shift.sdc
ECO960_SIGNOFF_OUT ?= build/signoff/ssa_960

# With ECO960_ROUTE_LOCK naming a file, each round's detailed routing waits for a lock on
# it, so that detailed routing of other runs on the machine does not overlap.
ECO960_ROUTE_LOCK ?=

ECO960_STAMPS := $(ECO960_DIR)/stamps
ECO960_LOGS := $(ECO960_DIR)/logs
ECO960_REPORTS := $(ECO960_DIR)/reports

# Repair and routing results depend on the thread count, so it is fixed.
ECO960_OPENROAD := openroad -threads 8 -no_splash -exit
ECO960_ENV := BUILD_DIR=$(ECO960_DIR) SDC=$(ECO960_SDC) CLK_CORE_PERIOD=$(ECO960_PERIOD) \
  ECO_ROUTE_LOCK=$(ECO960_ROUTE_LOCK)
ECO960_ROUND_INPUTS := eco/common.tcl flow/scripts/eco_procs.tcl flow/scripts/settings.tcl flow/scripts/read_corners.tcl $(ECO960_SDC)

.DELETE_ON_ERROR:
.PHONY: eco960 eco960-timing eco960-count eco960-layout eco960-slvt eco960-checks eco960-check-tests \
  eco960-signoff FORCE

eco960: $(ECO960_DIR)/6_final.gds

# content stamps
# The period is part of each stamp, and the frozen database is hashed where it is read
# without being a prerequisite, so that no rule here can rebuild it.
define eco960_stamp
	@mkdir -p $(@D)
	@{ openroad -version 2>/dev/null | head -1; echo "CLK_CORE_PERIOD=$(ECO960_PERIOD)"; \
	  sha256sum $(filter-out FORCE,$^) $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

define eco960_run
	@mkdir -p $(ECO960_LOGS) $(ECO960_REPORTS)
	$(ECO960_ENV) $(3) $(ECO960_OPENROAD) $(2) > $(ECO960_LOGS)/$(1).log 2>&1 \
	  || { tail -n 30 $(ECO960_LOGS)/$(1).log; exit 1; }
endef

# frozen start
# Round 1 starts from a link to the frozen database, extracted like the base flow's route.
$(ECO960_STAMPS)/eco_0_spef: flow/scripts/extract.tcl flow/scripts/settings.tcl FORCE
	@test -f $(ECO960_FROZEN) || { echo "frozen database $(ECO960_FROZEN) is missing"; exit 1; }
	$(call eco960_stamp,$(ECO960_FROZEN))

$(ECO960_DIR)/eco_0.spef: $(ECO960_STAMPS)/eco_0_spef
	ln -sfn $(abspath $(ECO960_FROZEN)) $(ECO960_DIR)/eco_0.odb
	$(call eco960_run,eco_0_spef,flow/scripts/extract.tcl,EXTRACT_STAGE=eco_0)

$(ECO960_DIR)/eco_0.odb: $(ECO960_DIR)/eco_0.spef
	@test -e $@

# rounds
# Each round reads the database and parasitics of the one before, and routes what it changed.
$(ECO960_STAMPS)/eco_1: eco/round1.tcl $(ECO960_ROUND_INPUTS) $(ECO960_DIR)/eco_0.spef FORCE
	$(call eco960_stamp,$(ECO960_FROZEN))

$(ECO960_STAMPS)/eco_2: eco/round2.tcl eco/unwired.tcl $(ECO960_ROUND_INPUTS) $(ECO960_DIR)/eco_1.odb $(ECO960_DIR)/eco_1.spef FORCE
	$(call eco960_stamp)

$(ECO960_STAMPS)/eco_3: eco/round3.tcl eco/unwired.tcl $(ECO960_ROUND_INPUTS) $(ECO960_DIR)/eco_2.odb $(ECO960_DIR)/eco_2.spef FORCE
	$(call eco960_stamp)

$(ECO960_DIR)/eco_1.odb: $(ECO960_STAMPS)/eco_1
	$(call eco960_run,eco_1,eco/round1.tcl,ECO_DB_IN=$(ECO960_DIR)/eco_0.odb ECO_SPEF_IN=$(ECO960_DIR)/eco_0.spef \
	  ECO_DB_OUT=$@)

$(ECO960_DIR)/eco_2.odb: $(ECO960_STAMPS)/eco_2
	$(call eco960_run,eco_2,eco/round2.tcl,ECO_DB_IN=$(ECO960_DIR)/eco_1.odb ECO_SPEF_IN=$(ECO960_DIR)/eco_1.spef \
	  ECO_DB_OUT=$@)

$(ECO960_DIR)/eco_3.odb: $(ECO960_STAMPS)/eco_3
	$(call eco960_run,eco_3,eco/round3.tcl,ECO_DB_IN=$(ECO960_DIR)/eco_2.odb ECO_SPEF_IN=$(ECO960_DIR)/eco_2.spef \
	  ECO_DB_OUT=$@)

# Extraction drops the router's patches from the database in memory, so it runs in a
# session of its own, as in the base flow.
$(ECO960_STAMPS)/eco_%_spef: flow/scripts/extract.tcl flow/scripts/settings.tcl $(ECO960_DIR)/eco_%.odb FORCE
	$(call eco960_stamp)

$(ECO960_DIR)/eco_%.spef: $(ECO960_STAMPS)/eco_%_spef
	$(call eco960_run,eco_$*_spef,flow/scripts/extract.tcl,EXTRACT_STAGE=eco_$*)

# stamps and parasitics that pattern rules make are kept
.SECONDARY: $(foreach round,1 2 3,$(ECO960_STAMPS)/eco_$(round)_spef $(ECO960_DIR)/eco_$(round).spef)

# timing of each round on its extracted layout, one corner a session
# Two sessions run at a time, each with about 5 GB.
$(ECO960_REPORTS)/eco_%_timing.txt: eco/report.tcl $(ECO960_DIR)/eco_%.odb $(ECO960_DIR)/eco_%.spef $(ECO960_SDC) $(ECO960_SHIFT_SDC)
	@mkdir -p $(ECO960_LOGS) $(ECO960_REPORTS)
	@for mode in func shift; do \
	  sdc=$(ECO960_SDC); [ $$mode = shift ] && sdc=$(ECO960_SHIFT_SDC); \
	  for corner in slow fast; do \
	    ECO_DB=$(ECO960_DIR)/eco_$*.odb ECO_SPEF=$(ECO960_DIR)/eco_$*.spef SDC=$$sdc CORNER=$$corner \
	      CLK_CORE_PERIOD=$(ECO960_PERIOD) REPORT=$(ECO960_REPORTS)/eco_$*_$${mode}_$$corner.txt \
	      openroad -threads 2 -no_splash -exit eco/report.tcl > $(ECO960_LOGS)/eco_$*_$${mode}_$$corner.log 2>&1 & \
	  done; \
	  wait; \
	done
	@for mode in func shift; do for corner in slow fast; do \
	  report=$(ECO960_REPORTS)/eco_$*_$${mode}_$$corner.txt; \
	  test -s $$report || { echo "no timing report $$report"; exit 1; }; \
	  cat $$report; \
	done; done > $@

eco960-timing: $(foreach round,0 1 2 3,$(ECO960_REPORTS)/eco_$(round)_timing.txt)
	@cat $^

# final views of the revision, as the base flow writes them from its routed database
$(ECO960_STAMPS)/6_final: flow/scripts/final.tcl flow/scripts/settings.tcl $(ECO960_DIR)/eco_3.odb FORCE
	$(call eco960_stamp)

$(ECO960_DIR)/6_final.gds: $(ECO960_STAMPS)/6_final
	ln -sfn eco_3.odb $(ECO960_DIR)/6_eco.odb
	$(call eco960_run,6_final,flow/scripts/final.tcl)

$(ECO960_DIR)/6_final.odb $(ECO960_DIR)/6_final.def $(ECO960_DIR)/6_final.v: $(ECO960_DIR)/6_final.gds
	@test -f $@

# checks that sign-off does not make
# The change is held to 4% of the frozen cells, the SLVT share to 25% of the cells, and the
# macros and supply grid to their frozen shapes on every layer.
eco960-count: $(ECO960_DIR)/6_final.odb
	openroad -python -exit scripts/count_changes.py --frozen $(ECO960_FROZEN) --eco $< \
	  --list $(ECO960_REPORTS)/changed_cells.txt

eco960-layout: $(ECO960_DIR)/6_final.odb
	openroad -python -exit scripts/check_eco_layout.py --frozen $(ECO960_FROZEN) --eco $<

eco960-slvt: $(ECO960_DIR)/6_final.odb
	openroad -python -exit scripts/check_slvt.py --db $<

# each of the two checks above seen to fail on a bad copy of the frozen database
eco960-check-tests:
	bash tests/eco_count/run.sh $(ECO960_FROZEN)
	bash tests/eco_count/layout.sh $(ECO960_FROZEN)

eco960-checks:
	@failed=""; \
	for check in eco960-count eco960-layout eco960-slvt eco960-check-tests; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco960 checks failed:$$failed"; exit 1; fi; \
	echo "eco960 checks passed"

eco960-signoff: $(ECO960_DIR)/6_final.gds
	@status=0; \
	signoff run signoff/ssa_960.toml --out $(ECO960_SIGNOFF_OUT) -j 8 || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco960-checks || status=1; \
	exit $$status

FORCE:
