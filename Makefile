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
# Core clock period in ps, which every mode's constraints read: 1176 for the 850 MHz part, 1052 for the 950 MHz grade
export CORE_PERIOD_PS ?= 1176
# Signal pins on release 1.0's shapes, so that the abstract keeps its pins whatever the netlist
export FPS_PINS ?= signoff/pins_release_1_0.txt
# SLVT twins on the routed layout for the paths under 5 ps at SS, each kept only if hold at FF keeps 5 ps
# (flow/vt_eco.tcl). The window's paths from the LSU wakeup tags end at RVT and LVT flops and missed by 3.75 ps
# after routing in run 028.
export FPS_VT_ECO ?= 5 5

RTL_SOURCES ?= rtl/fps_pkg.sv $(filter-out rtl/fps_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES = constraints/func.sdc constraints/ports.sdc
MODE_SDC_FILES = constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/ports.sdc
PYTHON_EXE ?= python3
PYTEST_PYTHON ?= python3
SIGNOFF_CONFIG ?= signoff/fps.toml
STAMPS = $(BUILD_DIR)/stamps

.PHONY: synth floorplan place early check-place equivalence FORCE

# Stage inputs, by content
synth_inputs = $(RTL_SOURCES) $(SDC_FILES) tools/synth.tcl
floorplan_inputs = $(BUILD_DIR)/synth/fps.v flow/floorplan.tcl flow/libraries.tcl signoff/pins_release_1_0.txt
scan_swap_inputs = $(BUILD_DIR)/floorplan/fps.odb flow/scan_swap.tcl flow/libraries.tcl
pdn_inputs = $(BUILD_DIR)/scan_swap/fps.odb flow/pdn.tcl flow/libraries.tcl
spares_inputs = $(BUILD_DIR)/pdn/fps.odb flow/spares.tcl flow/libraries.tcl
place_inputs = $(BUILD_DIR)/spares/fps.odb flow/place.tcl flow/regions.tcl scripts/units.py scripts/check_floorplan.py \
  flow/constraints.tcl flow/libraries.tcl $(SDC_FILES)
scan_stitch_inputs = $(BUILD_DIR)/place/fps.odb flow/scan_stitch.tcl flow/libraries.tcl
detail_place_inputs = $(BUILD_DIR)/scan_stitch/fps.odb flow/detail_place.tcl flow/constraints.tcl flow/libraries.tcl \
  flow/threshold_mix.tcl $(SDC_FILES)
cts_inputs = $(BUILD_DIR)/detail_place/fps.def flow/cts.tcl flow/input_skew.tcl flow/corners.tcl flow/clock_report.tcl \
  flow/threshold_mix.tcl $(MODE_SDC_FILES)
route_inputs = $(BUILD_DIR)/cts/fps.odb flow/route.tcl flow/corners.tcl $(MODE_SDC_FILES)
final_inputs = $(BUILD_DIR)/route/fps.odb flow/finish.tcl flow/vt_eco.tcl flow/scan_case.tcl flow/corners.tcl flow/clock_report.tcl \
  flow/threshold_mix.tcl $(MODE_SDC_FILES)
handoff_inputs = $(BUILD_DIR)/final/fps.def flow/handoff.tcl flow/corners.tcl $(MODE_SDC_FILES)

# Renew a stage's stamp only when the content of its inputs or its settings changed
# Each make writes its own scratch file, since two makes can check one stamp at once.
# The settings are the core period and the flow's FPS_* variables that the stage reads, which a speed grade sets.
flow_vars = FPS_PINS FPS_PDN_M5_PITCH FPS_KEEP_REGIONS FPS_INPUT_SKEW FPS_OPT_CONFIG
final_vars = $(flow_vars) FPS_VT_ECO
empty =
space = $(empty) $(empty)
$(STAMPS)/%.sha: $$($$*_inputs) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(filter-out FORCE,$^); echo CORE_PERIOD_PS=$(CORE_PERIOD_PS); \
	  env | grep -E '^($(subst $(space),|,$(strip $(or $($*_vars),$(flow_vars)))))=' | sort; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of $* changed"; fi

# Synthesis
synth: $(BUILD_DIR)/synth/fps.v
$(BUILD_DIR)/synth/fps.v: $(STAMPS)/synth.sha
	@mkdir -p $(@D)
	SYNTH_DIR=$(@D) SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_SDC=$(SDC) $(SYNTH) 2>&1 | tee $(@D)/synth.log

# Floorplan, scan flops, power grid and spare-cell islands
floorplan: $(BUILD_DIR)/spares/fps.odb
$(BUILD_DIR)/floorplan/fps.odb $(BUILD_DIR)/scan_swap/fps.odb $(BUILD_DIR)/pdn/fps.odb $(BUILD_DIR)/spares/fps.odb \
$(BUILD_DIR)/place/fps.odb $(BUILD_DIR)/scan_stitch/fps.odb: $(BUILD_DIR)/%/fps.odb: $(STAMPS)/%.sha
	@mkdir -p $(@D)
	$(LAYOUT) flow/$*.tcl 2>&1 | tee $(@D)/$*.log

# Placement through detailed placement, with the placed DEF
place: $(BUILD_DIR)/detail_place/fps.def
$(BUILD_DIR)/detail_place/fps.def: $(STAMPS)/detail_place.sha
	@mkdir -p $(@D)
	$(LAYOUT) flow/detail_place.tcl 2>&1 | tee $(@D)/detail_place.log

# Clock trees, then routing, each with its timing repair
cts: $(BUILD_DIR)/cts/fps.odb
route: $(BUILD_DIR)/route/fps.odb
# A layout routed by another stage, such as an ECO's, is taken as it stands (ROUTED=1, which reaches every make
# below this one, where -o would not)
ifdef ROUTED
$(BUILD_DIR)/route/fps.odb:
	test -s $@
else
$(BUILD_DIR)/cts/fps.odb $(BUILD_DIR)/route/fps.odb: $(BUILD_DIR)/%/fps.odb: $(STAMPS)/%.sha
	@mkdir -p $(@D)
	$(LAYOUT) flow/$*.tcl 2>&1 | tee $(@D)/$*.log
endif

# Final DEF, netlist and constraints, the merged GDS and a picture
PLATFORM_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
PLATFORM_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
final: $(BUILD_DIR)/final/fps.gds $(BUILD_DIR)/final/layout.png
$(BUILD_DIR)/final/fps.def: $(STAMPS)/final.sha
	@mkdir -p $(@D)
	rm -f $(@D)/vt_swaps.txt
	if [ -n "$${FPS_VT_ECO:-}" ]; then \
	  VT_ECO_STEP=pick CORNERS=slow MODE=func $(LAYOUT) flow/vt_eco.tcl 2>&1 | tee $(@D)/vt_eco_pick.log || exit 1; \
	  for mode in func capture; do \
	    VT_ECO_STEP=hold CORNERS=fast MODE=$$mode $(LAYOUT) flow/vt_eco.tcl 2>&1 | tee $(@D)/vt_eco_hold_$$mode.log || exit 1; \
	  done; \
	fi
	$(LAYOUT) flow/finish.tcl 2>&1 | tee $(@D)/finish.log
	$(LAYOUT) flow/scan_case.tcl 2>&1 | tee $(@D)/scan_case.log
$(BUILD_DIR)/final/fps.gds: $(BUILD_DIR)/final/fps.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_LEF) \
	  --gds $(PLATFORM_GDS) --allow-empty 'fakeregfile_.*' --top fps --out $@ 2>&1 | tee $(@D)/merge_gds.log
$(BUILD_DIR)/final/layout.png: $(BUILD_DIR)/final/fps.def scripts/unit_picture.py
	$(PYTHON_EXE) scripts/unit_picture.py --def $< --lef $(PLATFORM_LEF) --width 800 --out $@ 2>&1 | tee $(@D)/picture.log
	test -s $@

# The flow's timing of the final layout, one mode at one corner a session, as the sign-off command times it
mode-timing: $(BUILD_DIR)/final/fps.def
	set -e; for mode in func shift capture; do for corner in slow fast; do \
	  MODE=$$mode CORNERS=$$corner $(LAYOUT) flow/mode_timing.tcl 2>&1 | tee $(BUILD_DIR)/final/mode_timing_$${mode}_$$corner.log; \
	done; done
	cat $(BUILD_DIR)/final/mode_timing_*.txt

.PHONY: mode-timing

# Hand-off views: each corner's timing model and parasitics in a session of its own, then the GDS, the abstract,
# both netlists, each mode's SDC without library names, and the scan chains traced in the final layout
HANDOFF = $(BUILD_DIR)/handoff
handoff: $(HANDOFF)/fps_scan_chains.json
$(HANDOFF)/fps_slow.lib: $(STAMPS)/handoff.sha
	@mkdir -p $(@D)
	CORNERS=slow $(LAYOUT) flow/handoff.tcl 2>&1 | tee $(@D)/handoff_slow.log
$(HANDOFF)/fps_fast.lib: $(HANDOFF)/fps_slow.lib
	CORNERS=fast $(LAYOUT) flow/handoff.tcl 2>&1 | tee $(@D)/handoff_fast.log
$(HANDOFF)/fps_typical.spef: $(HANDOFF)/fps_fast.lib
	CORNERS=typical $(LAYOUT) flow/handoff.tcl 2>&1 | tee $(@D)/handoff_typical.log
$(HANDOFF)/fps_scan_chains.json: $(HANDOFF)/fps_typical.spef $(BUILD_DIR)/final/fps.gds flow/scan_chains.tcl
	SCAN_CHAINS_FILE=$@ $(LAYOUT) flow/scan_chains.tcl 2>&1 | tee $(@D)/scan_chains.log
	cp $(BUILD_DIR)/final/fps.gds $(@D)/
	for mode in func shift capture; do \
	  sed -E '/^set_driving_cell/s/ -library [^ ]+//' $(BUILD_DIR)/final/fps_$$mode.sdc > $(@D)/fps_$$mode.sdc; \
	done

# Hand-off views checked by use: the abstract read back, the timing models under a top against flat timing,
# the netlist against the RTL, each SPEF and SDC on the netlist, and the scan chain file in the shift simulation
VIEWS_CHECKS = $(BUILD_DIR)/checks/views
check-abstract: $(HANDOFF)/fps_scan_chains.json
	python3 scripts/check_abstract.py --lef $(HANDOFF)/fps.lef --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --work $(VIEWS_CHECKS)/abstract --layout "$(LAYOUT)"
check-models: $(HANDOFF)/fps_scan_chains.json
	python3 scripts/check_model.py --handoff $(HANDOFF) --work $(VIEWS_CHECKS)/models --layout "$(LAYOUT)"
check-netlist: $(HANDOFF)/fps_scan_chains.json
	SOURCES="$(RTL_SOURCES)" $(EQUIVALENCE) --netlist $(HANDOFF)/fps.v --folder checks/views/equivalence
check-parasitics: $(HANDOFF)/fps_scan_chains.json
	python3 scripts/check_parasitics.py --handoff $(HANDOFF) --work $(VIEWS_CHECKS)/parasitics --layout "$(LAYOUT)"
check-scan-file: $(HANDOFF)/fps_scan_chains.json
	python3 scripts/scan_shift.py --netlist $(HANDOFF)/fps.v --chains $< --platform $(PLATFORM_DIR) \
	  --work $(VIEWS_CHECKS)/scan_shift --simulate "$(SIMULATE_HOOK)"
check-pins: $(HANDOFF)/fps_scan_chains.json
	python3 scripts/compare_pins.py --lef $(HANDOFF)/fps.lef --reference signoff/pins_release_1_0.txt
check-views:
	$(MAKE) -k check-abstract check-models check-netlist check-parasitics check-scan-file check-pins

# The same checks on spoiled copies of the views, each of which must fail
check-views-bad: $(HANDOFF)/fps_scan_chains.json
	HANDOFF=$(HANDOFF) WORK=$(BUILD_DIR)/checks/views_bad LAYOUT_COMMAND="$(LAYOUT)" SIMULATE_COMMAND="$(SIMULATE_HOOK)" \
	  EQUIVALENCE_COMMAND="$(EQUIVALENCE)" SOURCES="$(RTL_SOURCES)" bash tests/cases/views_bad/run.sh

.PHONY: check-abstract check-models check-netlist check-parasitics check-scan-file check-pins check-views check-views-bad

# Bump feed points for the IR-drop check
power-sources: $(BUILD_DIR)/final/fps.def
	python3 scripts/power_sources.py --def $< --out signoff/power_sources.toml

# Drop of each supply by layer, drop maps, the drop at the least favourable bump offset, and power by group
# Reads the instance power of the two sign-off power runs that make signoff writes.
IR_DIR = $(BUILD_DIR)/ir
SIGNOFF_NAME ?= fps
POWER_FILES ?= signoff/power_
IR_ANALYSIS = QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads $(NUM_THREADS) scripts/ir_layers.tcl
ir-maps: $(BUILD_DIR)/final/fps.def
	@mkdir -p $(IR_DIR)
	python3 scripts/power_sources.py --def $< --out $(IR_DIR)/offset_sources.toml --least-favourable
	set -e; for workload in func shift; do \
	  macro_mw=$$(sed -n 's/^macro_mw.fakeregfile_32x46 = //p' $(POWER_FILES)$$workload.toml); \
	  run=$(BUILD_DIR)/signoff/$(SIGNOFF_NAME)-$$workload; \
	  for net in VDD VSS; do \
	    IR_DB=$$run/layout/final.odb IR_POWER=$$run/power/instances.tsv IR_NET=$$net IR_MACRO_MW=$$macro_mw \
	      IR_OUT=$(IR_DIR)/$$workload $(IR_ANALYSIS) 2>&1 | tee $(IR_DIR)/$$workload.$$net.log; \
	    python3 scripts/drop_map.py --maps $(IR_DIR)/$$workload --net $$net --def $< --sources signoff/power_sources.toml \
	      --limit-mv 16.8 --title "$$net drop, $$workload" --out $(IR_DIR)/$$workload/$$net.png; \
	    IR_DB=$$run/layout/final.odb IR_POWER=$$run/power/instances.tsv IR_NET=$$net IR_MACRO_MW=$$macro_mw \
	      IR_SOURCES=$(IR_DIR)/offset_sources.toml IR_OUT=$(IR_DIR)/$$workload-offset $(IR_ANALYSIS) 2>&1 \
	      | tee $(IR_DIR)/$$workload-offset.$$net.log; \
	  done; \
	done
	grep -H "Percentage drop" $(IR_DIR)/*.log
	for workload in func shift; do \
	  python3 scripts/group_power.py --power $(BUILD_DIR)/signoff/$(SIGNOFF_NAME)-$$workload/power/instances.tsv \
	    --chains $(HANDOFF)/fps_scan_chains.json --workload $$workload \
	    --macro-mw $$(sed -n 's/^macro_mw.fakeregfile_32x46 = //p' $(POWER_FILES)$$workload.toml) || exit 1; \
	done 2>&1 | tee $(IR_DIR)/group_power.txt

.PHONY: ir-maps

# Equivalence of the placed netlist with the RTL
equivalence: $(BUILD_DIR)/detail_place/fps.def
	SOURCES="$(RTL_SOURCES)" $(EQUIVALENCE) $(EQUIVALENCE_OPTIONS)

# Constraints and taps of the placed design
EARLY_DEFINES ?=
early: $(BUILD_DIR)/detail_place/fps.def
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) $(EARLY_DEFINES) --early $< --out $(BUILD_DIR)/signoff-early \
	  -j $(NUM_THREADS)

# Floorplan and scan targets of the placed design
check-place: $(BUILD_DIR)/detail_place/fps.def
	python3 scripts/check_floorplan.py --platform $(PLATFORM_DIR) --floorplan $(BUILD_DIR)/scan_swap/fps.def \
	  --placed $< --chains $(BUILD_DIR)/scan_stitch/scan_chains.json --flow flow

# Function checks of the sign-off command: lock, design description, bench and mutants
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
function:
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) --only $(SIGNOFF_FUNCTION) --out $(BUILD_DIR)/signoff-function

# Dependent-traffic throughput of the bench at the least and greatest window depths
bench-depths:
	python3 scripts/bench_depths.py --design design.json --depths 12 24 --work $(BUILD_DIR)/bench_depths \
	  --simulate "$(SIMULATE_HOOK)"

# Tests of the reference model and the project's scripts
pytest:
	$(PYTEST_PYTHON) -m pytest -q tests

# Continuous integration: the model and script tests first, then the sign-off command's function checks, beside
# the layout flow through placement and the three checks of the placed design, and the 950 MHz grade's synthesis
# and flow through placement with its early check and equivalence proof
# The early check's constraint audit is the longest step (13 minutes of a 20-minute run one after the other), so
# it starts as soon as placement ends, while the benches and mutants still run.
CI_JOBS ?= 6
ci: pytest
	$(MAKE) -j $(CI_JOBS) --output-sync=target function bench-depths crossing-sources check-place equivalence early \
	  grade-equivalence grade-early

.PHONY: function bench-depths pytest ci cts route final handoff power-sources

# Own checks: scan shift, reset from unknown state and placed figures
CHECKS_DIR = $(BUILD_DIR)/checks
CHECK_DEF ?= $(firstword $(wildcard $(BUILD_DIR)/final/fps.def) $(BUILD_DIR)/detail_place/fps.def)
SCAN_CHAINS = $(BUILD_DIR)/scan_stitch/scan_chains.json
SIMULATE_HOOK = bash $(CURDIR)/tools/simulate.sh

# Netlist of the layout that the DEF was written from
$(CHECKS_DIR)/fps.v: $(CHECK_DEF) flow/write_netlist.tcl
	@mkdir -p $(@D)
	CHECK_DB=$(<:.def=.odb) CHECK_NETLIST=$@ $(LAYOUT) flow/write_netlist.tcl 2>&1 | tee $(@D)/write_netlist.log

scan-shift: $(CHECKS_DIR)/fps.v
	python3 scripts/scan_shift.py --netlist $< --chains $(SCAN_CHAINS) --platform $(PLATFORM_DIR) \
	  --work $(CHECKS_DIR)/scan_shift --simulate "$(SIMULATE_HOOK)"

DESIGN_JSON ?= design.json
reset-x: $(CHECKS_DIR)/fps.v
	python3 scripts/reset_x.py --rtl --design $(DESIGN_JSON) --netlist $< --platform $(PLATFORM_DIR) \
	  --work $(CHECKS_DIR)/reset_x --simulate "$(SIMULATE_HOOK)"

FIGURES_LIMITS ?= signoff/fps.limits.toml
FIGURES_OPTIONS ?=
figures: $(CHECK_DEF)
	python3 scripts/placed_figures.py --platform $(PLATFORM_DIR) --def $< --chains $(SCAN_CHAINS) \
	  --limits $(FIGURES_LIMITS) $(FIGURES_OPTIONS)

# Registers that another domain samples as held data, without a reset in the RTL
crossing-sources:
	python3 scripts/crossing_sources.py --config signoff/fps_common.toml --design $(DESIGN_JSON) \
	  --work $(CHECKS_DIR)/crossing_sources

# Run them all, so that one failure does not hide another
own-checks:
	$(MAKE) -k scan-shift reset-x figures crossing-sources check-views

.PHONY: scan-shift reset-x figures crossing-sources own-checks

# ECO 1's scripts (eco/) changed release 1.2's routed layout in metal only. The sources now hold its function, so
# the layout no longer needs them, and they run only at the commit that made release 1.2's sign-off (see README).

# The 950 MHz grade: a copy of the sources, with a design description and bench runs at the grade's period, built
# on every layer under its own folder by the same flow and constraints, with the core period and the grade's flow
# settings passed as variables. The placed-figures check reports its placed cells without the part's bar.
# Settings: release 1.0's pin shapes (flow/floorplan.tcl); M5 supply straps every 2.7 um, the part's pitch too from
# release 1.3, since at the least favourable bump offset the grade dropped 2.45% on VSS with straps every 5.4 um,
# 1.6 mV of it between M5 and the rails (flow/pdn.tcl);
# bank 3's region kept through the second global
# placement, since the grade's timing drew its logic 21.6 um from its SRAM (flow/place.tcl); two buffers in front
# of the clock pins of the registers whose paths from the LSU wakeup and writeback inputs have less than 10 ps once
# the tree stands (flow/input_skew.tcl); and on the routed layout, SLVT twins for the skew buffers of each leaf whose
# latest register arrives more than 47 ps after the mean clock arrival (two buffers everywhere put one register
# 53.1 ps after the port registers' mean in sign-off, past the clock check's 5% of the period, 52.6 ps), then for
# the paths under 5 ps at SS, each kept only if hold at FF keeps 5 ps (flow/vt_eco.tcl). Runs 021 to 024, on the
# sources of release 1.2 with ECO 1's function.
GRADE_DIR = $(BUILD_DIR)/grade950
GRADE_SOURCE = $(GRADE_DIR)/source
GRADE_RTL = $(addprefix $(GRADE_SOURCE)/,$(RTL_SOURCES))
GRADE_PERIOD_PS = 1052
GRADE_CONFIG = signoff/fps950.toml
GRADE_SETTINGS = FPS_PINS=signoff/pins_release_1_0.txt FPS_PDN_M5_PITCH=2.7 FPS_KEEP_REGIONS=bank3 FPS_INPUT_SKEW="BUFx4f_ASAP7_75t_L 2 10" FPS_VT_ECO="5 5 47"
GRADE_MAKE = $(MAKE) BUILD_DIR=$(GRADE_DIR) RTL_SOURCES="$(GRADE_RTL)" CORE_PERIOD_PS=$(GRADE_PERIOD_PS) \
  DESIGN_JSON=$(GRADE_SOURCE)/design.json SIGNOFF_CONFIG=$(GRADE_CONFIG) SIGNOFF_NAME=fps950 POWER_FILES=signoff/power950_ \
  FIGURES_LIMITS=signoff/fps950.limits.toml FIGURES_OPTIONS=--cells-without-bar EARLY_DEFINES="-D grade=$(GRADE_DIR)" \
  $(GRADE_SETTINGS)

GRADE_COPIED = rtl tb model doc constraints tests design.json
grade_source_inputs = scripts/source_copy.py scripts/grade_source.py \
  $(shell find $(GRADE_COPIED) -type f -not -path '*/__pycache__/*')
$(GRADE_SOURCE)/design.json: $(STAMPS)/grade_source.sha
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)
	cp -r $(GRADE_COPIED) $(GRADE_SOURCE)/
	python3 scripts/source_copy.py --copy $(GRADE_SOURCE)
	python3 scripts/grade_source.py --source $(GRADE_SOURCE) --copy $(GRADE_SOURCE) --period-ns 1.052
grade-source: $(GRADE_SOURCE)/design.json
grade-place: grade-source
	$(GRADE_MAKE) place
grade: grade-source
	$(GRADE_MAKE) final
grade-handoff: grade-source
	$(GRADE_MAKE) handoff
grade-mode-timing: grade-source
	$(GRADE_MAKE) mode-timing
grade-ir-maps: grade-source
	$(GRADE_MAKE) ir-maps
grade-own-checks: grade-handoff
	$(GRADE_MAKE) own-checks
grade-equivalence grade-early grade-check-place: grade-%: grade-place
	$(GRADE_MAKE) $*
grade-function: grade-source
	signoff run $(GRADE_CONFIG) -D build=$(BUILD_DIR) -D grade=$(GRADE_DIR) --only $(SIGNOFF_FUNCTION) \
	  --out $(BUILD_DIR)/signoff-grade950-function

.PHONY: grade-source grade-place grade grade-handoff grade-mode-timing grade-ir-maps grade-own-checks grade-equivalence \
  grade-early grade-check-place grade-function

# Whole sign-off: the layout through every stage to GDS and its hand-off views, then the command on both power
# workloads beside the project's own checks, and the drop maps once both power runs have ended. Every step runs
# even when an earlier one fails, and the target fails if any did. The functional run's constraint audits take
# hours on one core each, so the shorter steps run beside it.
SIGNOFF_JOBS ?= 4
signoff:
	status=0; \
	$(MAKE) final handoff || status=1; \
	$(MAKE) -k signoff-base || status=1; \
	exit $$status

signoff-base:
	status=0; \
	$(MAKE) -k -j 3 signoff-func signoff-shift own-checks || status=1; \
	$(MAKE) ir-maps || status=1; \
	exit $$status

signoff-func:
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) -j $(SIGNOFF_JOBS) --record --out $(BUILD_DIR)/signoff/fps-func

signoff-shift:
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) -D workload=shift --only power,ir -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_DIR)/signoff/fps-shift

signoff-grade:
	status=0; \
	signoff run $(GRADE_CONFIG) -D build=$(BUILD_DIR) -D grade=$(GRADE_DIR) -j $(SIGNOFF_JOBS) --record \
	  --out $(GRADE_DIR)/signoff/fps950-func || status=1; \
	signoff run $(GRADE_CONFIG) -D build=$(BUILD_DIR) -D grade=$(GRADE_DIR) -D workload=shift --only power,ir \
	  -j $(SIGNOFF_JOBS) --out $(GRADE_DIR)/signoff/fps950-shift || status=1; \
	$(MAKE) grade-ir-maps || status=1; \
	$(MAKE) grade-own-checks || status=1; \
	exit $$status

.PHONY: signoff signoff-base signoff-func signoff-shift signoff-grade

include model/model.mk
