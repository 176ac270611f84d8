# release 1.1: the RTL and bench patch, its synthesis, and a metal-only ECO on
# the 1.0 final database, in a build folder of its own
RELEASE_1_0_DIR := build/craterlet
ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_DESIGN := $(ECO1_SRC)/design.json
ECO1_START := $(RELEASE_1_0_DIR)/6_final.odb
ECO1_COMMON := flow/common.tcl flow/settings.tcl constraints/func.sdc
ECO1_SIGNOFF_OUT := build/signoff/craterlet_eco1

.PHONY: eco1-src eco1-synth eco1 eco1-final eco1-gds eco1-picture eco1-layout signoff-eco1 own-checks-eco1 \
	bench-test-eco1 frozen-layers frozen-layers-bad views-eco1 merge-base-eco1

eco1-src:
	@BUILD_DIR=$(ECO1_DIR) $(STAGE) eco1_src "eco/apply.sh eco/eco1.patch design.json $(DESIGN_FILES) tb/craterlet_tb.sv" \
		eco/apply.sh eco/eco1.patch $(ECO1_SRC)

# the patched RTL's own synthesis, against which the ECO netlist is proved
eco1-synth: eco1-src
	@BUILD_DIR=$(ECO1_DIR) DESIGN_JSON=$(ECO1_DESIGN) $(STAGE) synth \
		"flow/synth.tcl flow/settings.tcl flow/abc.script $(ECO1_DESIGN) $(sort $(wildcard $(ECO1_SRC)/rtl/*.sv))" \
		yosys -c flow/synth.tcl

# spares wired and the changed nets routed again (7_1_netlist, 7_2_route)
eco1: eco1-synth final
	@BUILD_DIR=$(ECO1_DIR) ECO_START=$(ECO1_START) $(STAGE) eco1 "eco/eco1.tcl $(ECO1_COMMON) $(ECO1_START)" \
		$(OPENROAD) eco/eco1.tcl

eco1-final: eco1
	@BUILD_DIR=$(ECO1_DIR) $(STAGE) final "eco/final.tcl $(ECO1_COMMON) $(ECO1_DIR)/7_2_route.odb" \
		$(OPENROAD) eco/final.tcl

eco1-gds: eco1-final
	@BUILD_DIR=$(ECO1_DIR) $(STAGE) gds "flow/gds.py flow/fill_activ.py flow/fill_metal.py $(ECO1_DIR)/6_final.def" \
		$(PYTHON_EXE) flow/gds.py --def $(ECO1_DIR)/6_final.def --top $(TOP) \
		--out $(ECO1_DIR)/6_final.gds --work $(ECO1_DIR)/gds

eco1-picture: eco1-gds
	@BUILD_DIR=$(ECO1_DIR) $(STAGE) layout_picture "flow/picture.py $(ECO1_DIR)/6_final.def" \
		klayout -zz -r flow/picture.py -rd def_path=$(ECO1_DIR)/6_final.def \
		-rd png_path=$(ECO1_DIR)/craterlet_routed.png -rd width=1600

eco1-layout: eco1-gds eco1-picture

signoff-eco1: eco1-layout
	@set -o pipefail; status=0; \
	signoff run signoff/craterlet_eco1.toml -j $(SIGNOFF_JOBS) --record --out $(ECO1_SIGNOFF_OUT) 2>&1 \
		| tee $(ECO1_DIR)/logs/signoff.log || status=1; \
	$(MAKE) own-checks-eco1 || status=1; \
	exit $$status

# the project's own checks on the ECO database and netlist; the floorplan
# check reads the placed 1.0 database, whose placement the ECO keeps
own-checks-eco1:
	$(MAKE) -k scan-shift-sim xcheck-rtl xcheck-synth xcheck-final check-targets frozen-layers \
		BUILD_DIR=$(ECO1_DIR) DESIGN_JSON=$(ECO1_DESIGN) OWN_DIR=build/own_checks_eco1 \
		CHAIN_REPORT=$(RELEASE_1_0_DIR)/reports/scan_chains.txt

bench-test-eco1: eco1-src
	signoff run signoff/craterlet_eco1.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_DIR)/bench_eco1

# every layer below the metal stack equal to 1.0's, fill included
frozen-layers:
	$(PYTHON_EXE) scripts/frozen_layers.py --before $(RELEASE_1_0_DIR)/6_final.gds --after $(ECO1_DIR)/6_final.gds \
		> $(ECO1_DIR)/logs/frozen_layers.log 2>&1; status=$$?; grep -v "shapes, equal$$" $(ECO1_DIR)/logs/frozen_layers.log; exit $$status

frozen-layers-bad:
	mkdir -p $(ECO1_DIR)/bad
	$(PYTHON_EXE) tests/cases/move_fill_shape.py --gds $(ECO1_DIR)/6_final.gds --layer 1/22 --out $(ECO1_DIR)/bad/moved_activ_fill.gds
	if $(PYTHON_EXE) scripts/frozen_layers.py --before $(RELEASE_1_0_DIR)/6_final.gds --after $(ECO1_DIR)/bad/moved_activ_fill.gds \
		> $(ECO1_DIR)/bad/moved_activ_fill.log 2>&1; then echo "a moved Activ fill shape passed"; exit 1; fi
	grep "^FAIL layer 1/22" $(ECO1_DIR)/bad/moved_activ_fill.log

# hand-off views and merge base of 1.1, beside 1.0's
views-eco1:
	$(MAKE) views BUILD_DIR=$(ECO1_DIR)

merge-base-eco1:
	$(MAKE) merge-base BUILD_DIR=$(ECO1_DIR)
