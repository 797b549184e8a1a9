# Clock tree, routing and final views of the ssa block. Include after flow/stages.mk,
# or run with make -f flow/backend.mk from the repository root.

BUILD_DIR ?= build/ssa
SCRIPTS := flow/scripts
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs

ifeq ($(origin NETLIST),undefined)
NETLIST := $(firstword $(shell find build/ssa/synth -name 1_2_yosys.v 2>/dev/null))
endif
ifeq ($(origin SDC),undefined)
SDC := $(firstword $(shell find constraints -name '*func*.sdc' 2>/dev/null | sort))
endif

# Repair and routing results depend on the thread count, so it is fixed for each stage.
OPENROAD_CTS := openroad -threads 4 -no_splash -exit
OPENROAD_ROUTE := openroad -threads 8 -no_splash -exit
STAGE_ENV := BUILD_DIR=$(BUILD_DIR) NETLIST=$(NETLIST) SDC=$(SDC)

.DELETE_ON_ERROR:
.PHONY: cts route eco final routed-image overview-image FORCE

cts: $(BUILD_DIR)/5_cts.odb
route: $(BUILD_DIR)/6_route.odb
eco: $(BUILD_DIR)/6_eco.odb
final: $(BUILD_DIR)/6_final.gds
routed-image: $(BUILD_DIR)/routed.png
overview-image: $(BUILD_DIR)/overview.svg

# content stamps, as for the earlier stages
ifeq ($(origin stamp),undefined)
define stamp
	@mkdir -p $(@D)
	@{ openroad -version 2>/dev/null | head -1; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef
endif

define run_backend_stage
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	$(STAGE_ENV) $(3) $(SCRIPTS)/$(2) > $(LOGS)/$(1).log 2>&1 || { tail -n 30 $(LOGS)/$(1).log; exit 1; }
endef

CTS_INPUTS := $(SCRIPTS)/cts.tcl $(SCRIPTS)/scan_order.tcl $(SCRIPTS)/scan_procs.tcl \
  $(SCRIPTS)/settings.tcl $(SCRIPTS)/read_corners.tcl $(SDC) \
  $(BUILD_DIR)/4_place.odb
ROUTE_INPUTS := $(SCRIPTS)/route.tcl $(SCRIPTS)/settings.tcl $(SCRIPTS)/read_corners.tcl $(SDC) \
  $(BUILD_DIR)/5_cts.odb
EXTRACT_INPUTS := $(SCRIPTS)/extract.tcl $(SCRIPTS)/settings.tcl $(BUILD_DIR)/6_route.odb
ECO_INPUTS := $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_procs.tcl $(SCRIPTS)/settings.tcl $(SCRIPTS)/read_corners.tcl $(SDC) \
  $(BUILD_DIR)/6_route.odb $(BUILD_DIR)/6_route.spef
ECO_EXTRACT_INPUTS := $(SCRIPTS)/extract.tcl $(SCRIPTS)/settings.tcl $(BUILD_DIR)/6_eco.odb
SWAP_INPUTS := $(SCRIPTS)/eco_swap.tcl $(SCRIPTS)/eco_swap_apply.tcl $(SCRIPTS)/eco_procs.tcl $(SCRIPTS)/settings.tcl \
  $(SCRIPTS)/read_corners.tcl $(SDC) $(BUILD_DIR)/6_eco.odb $(BUILD_DIR)/6_eco.spef
FINAL_INPUTS := $(SCRIPTS)/final.tcl $(SCRIPTS)/settings.tcl $(BUILD_DIR)/6_swap.odb

$(STAMPS)/5_cts: $(CTS_INPUTS) FORCE
	@test -n "$(SDC)" || { echo "no functional SDC under constraints (set SDC)"; exit 1; }
	$(stamp)

$(STAMPS)/6_route: $(ROUTE_INPUTS) FORCE
	$(stamp)

$(STAMPS)/6_route_spef: $(EXTRACT_INPUTS) FORCE
	$(stamp)

$(STAMPS)/6_eco: $(ECO_INPUTS) FORCE
	$(stamp)

$(STAMPS)/6_eco_spef: $(ECO_EXTRACT_INPUTS) FORCE
	$(stamp)

$(STAMPS)/6_swap: $(SWAP_INPUTS) FORCE
	$(stamp)

$(STAMPS)/6_final: $(FINAL_INPUTS) FORCE
	$(stamp)

$(BUILD_DIR)/5_cts.odb: $(STAMPS)/5_cts
	$(call run_backend_stage,5_cts,cts.tcl,$(OPENROAD_CTS))

$(BUILD_DIR)/6_route.odb: $(STAMPS)/6_route
	$(call run_backend_stage,6_route,route.tcl,$(OPENROAD_ROUTE))

$(BUILD_DIR)/6_route.spef: $(STAMPS)/6_route_spef
	$(call run_backend_stage,6_route_spef,extract.tcl,EXTRACT_STAGE=6_route $(OPENROAD_ROUTE))

# timing repair on the extracted routed layout, and routing of what it changed
$(BUILD_DIR)/6_eco.odb: $(STAMPS)/6_eco
	$(call run_backend_stage,6_eco,eco.tcl,ECO_LOG=$(LOGS)/6_eco.log $(OPENROAD_ROUTE))

# threshold swaps on the extraction of the ECO layout, with no placement or wire change
$(BUILD_DIR)/6_eco.spef: $(STAMPS)/6_eco_spef
	$(call run_backend_stage,6_eco_spef,extract.tcl,EXTRACT_STAGE=6_eco $(OPENROAD_ROUTE))

$(BUILD_DIR)/6_swap.odb: $(STAMPS)/6_swap
	$(call run_backend_stage,6_swap,eco_swap.tcl,$(OPENROAD_ROUTE))
	$(call run_backend_stage,6_swap_apply,eco_swap_apply.tcl,$(OPENROAD_ROUTE))

# The stream is written last, so it stands for the database, DEF and netlist written
# ahead of it in the same run.
$(BUILD_DIR)/6_final.gds: $(STAMPS)/6_final
	$(call run_backend_stage,6_final,final.tcl,FINAL_INPUT=$(BUILD_DIR)/6_swap.odb $(OPENROAD_ROUTE))

$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v: $(BUILD_DIR)/6_final.gds
	@test -f $@

$(STAMPS)/routed_image: $(SCRIPTS)/layout_image.tcl $(BUILD_DIR)/6_final.odb FORCE
	$(stamp)

# save_image needs a Qt platform even without a display
$(BUILD_DIR)/routed.png: export QT_QPA_PLATFORM = offscreen
$(BUILD_DIR)/routed.png: $(STAMPS)/routed_image
	$(call run_backend_stage,routed_image,layout_image.tcl,IMAGE_STAGE=6_final IMAGE=routed.png IMAGE_WIDTH=450 $(OPENROAD_ROUTE))

$(STAMPS)/overview_image: scripts/layout_overview.py $(BUILD_DIR)/6_final.odb FORCE
	$(stamp)

# macros, cell density, M7 bands and pins drawn from the final database
$(BUILD_DIR)/overview.svg: $(STAMPS)/overview_image
	@mkdir -p $(LOGS)
	openroad -python -exit scripts/layout_overview.py --db $(BUILD_DIR)/6_final.odb --out $@ \
	  > $(LOGS)/overview_image.log 2>&1 || { tail -n 30 $(LOGS)/overview_image.log; exit 1; }

FORCE:
