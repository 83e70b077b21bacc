# argenteuil-fps build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

include tools/tools.mk

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export BUILD_DIR ?= build
export NUM_THREADS ?= 4
export SDC = constraints/func.sdc

RTL_SOURCES ?= rtl/fps_pkg.sv $(filter-out rtl/fps_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES = constraints/func.sdc constraints/ports.sdc
SIGNOFF_CONFIG ?= signoff/fps.toml
STAMPS = $(BUILD_DIR)/stamps

.PHONY: synth floorplan place early check-place FORCE

# Stage inputs, by content
synth_inputs = $(RTL_SOURCES) $(SDC_FILES) tools/synth.tcl
floorplan_inputs = $(BUILD_DIR)/synth/fps.v flow/floorplan.tcl flow/libraries.tcl
scan_swap_inputs = $(BUILD_DIR)/floorplan/fps.odb flow/scan_swap.tcl flow/libraries.tcl
pdn_inputs = $(BUILD_DIR)/scan_swap/fps.odb flow/pdn.tcl flow/libraries.tcl
place_inputs = $(BUILD_DIR)/pdn/fps.odb flow/place.tcl flow/constraints.tcl flow/libraries.tcl $(SDC_FILES)
scan_stitch_inputs = $(BUILD_DIR)/place/fps.odb flow/scan_stitch.tcl flow/libraries.tcl
detail_place_inputs = $(BUILD_DIR)/scan_stitch/fps.odb flow/detail_place.tcl flow/constraints.tcl flow/libraries.tcl $(SDC_FILES)

# Renew a stage's stamp only when the content of its inputs changed
$(STAMPS)/%.sha: $$($$*_inputs) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

# Synthesis
synth: $(BUILD_DIR)/synth/fps.v
$(BUILD_DIR)/synth/fps.v: $(STAMPS)/synth.sha
	@mkdir -p $(@D)
	SYNTH_DIR=$(@D) SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_SDC=$(SDC) $(SYNTH) 2>&1 | tee $(@D)/synth.log

# Floorplan, scan flops and power grid
floorplan: $(BUILD_DIR)/pdn/fps.odb
$(BUILD_DIR)/floorplan/fps.odb $(BUILD_DIR)/scan_swap/fps.odb $(BUILD_DIR)/pdn/fps.odb \
$(BUILD_DIR)/place/fps.odb $(BUILD_DIR)/scan_stitch/fps.odb: $(BUILD_DIR)/%/fps.odb: $(STAMPS)/%.sha
	@mkdir -p $(@D)
	$(LAYOUT) flow/$*.tcl 2>&1 | tee $(@D)/$*.log

# Placement through detailed placement, with the placed DEF
place: $(BUILD_DIR)/detail_place/fps.def
$(BUILD_DIR)/detail_place/fps.def: $(STAMPS)/detail_place.sha
	@mkdir -p $(@D)
	$(LAYOUT) flow/detail_place.tcl 2>&1 | tee $(@D)/detail_place.log

# Constraints and taps of the placed design
early: $(BUILD_DIR)/detail_place/fps.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD_DIR)/signoff-early -j $(NUM_THREADS)

# Floorplan and scan targets of the placed design
check-place: $(BUILD_DIR)/detail_place/fps.def
	python3 scripts/check_floorplan.py --platform $(PLATFORM_DIR) --floorplan $(BUILD_DIR)/scan_swap/fps.def \
	  --placed $< --chains $(BUILD_DIR)/scan_stitch/scan_chains.json --flow flow
