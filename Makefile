SHELL := /bin/bash

DESIGN_JSON ?= design.json
SDC_FILE ?= constraints/func.sdc
THREADS ?= 6

BUILD_DIR := build/craterlet
PYTHON ?= python3
PYTHON_EXE ?= python3
TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])' 2>/dev/null)
DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

export BUILD_DIR SDC_FILE DESIGN_JSON TOP
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
STAGE := flow/stage.sh
COMMON := flow/common.tcl flow/settings.tcl $(SDC_FILE)

.PHONY: synth floorplan scan pdn global_place resize scan_stitch detail_place place picture slack-compare \
	cts shift_hold line_hold spares global_route decap detail_route route eco_shift eco eco_round2 final gds layout_picture signoff \
	signoff-craterlet own-checks \
	flow-checks check-floorplan check-floorplan-bad ci-flow clean-flow

# synthesis
synth:
	@test -n "$(TOP)" || { echo "cannot read top and files from $(DESIGN_JSON)"; exit 1; }
	@$(STAGE) synth "flow/synth.tcl flow/settings.tcl flow/abc.script $(DESIGN_JSON) $(DESIGN_FILES)" \
		yosys -c flow/synth.tcl

# floorplan, pad ring, macros and keep-out
floorplan: synth
	@$(STAGE) floorplan "flow/floorplan.tcl flow/pad_map.tsv $(COMMON) $(BUILD_DIR)/1_synth.v" \
		$(OPENROAD) flow/floorplan.tcl

scan: floorplan
	@$(STAGE) scan "flow/scan_replace.tcl $(COMMON) $(BUILD_DIR)/2_floorplan.odb" \
		$(OPENROAD) flow/scan_replace.tcl

pdn: scan
	@$(STAGE) pdn "flow/pdn.tcl $(COMMON) $(BUILD_DIR)/3_scan.odb" \
		$(OPENROAD) flow/pdn.tcl

global_place: pdn
	@$(STAGE) global_place "flow/global_place.tcl $(COMMON) $(BUILD_DIR)/4_pdn.odb" \
		$(OPENROAD) flow/global_place.tcl

resize: global_place
	@$(STAGE) resize "flow/resize.tcl $(COMMON) $(BUILD_DIR)/5_1_global_place.odb" \
		$(OPENROAD) flow/resize.tcl

# scan chains are stitched by location between resize and detailed placement
scan_stitch: resize
	@$(STAGE) scan_stitch "flow/scan_stitch.tcl $(COMMON) $(BUILD_DIR)/5_2_resize.odb" \
		$(OPENROAD) flow/scan_stitch.tcl

DETAIL_PLACE_INPUT ?= $(BUILD_DIR)/5_3_scan_stitch.odb
export DETAIL_PLACE_INPUT

detail_place: scan_stitch
	@$(STAGE) detail_place "flow/detail_place.tcl $(COMMON) $(DETAIL_PLACE_INPUT)" \
		$(OPENROAD) flow/detail_place.tcl

picture: detail_place
	@$(STAGE) picture "flow/picture.py $(BUILD_DIR)/5_4_detail_place.def" \
		klayout -zz -r flow/picture.py -rd def_path=$(BUILD_DIR)/5_4_detail_place.def \
		-rd png_path=$(BUILD_DIR)/craterlet_placed.png -rd width=1600

place: detail_place picture

# clock trees, with the macros clocked early
cts: detail_place
	@$(STAGE) cts "flow/cts.tcl $(COMMON) $(BUILD_DIR)/5_4_detail_place.odb" \
		$(OPENROAD) flow/cts.tcl

shift_hold: cts
	@$(STAGE) shift_hold "flow/shift_hold.tcl $(COMMON) constraints/shift.sdc $(BUILD_DIR)/5_5_cts.odb" \
		$(OPENROAD) flow/shift_hold.tcl

line_hold: shift_hold
	@$(STAGE) line_hold "flow/line_hold.tcl $(COMMON) $(BUILD_DIR)/5_6_shift_hold.odb" \
		$(OPENROAD) flow/line_hold.tcl

spares: line_hold
	@$(STAGE) spares "flow/spares.tcl $(COMMON) $(BUILD_DIR)/5_7_line_hold.odb" \
		$(OPENROAD) flow/spares.tcl

# routing
global_route: spares
	@$(STAGE) global_route "flow/global_route.tcl $(COMMON) $(BUILD_DIR)/5_8_spares.odb" \
		$(OPENROAD) flow/global_route.tcl

decap: global_route
	@$(STAGE) decap "flow/decap.tcl $(COMMON) $(BUILD_DIR)/6_1_global_route.odb" \
		$(OPENROAD) flow/decap.tcl

detail_route: decap
	@$(STAGE) detail_route "flow/detail_route.tcl $(COMMON) $(BUILD_DIR)/6_2_decap.odb" \
		$(OPENROAD) flow/detail_route.tcl

route: detail_route

# the last timing misses are mended on the routed design with extracted
# parasitics: shift-mode hold first, then functional setup and hold twice,
# because the cells that the first functional round adds are estimated from
# global routes, which read up to 70% under extraction in the crowded FIFO
# read multiplexers, so the second round repairs what their routing left
# (arguments: stage, mode, input without .odb, output, round name, further inputs)
define eco_stage
@$(STAGE) $(1) "flow/extract.tcl flow/eco.tcl $(COMMON) $(6) $(3).odb" \
	bash -c "EXTRACT_INPUT=$(3).odb EXTRACT_SPEF=$(3).spef $(OPENROAD) flow/extract.tcl \
	&& ECO_MODE=$(2) ECO_NAME=$(5) ECO_INPUT=$(3).odb ECO_SPEF=$(3).spef ECO_OUTPUT=$(4) $(OPENROAD) flow/eco.tcl"
endef

eco_shift: detail_route
	$(call eco_stage,eco_shift,shift,$(BUILD_DIR)/6_3_detail_route,$(BUILD_DIR)/6_4_eco_shift.odb,eco_shift,constraints/shift.sdc)

eco: eco_shift
	$(call eco_stage,eco,func,$(BUILD_DIR)/6_4_eco_shift,$(BUILD_DIR)/6_5_eco.odb,eco_func)

# the second functional round repairs only where the first one's routed and
# extracted result still misses (flow/eco_check.tcl exits with 10), and
# otherwise passes the database on unchanged: a round on a database that the
# first round resized stopped once with RSZ-0074, a global route of a resized
# cell's net that no longer reached its pin
ECO_ROUND2 := ECO_MODE=func ECO_NAME=eco_func2 ECO_INPUT=$(BUILD_DIR)/6_5_eco.odb ECO_SPEF=$(BUILD_DIR)/6_5_eco.spef \
	ECO_OUTPUT=$(BUILD_DIR)/6_6_eco_round2.odb

eco_round2: eco
	@$(STAGE) eco_round2 "flow/extract.tcl flow/eco_check.tcl flow/eco.tcl $(COMMON) $(BUILD_DIR)/6_5_eco.odb" \
		bash -c "EXTRACT_INPUT=$(BUILD_DIR)/6_5_eco.odb EXTRACT_SPEF=$(BUILD_DIR)/6_5_eco.spef $(OPENROAD) flow/extract.tcl \
		&& { status=0; $(ECO_ROUND2) $(OPENROAD) flow/eco_check.tcl || status=\$$?; \
		case \$$status in \
			0) cp $(BUILD_DIR)/6_5_eco.odb $(BUILD_DIR)/6_6_eco_round2.odb;; \
			10) $(ECO_ROUND2) $(OPENROAD) flow/eco.tcl;; \
			*) exit \$$status;; \
		esac; }"

# filler, netlists, parasitics and the stream
final: eco_round2
	@$(STAGE) final "flow/final.tcl $(COMMON) $(BUILD_DIR)/6_6_eco_round2.odb" \
		$(OPENROAD) flow/final.tcl

gds: final
	@$(STAGE) gds "flow/gds.py flow/fill_activ.py flow/fill_metal.py $(BUILD_DIR)/6_final.def" \
		$(PYTHON_EXE) flow/gds.py --def $(BUILD_DIR)/6_final.def --top $(TOP) \
		--out $(BUILD_DIR)/6_final.gds --work $(BUILD_DIR)/gds

layout_picture: gds
	@$(STAGE) layout_picture "flow/picture.py $(BUILD_DIR)/6_final.def" \
		klayout -zz -r flow/picture.py -rd def_path=$(BUILD_DIR)/6_final.def \
		-rd png_path=$(BUILD_DIR)/craterlet_routed.png -rd width=1600

# sign-off from the sources: every stage, the command, then the project's own checks
SIGNOFF_OUT := build/signoff/craterlet
# the checks run side by side and their results do not depend on the count
SIGNOFF_JOBS ?= 12

signoff-craterlet: gds layout_picture
	@set -o pipefail; status=0; \
	signoff run signoff/craterlet.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT) 2>&1 | tee $(BUILD_DIR)/logs/signoff.log || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

signoff: signoff-craterlet

# the flow's timing of the final database beside sign-off's, worst endpoints first
SIGNOFF_TIMING := $(SIGNOFF_OUT)/timing
COMPARE := python3 scripts/slack_compare.py

slack-compare:
	for mode in func shift; do \
		COMPARE_MODE=$$mode COMPARE_OUT=$(BUILD_DIR)/reports/slack_$$mode.tsv $(OPENROAD) scripts/slack_compare.tcl \
			> $(BUILD_DIR)/logs/slack_compare_$$mode.log 2>&1 || exit 1; \
	done
	{ $(COMPARE) --flow $(BUILD_DIR)/reports/slack_func.tsv --signoff $(SIGNOFF_TIMING)/func/slow_1p08V_125C/sta.tsv \
		--side max --title "func, slow_1p08V_125C, setup" && echo && \
	$(COMPARE) --flow $(BUILD_DIR)/reports/slack_func.tsv --signoff $(SIGNOFF_TIMING)/func/fast_1p32V_m40C/sta.tsv \
		--side min --title "func, fast_1p32V_m40C, hold" && echo && \
	$(COMPARE) --flow $(BUILD_DIR)/reports/slack_shift.tsv --signoff $(SIGNOFF_TIMING)/shift/fast_1p32V_m40C/sta.tsv \
		--side min --title "shift, fast_1p32V_m40C, hold"; } > $(BUILD_DIR)/reports/slack_compare.md

ifneq ($(wildcard scripts/own_checks.mk),)
include scripts/own_checks.mk
else
own-checks:
	@echo "own-checks: scripts/own_checks.mk is missing"; exit 1
endif

# checks on the globally placed database
flow-checks: global_place
	@$(STAGE) flow_checks "flow/ci_checks.tcl $(COMMON) $(BUILD_DIR)/5_1_global_place.odb" \
		env CHECK_INPUT=$(BUILD_DIR)/5_1_global_place.odb $(OPENROAD) flow/ci_checks.tcl

CHECK_FLOORPLAN := openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	--pad-map flow/pad_map.tsv

check-floorplan: global_place
	$(CHECK_FLOORPLAN) --odb $(BUILD_DIR)/5_1_global_place.odb --settings flow/settings.tcl

# the check must fail, with the expected item, on a moved macro and on a wrong routing layer
check-floorplan-bad: global_place
	$(OPENROAD) -db $(BUILD_DIR)/5_1_global_place.odb tests/cases/move_macro.tcl \
		> $(BUILD_DIR)/logs/bad_moved_macro.log 2>&1
	if $(CHECK_FLOORPLAN) --odb $(BUILD_DIR)/bad_moved_macro.odb --settings flow/settings.tcl \
		>> $(BUILD_DIR)/logs/bad_moved_macro.log 2>&1; then echo "moved macro passed"; exit 1; fi
	grep "^FAIL macro" $(BUILD_DIR)/logs/bad_moved_macro.log
	if $(CHECK_FLOORPLAN) --odb $(BUILD_DIR)/5_1_global_place.odb --settings tests/cases/settings_topmetal1.tcl \
		> $(BUILD_DIR)/logs/bad_layer.log 2>&1; then echo "TopMetal1 signal routing passed"; exit 1; fi
	grep "^FAIL signal layers in settings" $(BUILD_DIR)/logs/bad_layer.log

ci-flow: flow-checks check-floorplan check-floorplan-bad

clean-flow:
	rm -rf $(BUILD_DIR)

include scripts/views.mk
include scripts/ci.mk
include scripts/release.mk
include scripts/power_basis.mk
include scripts/gating_trial.mk
