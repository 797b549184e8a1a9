# Stage databases of the ssa block. Include from the top-level Makefile or run
# with make -f flow/stages.mk from the repository root.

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

# Placement results depend on the thread count, so it is fixed.
OPENROAD := openroad -threads 4 -no_splash -exit
STAGE_ENV := BUILD_DIR=$(BUILD_DIR) NETLIST=$(NETLIST) SDC=$(SDC)

.DELETE_ON_ERROR:
.PHONY: floorplan pdn place ir check-floorplan layout-image FORCE

floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb
ir: $(BUILD_DIR)/reports/4_place_ir.txt
layout-image: $(BUILD_DIR)/placed.png

# content stamps
# A stamp is rewritten only when the hashes of its inputs change, and each stage
# depends on its stamp, so touching a file without changing it rebuilds nothing.
define stamp
	@mkdir -p $(@D)
	@{ openroad -version 2>/dev/null | head -1; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

define run_stage
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	$(STAGE_ENV) $(OPENROAD) $(SCRIPTS)/$(2) > $(LOGS)/$(1).log 2>&1 || { tail -n 30 $(LOGS)/$(1).log; exit 1; }
endef

FLOORPLAN_INPUTS := $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/settings.tcl $(SCRIPTS)/read_liberty.tcl \
  $(SCRIPTS)/pin_plan.tcl $(NETLIST) $(wildcard $(SCRIPTS)/scan_swap.tcl)
PDN_INPUTS := $(SCRIPTS)/pdn.tcl $(SCRIPTS)/settings.tcl $(BUILD_DIR)/2_floorplan.odb
PLACE_INPUTS := $(SCRIPTS)/place.tcl $(SCRIPTS)/settings.tcl $(SCRIPTS)/read_liberty.tcl \
  $(SCRIPTS)/scan_procs.tcl $(SCRIPTS)/spare_cells.tcl $(SDC) $(BUILD_DIR)/3_pdn.odb \
  $(wildcard $(SCRIPTS)/scan_stitch.tcl)
IR_INPUTS := $(SCRIPTS)/ir_drop.tcl $(SCRIPTS)/settings.tcl $(SCRIPTS)/read_liberty.tcl $(SDC) \
  $(BUILD_DIR)/4_place.odb
IMAGE_INPUTS := $(SCRIPTS)/layout_image.tcl $(BUILD_DIR)/4_place.odb

$(STAMPS)/2_floorplan: $(FLOORPLAN_INPUTS) FORCE
	@test -n "$(NETLIST)" || { echo "no synthesized netlist under build/ssa/synth (set NETLIST)"; exit 1; }
	$(stamp)

$(STAMPS)/3_pdn: $(PDN_INPUTS) FORCE
	$(stamp)

$(STAMPS)/4_place: $(PLACE_INPUTS) FORCE
	@test -n "$(SDC)" || { echo "no functional SDC under constraints (set SDC)"; exit 1; }
	$(stamp)

$(STAMPS)/4_place_ir: $(IR_INPUTS) FORCE
	$(stamp)

$(STAMPS)/placed_image: $(IMAGE_INPUTS) FORCE
	$(stamp)

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/2_floorplan
	$(call run_stage,2_floorplan,floorplan.tcl)

$(BUILD_DIR)/3_pdn.odb: $(STAMPS)/3_pdn
	$(call run_stage,3_pdn,pdn.tcl)

$(BUILD_DIR)/4_place.odb: $(STAMPS)/4_place
	$(call run_stage,4_place,place.tcl)

$(BUILD_DIR)/reports/4_place_ir.txt: $(STAMPS)/4_place_ir
	$(call run_stage,4_place_ir,ir_drop.tcl)

# save_image needs a Qt platform even without a display
$(BUILD_DIR)/placed.png: export QT_QPA_PLATFORM = offscreen
$(BUILD_DIR)/placed.png: $(STAMPS)/placed_image
	$(call run_stage,placed_image,layout_image.tcl)

# floorplan and scan targets on the placed design
check-floorplan: $(BUILD_DIR)/4_place.odb
	openroad -python -exit scripts/check_floorplan.py --db $(BUILD_DIR)/4_place.odb \
	  --netlist $(NETLIST) --settings $(SCRIPTS)/settings.tcl --flow $(SCRIPTS)
