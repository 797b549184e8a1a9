# Hand-off views of the ssa block. Include after flow/backend.mk, or run with
# make -f flow/views.mk from the repository root.

BUILD_DIR ?= build/ssa
SCRIPTS := flow/scripts
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
VIEWS_DIR := $(BUILD_DIR)/views

# With VIEWS_ROUTED=0 the views are made from a placed database, which has neither
# routing nor a clock tree, so the clocks stay ideal, the wires are estimated and no SPEF
# is written.
VIEWS_ROUTED ?= 1
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift
VIEWS_FUNC_SDC := constraints/ssa_func.sdc
VIEWS_SDC_HELPER := /opt/signoff/sdc.tcl

VIEWS_OPENROAD := openroad -threads 4 -no_splash -exit
VIEWS_ENV := BUILD_DIR=$(BUILD_DIR) VIEWS_ROUTED=$(VIEWS_ROUTED)

VIEWS_FILES := ssa.gds ssa.lef ssa.v $(VIEWS_CORNERS:%=ssa_%.lib) $(VIEWS_MODES:%=ssa_%.sdc)
ifneq ($(VIEWS_ROUTED),0)
VIEWS_FILES += ssa.spef
VIEWS_SPEF := $(VIEWS_DIR)/ssa.spef
endif

.DELETE_ON_ERROR:
.PHONY: views check-views check-views-test FORCE

views: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))

# content stamps
# A timing view's stamp also holds the settings that reach its scripts from the
# environment, among them the clock period of a faster revision.
VIEWS_TIMING_SETTINGS := VIEWS_ROUTED=$(VIEWS_ROUTED) CLK_CORE_PERIOD=$(CLK_CORE_PERIOD)

define view_stamp
	@mkdir -p $(@D)
	@{ openroad -version 2>/dev/null | head -1; echo "$(1)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

define run_view
	@mkdir -p $(LOGS) $(VIEWS_DIR)
	$(VIEWS_ENV) $(3) $(VIEWS_OPENROAD) $(SCRIPTS)/$(2) > $(LOGS)/$(1).log 2>&1 \
	  || { tail -n 30 $(LOGS)/$(1).log; exit 1; }
endef

$(STAMPS)/views_gds: $(BUILD_DIR)/6_final.gds FORCE
	$(call view_stamp)

$(STAMPS)/views_netlist: $(BUILD_DIR)/6_final.v FORCE
	$(call view_stamp)

$(STAMPS)/views_lef: $(SCRIPTS)/views_lef.tcl $(SCRIPTS)/settings.tcl $(BUILD_DIR)/6_final.odb FORCE
	$(call view_stamp)

$(STAMPS)/views_spef: $(SCRIPTS)/views_spef.tcl $(SCRIPTS)/settings.tcl $(BUILD_DIR)/6_final.odb FORCE
	$(call view_stamp)

VIEWS_LIBERTY_INPUTS := $(SCRIPTS)/views_liberty.tcl $(SCRIPTS)/settings.tcl $(SCRIPTS)/views_libraries.tcl \
  $(VIEWS_FUNC_SDC) $(VIEWS_SDC_HELPER) $(BUILD_DIR)/6_final.odb $(VIEWS_SPEF)
VIEWS_SDC_INPUTS := $(SCRIPTS)/views_sdc.tcl $(SCRIPTS)/settings.tcl $(SCRIPTS)/views_libraries.tcl \
  $(VIEWS_SDC_HELPER) $(BUILD_DIR)/6_final.odb $(VIEWS_SPEF)

$(VIEWS_CORNERS:%=$(STAMPS)/views_lib_%): $(STAMPS)/views_lib_%: $(VIEWS_LIBERTY_INPUTS) FORCE
	$(call view_stamp,$(VIEWS_TIMING_SETTINGS))

$(VIEWS_MODES:%=$(STAMPS)/views_sdc_%): $(STAMPS)/views_sdc_%: constraints/ssa_%.sdc $(VIEWS_SDC_INPUTS) FORCE
	$(call view_stamp,$(VIEWS_TIMING_SETTINGS))

# the stream and the netlist go out as the final stage wrote them
$(VIEWS_DIR)/ssa.gds: $(STAMPS)/views_gds
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/6_final.gds $@

$(VIEWS_DIR)/ssa.v: $(STAMPS)/views_netlist
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/6_final.v $@

$(VIEWS_DIR)/ssa.lef: $(STAMPS)/views_lef
	$(call run_view,views_lef,views_lef.tcl)

$(VIEWS_DIR)/ssa.spef: $(STAMPS)/views_spef
	$(call run_view,views_spef,views_spef.tcl)

$(VIEWS_CORNERS:%=$(VIEWS_DIR)/ssa_%.lib): $(VIEWS_DIR)/ssa_%.lib: $(STAMPS)/views_lib_%
	$(call run_view,views_lib_$*,views_liberty.tcl,CORNER=$* SDC=$(VIEWS_FUNC_SDC))

$(VIEWS_MODES:%=$(VIEWS_DIR)/ssa_%.sdc): $(VIEWS_DIR)/ssa_%.sdc: $(STAMPS)/views_sdc_%
	$(call run_view,views_sdc_$*,views_sdc.tcl,MODE=$* SDC=constraints/ssa_$*.sdc)

# checks of the finished views
VIEWS_CHECK_ARGS := --db $(BUILD_DIR)/6_final.odb --views $(VIEWS_DIR) $(if $(filter 0,$(VIEWS_ROUTED)),--placed)

check-views: views
	openroad -python -exit scripts/check_views.py $(VIEWS_CHECK_ARGS)

check-views-test: views
	BUILD_DIR=$(BUILD_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_ROUTED=$(VIEWS_ROUTED) bash tests/views_check/run.sh

FORCE:
