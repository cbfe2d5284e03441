FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
CPUS ?= 0-$(shell expr $(THREADS) - 1)

TECH_DIR = build/tech
BUILD_DIR = build/itp
SDC_FUNC = constraints/itp_func.sdc
SDC_SHIFT = constraints/itp_shift.sdc
MACROS = fakeram_256x64 fakeram7_128x64
SYNTH_PERIOD_NS = 1.25

# the RTL list that design.json names, else every file with the package first
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/itp_pkg.sv $(filter-out rtl/itp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

export FLOW_HOME PLATFORM_DIR THREADS TECH_DIR BUILD_DIR SDC_FUNC SDC_SHIFT
export FLOW_DIR = flow

STAGE = flow/stage.sh
PIN = taskset -c $(CPUS)
OPENROAD = $(PIN) openroad -no_init -exit -threads $(THREADS)
COMMON = flow/common.tcl $(TECH_DIR)/tech.tcl $(TECH_DIR)/rc.tcl
CONSTRAINTS = $(SDC_FUNC) /opt/signoff/sdc.tcl

.PHONY: all tech synth floorplan global_place place clock_tree shift_hold global_route detail_route extract eco extract_eco second_eco fix finish signoff signoff-cases ci-flow clean-itp picture
all: finish

tech:
	@mkdir -p $(TECH_DIR)
	@$(STAGE) tech $(TECH_DIR)/tech.tcl "$(MACROS)" flow/technology.tcl flow/stage.sh \
	  $(PLATFORM_DIR)/setRC.tcl $(wildcard $(PLATFORM_DIR)/lef/asap7*.lef) \
	  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) -- \
	  env MACROS="$(MACROS)" $(OPENROAD) flow/technology.tcl

synth: tech
	@mkdir -p $(BUILD_DIR)
	@$(STAGE) synth $(BUILD_DIR)/synth.v "$(SYNTH_PERIOD_NS) $(RTL_FILES)" \
	  flow/synthesis.tcl $(TECH_DIR)/tech.tcl $(RTL_FILES) -- \
	  env RTL_FILES="$(RTL_FILES)" SYNTH_PERIOD_NS=$(SYNTH_PERIOD_NS) $(PIN) yosys -c flow/synthesis.tcl
	@tail -n 4 $(BUILD_DIR)/synth_stat.txt

floorplan: synth
	@$(STAGE) floorplan $(BUILD_DIR)/floorplan.odb "" flow/floorplan.tcl flow/pins.tcl \
	  flow/power_grid.tcl flow/checks.tcl $(COMMON) $(BUILD_DIR)/synth.v -- \
	  $(OPENROAD) flow/floorplan.tcl

global_place: floorplan
	@$(STAGE) global_place $(BUILD_DIR)/global_place.odb "" flow/global_place.tcl flow/pins.tcl \
	  flow/scan.tcl flow/checks.tcl $(COMMON) $(CONSTRAINTS) $(BUILD_DIR)/floorplan.odb -- \
	  $(OPENROAD) flow/global_place.tcl

place: global_place
	@$(STAGE) place $(BUILD_DIR)/placed.odb "" flow/placement.tcl flow/reports.tcl flow/checks.tcl \
	  $(COMMON) $(TECH_DIR)/margins.tcl $(CONSTRAINTS) $(BUILD_DIR)/global_place.odb -- \
	  $(OPENROAD) flow/placement.tcl

clock_tree: place
	@$(STAGE) clock_tree $(BUILD_DIR)/clock_tree.odb "" flow/clock_tree.tcl flow/reports.tcl \
	  flow/checks.tcl flow/scan.tcl $(COMMON) $(TECH_DIR)/margins.tcl $(CONSTRAINTS) $(BUILD_DIR)/placed.odb -- \
	  $(OPENROAD) flow/clock_tree.tcl

shift_hold: clock_tree
	@$(STAGE) shift_hold $(BUILD_DIR)/shift_hold.odb "" flow/shift_hold.tcl flow/reports.tcl \
	  flow/checks.tcl $(COMMON) $(TECH_DIR)/margins.tcl $(SDC_SHIFT) /opt/signoff/sdc.tcl \
	  $(BUILD_DIR)/clock_tree.odb $(BUILD_DIR)/clock_tree_slow.spef $(BUILD_DIR)/clock_tree_fast.spef -- \
	  $(OPENROAD) flow/shift_hold.tcl

global_route: shift_hold
	@$(STAGE) global_route $(BUILD_DIR)/global_route.odb "" flow/global_route.tcl flow/reports.tcl \
	  flow/checks.tcl $(COMMON) $(TECH_DIR)/margins.tcl $(CONSTRAINTS) $(BUILD_DIR)/shift_hold.odb -- \
	  $(OPENROAD) flow/global_route.tcl

detail_route: global_route
	@$(STAGE) detail_route $(BUILD_DIR)/routed.odb "" flow/detail_route.tcl $(COMMON) \
	  $(BUILD_DIR)/global_route.odb -- \
	  $(OPENROAD) flow/detail_route.tcl

extract: detail_route
	@$(STAGE) extract $(BUILD_DIR)/routed.spef "routed" flow/extract.tcl $(COMMON) $(BUILD_DIR)/routed.odb -- \
	  env EXTRACT_STAGE=routed $(OPENROAD) flow/extract.tcl

# the last misses, repaired on the extraction of the route; the nets that the repair leaves alone keep their wires
eco: extract
	@$(STAGE) eco $(BUILD_DIR)/eco.odb "routed eco" flow/eco.tcl flow/route_changed.tcl flow/route_attempts.sh \
	  flow/reports.tcl $(COMMON) $(TECH_DIR)/margins.tcl $(CONSTRAINTS) $(BUILD_DIR)/routed.odb $(BUILD_DIR)/routed.spef -- \
	  env ECO_INPUT=routed ECO_OUTPUT=eco sh -c "$(OPENROAD) flow/eco.tcl && \
	  flow/route_attempts.sh eco $(BUILD_DIR)/logs/eco.log $(OPENROAD)"

# a second round on the extraction of the first round's route, which finish leaves out; at commit 7f5532f its route
# read -50.96 ps against the first round's -52.84 ps (runs/release-repair-rounds.rst)
extract_eco: eco
	@$(STAGE) extract_eco $(BUILD_DIR)/eco.spef "eco" flow/extract.tcl $(COMMON) $(BUILD_DIR)/eco.odb -- \
	  env EXTRACT_STAGE=eco $(OPENROAD) flow/extract.tcl

second_eco: extract_eco
	@$(STAGE) second_eco $(BUILD_DIR)/second_eco.odb "eco second_eco" flow/eco.tcl flow/route_changed.tcl \
	  flow/route_attempts.sh flow/reports.tcl $(COMMON) $(TECH_DIR)/margins.tcl $(CONSTRAINTS) $(BUILD_DIR)/eco.odb \
	  $(BUILD_DIR)/eco.spef -- \
	  env ECO_INPUT=eco ECO_OUTPUT=second_eco sh -c "$(OPENROAD) flow/eco.tcl && \
	  flow/route_attempts.sh second_eco $(BUILD_DIR)/logs/second_eco.log $(OPENROAD)"

# the last slew and port-buffer misses of the ECO's route, mended with buffers on its extraction, then hold in both modes
fix: extract_eco
	@$(STAGE) fix $(BUILD_DIR)/fixed.odb "" flow/last_fixes.tcl flow/shift_fixes.tcl flow/route_changed.tcl \
	  flow/route_attempts.sh flow/reports.tcl $(COMMON) $(CONSTRAINTS) $(SDC_SHIFT) $(BUILD_DIR)/eco.odb \
	  $(BUILD_DIR)/eco.spef -- \
	  sh -c "$(OPENROAD) flow/last_fixes.tcl && $(OPENROAD) flow/shift_fixes.tcl && \
	  { [ ! -e $(BUILD_DIR)/fixed_unrouted.odb ] || flow/route_attempts.sh fixed $(BUILD_DIR)/logs/fix.log $(OPENROAD); }"

finish: fix
	@$(STAGE) finish $(BUILD_DIR)/final.odb "" flow/finish.tcl flow/reports.tcl $(COMMON) $(CONSTRAINTS) \
	  $(BUILD_DIR)/fixed.odb -- \
	  $(OPENROAD) flow/finish.tcl
	@$(STAGE) gds $(BUILD_DIR)/final.gds "" flow/gds.sh $(TECH_DIR)/tech.tcl $(BUILD_DIR)/final.def -- \
	  $(PIN) flow/gds.sh $(BUILD_DIR)

# every stage, the sign-off run and the project's own checks on the finished block
signoff: finish
	THREADS=$(THREADS) $(PIN) scripts/signoff.sh

# the negative cases of the views and of the correlation and stage checks, which need the routed and signed-off
# block and so cannot run in CI, which stops at global placement
signoff-cases: views
	bash tests/cases/views_broken.sh
	BUILD=build $(PIN) bash scripts/check_correlation_rc_fails.sh
	BUILD=build THREADS=$(THREADS) $(PIN) bash scripts/check_correlation_paths_fails.sh
	BUILD=build THREADS=$(THREADS) $(PIN) bash scripts/check_stage_fails.sh

picture: runs/placed.png runs/final.png

# small pictures of the placement and the finished layout for the README
runs/placed.png runs/final.png: runs/%.png: $(BUILD_DIR)/%.odb flow/picture.tcl
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$* $(OPENROAD) flow/picture.tcl
	convert $(BUILD_DIR)/reports/$*_full.png -resize 560x -colors 64 $@

# CI: through global placement, then the constraint and legality findings of that run
ci-flow: global_place
	@flow/ci_checks.sh $(BUILD_DIR)

clean-itp:
	rm -rf $(BUILD_DIR)

-include flow/views.mk
