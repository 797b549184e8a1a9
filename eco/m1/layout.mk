# Layout of revision ssa_960_m1: the metal change on the routed 960 MHz database, its
# extraction, timing, final stage and views, and the revision's own checks. Include from the
# top-level Makefile.

M1_DIR ?= build/m1
M1_BASE_DB ?= build/ssa960/6_final.odb
M1_BASE_SPEF ?= build/ssa960/views/ssa.spef
M1_PERIOD := 1041.7
M1_SDC := constraints/ssa_func.sdc
M1_SHIFT_SDC := constraints/ssa_shift.sdc

M1_LAYOUT_STAMPS := $(M1_DIR)/stamps
M1_LAYOUT_LOGS := $(M1_DIR)/logs
M1_REPORTS := $(M1_DIR)/reports
M1_SESSIONS := func_slow func_fast shift_slow shift_fast

# Routing results depend on the thread count, so every session's count is fixed. The metal
# change routes a few nets and takes 4.
M1_THREADS ?= 8
M1_OPENROAD := openroad -no_splash -exit
M1_ENV := BUILD_DIR=$(M1_DIR) SDC=$(M1_SDC) CLK_CORE_PERIOD=$(M1_PERIOD)
REVISION_M1_ENV := CLK_CORE_PERIOD=$(M1_PERIOD)
M1_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.DELETE_ON_ERROR:
.PHONY: revision-m1 own-checks-m1 m1-four-state m1-check-final m1-layout FORCE

# The signoff run of the revision reads the resynthesized patched RTL as well.
revision-m1: $(M1_DIR)/6_final.gds $(M1_DIR)/synth/1_2_yosys.v
	$(REVISION_M1_ENV) $(MAKE) --no-print-directory -f flow/views.mk BUILD_DIR=$(M1_DIR) views

# content stamps
# The base database and its parasitics are hashed where they are read, without being
# prerequisites, so that no rule here rebuilds the 960 MHz revision.
define m1_layout_stamp
	@mkdir -p $(@D)
	@{ openroad -version 2>/dev/null | head -1; echo "CLK_CORE_PERIOD=$(M1_PERIOD)"; \
	  sha256sum $(filter-out FORCE,$^) $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

define m1_layout_run
	@mkdir -p $(M1_LAYOUT_LOGS) $(M1_REPORTS)
	$(M1_ENV) $(3) $(M1_OPENROAD) -threads $(4) $(2) > $(M1_LAYOUT_LOGS)/$(1).log 2>&1 \
	  || { tail -n 30 $(M1_LAYOUT_LOGS)/$(1).log; exit 1; }
endef

# metal change
$(M1_LAYOUT_STAMPS)/metal: eco/m1/metal.tcl flow/scripts/eco_procs.tcl flow/scripts/settings.tcl \
  flow/scripts/read_corners.tcl $(M1_SDC) FORCE
	@for file in $(M1_BASE_DB) $(M1_BASE_SPEF); do \
	  test -f $$file || { echo "base $$file is missing"; exit 1; }; \
	done
	$(call m1_layout_stamp,$(M1_BASE_DB) $(M1_BASE_SPEF))

$(M1_DIR)/6_eco.odb: $(M1_LAYOUT_STAMPS)/metal
	$(call m1_layout_run,metal,eco/m1/metal.tcl,M1_BASE_DB=$(M1_BASE_DB) M1_BASE_SPEF=$(M1_BASE_SPEF),4)

$(M1_REPORTS)/metal_change.txt $(M1_REPORTS)/spares_used.txt $(M1_REPORTS)/change_points.txt: $(M1_DIR)/6_eco.odb
	@test -f $@

# Extraction drops the router's patches from the database in memory, so it runs in a
# session of its own.
$(M1_LAYOUT_STAMPS)/6_eco_spef: flow/scripts/extract.tcl flow/scripts/settings.tcl $(M1_DIR)/6_eco.odb FORCE
	$(call m1_layout_stamp)

$(M1_DIR)/6_eco.spef: $(M1_LAYOUT_STAMPS)/6_eco_spef
	$(call m1_layout_run,6_eco_spef,flow/scripts/extract.tcl,EXTRACT_STAGE=6_eco,$(M1_THREADS))

# timing on the extracted layout, one mode and corner a session
# The build stops on any setup or hold miss, before the final stage.
M1_TIMING_INPUTS := eco/m1/report.tcl eco/report.tcl flow/scripts/views_libraries.tcl $(M1_SDC) $(M1_SHIFT_SDC) \
  $(M1_DIR)/6_eco.odb $(M1_DIR)/6_eco.spef $(M1_REPORTS)/change_points.txt

$(M1_SESSIONS:%=$(M1_REPORTS)/timing_%.txt): $(M1_REPORTS)/timing_%.txt: $(M1_TIMING_INPUTS)
	@mkdir -p $(M1_LAYOUT_LOGS)
	ECO_DB=$(M1_DIR)/6_eco.odb ECO_SPEF=$(M1_DIR)/6_eco.spef CHANGE_POINTS=$(M1_REPORTS)/change_points.txt \
	  SDC=constraints/ssa_$(word 1,$(subst _, ,$*)).sdc CORNER=$(word 2,$(subst _, ,$*)) \
	  CLK_CORE_PERIOD=$(M1_PERIOD) REPORT=$@ \
	  $(M1_OPENROAD) -threads 2 eco/m1/report.tcl > $(M1_LAYOUT_LOGS)/timing_$*.log 2>&1 \
	  || { tail -n 30 $(M1_LAYOUT_LOGS)/timing_$*.log; exit 1; }

$(M1_REPORTS)/timing.txt: $(M1_SESSIONS:%=$(M1_REPORTS)/timing_%.txt)
	cat $^ > $@
	@if grep -E '^(setup|hold) wns .* failing endpoints [1-9]' $@; then \
	  echo "the metal change misses timing, see $@"; rm -f $@; exit 1; \
	fi

# final stage and views, as for the 960 MHz revision
$(M1_LAYOUT_STAMPS)/6_final: flow/scripts/final.tcl flow/scripts/settings.tcl $(M1_DIR)/6_eco.odb \
  $(M1_REPORTS)/timing.txt FORCE
	$(call m1_layout_stamp)

$(M1_DIR)/6_final.gds: $(M1_LAYOUT_STAMPS)/6_final
	$(call m1_layout_run,6_final,flow/scripts/final.tcl,FINAL_INPUT=$(M1_DIR)/6_eco.odb,$(M1_THREADS))

$(M1_DIR)/6_final.odb $(M1_DIR)/6_final.def $(M1_DIR)/6_final.v: $(M1_DIR)/6_final.gds
	@test -f $@

# own checks
# The four-state simulation runs on the patched RTL. The layout checks run on the final
# database at the revision's clock, the floorplan check with the used spare cells allowed,
# and macros and supply shapes are held to the 960 MHz database.
m1-four-state:
	$(M1_MAKE) m1-src
	RTL_DIR=$(abspath $(M1_DIR)/src/rtl) BUILD_DIR=$(abspath $(M1_DIR)/fourstate) bash scripts/four_state_sim.sh

m1-check-final: $(M1_DIR)/6_final.odb $(M1_REPORTS)/spares_used.txt
	openroad -python -exit scripts/check_floorplan.py --db $(M1_DIR)/6_final.odb \
	  --netlist $(NETLIST) --settings flow/scripts/settings.tcl --flow flow/scripts \
	  --spares-used $(M1_REPORTS)/spares_used.txt

m1-layout: $(M1_DIR)/6_final.odb
	openroad -python -exit scripts/check_eco_layout.py --frozen $(M1_BASE_DB) --eco $<

own-checks-m1:
	@failed=""; \
	for check in m1-four-state m1-check-final m1-layout; do \
	  echo "== $$check"; \
	  $(M1_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	for check in slvt clock-tree scan-shift-final; do \
	  echo "== $$check (m1)"; \
	  $(REVISION_M1_ENV) $(M1_MAKE) $$check CHECK_DIR=$(M1_DIR) || failed="$$failed $$check"; \
	done; \
	echo "== check-views (m1)"; \
	$(REVISION_M1_ENV) $(MAKE) --no-print-directory -f flow/views.mk BUILD_DIR=$(M1_DIR) check-views \
	  || failed="$$failed check-views"; \
	if [ -n "$$failed" ]; then echo "own checks of the m1 revision failed:$$failed"; exit 1; fi; \
	echo "own checks of the m1 revision passed"

FORCE:
