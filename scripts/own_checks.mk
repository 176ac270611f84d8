OWN_DIR := build/own_checks
OWN_BAD := $(OWN_DIR)/bad
OWN_OPENROAD := openroad -no_init -no_splash -exit -threads 2 -python
FINAL_NETLIST ?= $(BUILD_DIR)/6_final.v
FINAL_ODB ?= $(BUILD_DIR)/6_final.odb
CHAIN_REPORT ?= $(BUILD_DIR)/reports/scan_chains.txt
TARGET_INPUTS := --pad-map flow/pad_map.tsv --settings flow/settings.tcl

.PHONY: own-checks own-checks-bad scan-shift-sim xcheck-rtl xcheck-synth xcheck-final check-targets

OWN_CHECKS := check-floorplan scan-shift-sim xcheck-rtl xcheck-synth xcheck-final check-targets clock-tree-report \
	check-release-floorplan reset-assert-timing antenna-strict

# every check runs, and the target fails if any of them failed
own-checks:
	$(MAKE) -k $(OWN_CHECKS)

scan-shift-sim:
	python3 scripts/scan_shift_sim.py --netlist $(FINAL_NETLIST) --chain-report $(CHAIN_REPORT) --out $(OWN_DIR)/scan_shift

xcheck-rtl:
	python3 scripts/xcheck_sim.py --rtl $(DESIGN_JSON) --out $(OWN_DIR)/xcheck_rtl

xcheck-synth:
	python3 scripts/xcheck_sim.py --netlist $(BUILD_DIR)/1_synth.v --out $(OWN_DIR)/xcheck_synth

xcheck-final:
	python3 scripts/xcheck_sim.py --netlist $(FINAL_NETLIST) --out $(OWN_DIR)/xcheck_final

check-targets:
	$(OWN_OPENROAD) scripts/check_targets.py --odb $(FINAL_ODB) $(TARGET_INPUTS)

# $(call expect_failure,NAME,FIRST FAILING ITEM,COMMAND)
define expect_failure
	if $(3) > $(OWN_BAD)/$(1).log 2>&1; then echo "$(1): a bad input passed"; exit 1; fi
	grep -m1 "^FAIL $(2)" $(OWN_BAD)/$(1).log
endef

# each check must fail on a broken copy of its input
own-checks-bad: clock-tree-report-bad check-release-floorplan-bad reset-assert-timing-bad antenna-strict-bad
	mkdir -p $(OWN_BAD)

# scan chains
	python3 tests/cases/break_scan_netlist.py --netlist $(FINAL_NETLIST) --case scan_enable_low --out $(OWN_BAD)/scan_enable_low.v
	$(call expect_failure,scan_enable_low,chain 0 pattern,python3 scripts/scan_shift_sim.py --netlist $(OWN_BAD)/scan_enable_low.v --chain-report $(CHAIN_REPORT) --out $(OWN_BAD)/scan_enable_low)
	python3 tests/cases/break_scan_netlist.py --netlist $(FINAL_NETLIST) --case chain_cut --out $(OWN_BAD)/chain_cut.v
	$(call expect_failure,chain_cut,chain 0 trace,python3 scripts/scan_shift_sim.py --netlist $(OWN_BAD)/chain_cut.v --chain-report $(CHAIN_REPORT) --out $(OWN_BAD)/chain_cut)
	python3 tests/cases/break_scan_netlist.py --netlist $(FINAL_NETLIST) --case chains_crossed --out $(OWN_BAD)/chains_crossed.v
	$(call expect_failure,chains_crossed,chain 0 trace,python3 scripts/scan_shift_sim.py --netlist $(OWN_BAD)/chains_crossed.v --chain-report $(CHAIN_REPORT) --out $(OWN_BAD)/chains_crossed)

# unknown outputs without a reset
	$(call expect_failure,xcheck_rtl_no_reset,spi_miso,python3 scripts/xcheck_sim.py --rtl $(DESIGN_JSON) --out $(OWN_BAD)/xcheck_rtl_no_reset --plusarg skip_reset)
	$(call expect_failure,xcheck_synth_no_reset,line_fp,python3 scripts/xcheck_sim.py --netlist $(BUILD_DIR)/1_synth.v --out $(OWN_BAD)/xcheck_synth_no_reset --plusarg skip_reset)

# spares, decap, keep-out and pads
	$(call expect_failure,targets_missing,database,$(OWN_OPENROAD) scripts/check_targets.py --odb $(OWN_BAD)/missing.odb $(TARGET_INPUTS))
	$(OWN_OPENROAD) tests/cases/break_final_db.py --odb $(FINAL_ODB) --case no_spares --out $(OWN_BAD)/no_spares.odb
	$(call expect_failure,no_spares,spare cells,$(OWN_OPENROAD) scripts/check_targets.py --odb $(OWN_BAD)/no_spares.odb $(TARGET_INPUTS))
	$(OWN_OPENROAD) tests/cases/break_final_db.py --odb $(FINAL_ODB) --case spare_flop_removed --out $(OWN_BAD)/spare_flop_removed.odb
	$(call expect_failure,spare_flop_removed,spare flip-flops,$(OWN_OPENROAD) scripts/check_targets.py --odb $(OWN_BAD)/spare_flop_removed.odb $(TARGET_INPUTS))
	$(OWN_OPENROAD) tests/cases/break_final_db.py --odb $(FINAL_ODB) --case no_decap --out $(OWN_BAD)/no_decap.odb
	$(call expect_failure,no_decap,decap,$(OWN_OPENROAD) scripts/check_targets.py --odb $(OWN_BAD)/no_decap.odb $(TARGET_INPUTS))
	$(OWN_OPENROAD) tests/cases/break_final_db.py --odb $(FINAL_ODB) --case cell_in_keepout --out $(OWN_BAD)/cell_in_keepout.odb
	$(call expect_failure,cell_in_keepout,keep-out cells,$(OWN_OPENROAD) scripts/check_targets.py --odb $(OWN_BAD)/cell_in_keepout.odb $(TARGET_INPUTS))
	$(OWN_OPENROAD) tests/cases/break_final_db.py --odb $(FINAL_ODB) --case strap_in_keepout --out $(OWN_BAD)/strap_in_keepout.odb
	$(call expect_failure,strap_in_keepout,keep-out wires and straps,$(OWN_OPENROAD) scripts/check_targets.py --odb $(OWN_BAD)/strap_in_keepout.odb $(TARGET_INPUTS))
	$(OWN_OPENROAD) tests/cases/break_final_db.py --odb $(FINAL_ODB) --case wire_in_keepout --out $(OWN_BAD)/wire_in_keepout.odb
	$(call expect_failure,wire_in_keepout,keep-out wires and straps,$(OWN_OPENROAD) scripts/check_targets.py --odb $(OWN_BAD)/wire_in_keepout.odb $(TARGET_INPUTS))
	$(OWN_OPENROAD) tests/cases/break_final_db.py --odb $(FINAL_ODB) --case pads_swapped --out $(OWN_BAD)/pads_swapped.odb
	$(call expect_failure,pads_swapped,pads west,$(OWN_OPENROAD) scripts/check_targets.py --odb $(OWN_BAD)/pads_swapped.odb $(TARGET_INPUTS))
	$(call expect_failure,release_pads_swapped,pad,$(OWN_OPENROAD) scripts/floorplan_reference.py --odb $(OWN_BAD)/pads_swapped.odb --reference $(RELEASE_FLOORPLAN))
	$(call expect_failure,monitor_site_overlap,monitor sites,$(OWN_OPENROAD) scripts/check_targets.py --odb $(FINAL_ODB) --pad-map tests/cases/pad_map_monitor_overlap.tsv --settings flow/settings.tcl)

# signal wires and port pins above Metal5
	$(OWN_OPENROAD) tests/cases/break_final_db.py --odb $(FINAL_ODB) --case wire_on_topmetal --out $(OWN_BAD)/wire_on_topmetal.odb
	$(call expect_failure,wire_on_topmetal,signal wires,$(OWN_OPENROAD) scripts/check_targets.py --odb $(OWN_BAD)/wire_on_topmetal.odb $(TARGET_INPUTS))
	$(OWN_OPENROAD) tests/cases/break_final_db.py --odb $(FINAL_ODB) --case port_pin_in_core --out $(OWN_BAD)/port_pin_in_core.odb
	$(call expect_failure,port_pin_in_core,port pins,$(OWN_OPENROAD) scripts/check_targets.py --odb $(OWN_BAD)/port_pin_in_core.odb $(TARGET_INPUTS))

# clock trees after CTS and on the final database, slow corner
TREE_OPENROAD := openroad -no_init -no_splash -exit -threads 2
TREE_CTS_ODB ?= $(BUILD_DIR)/5_5_cts.odb
FINAL_SPEF_MAX ?= $(BUILD_DIR)/6_final_max.spef

.PHONY: clock-tree-report clock-tree-cts clock-tree-final clock-tree-report-bad check-release-floorplan \
	check-release-floorplan-bad stage-slack

clock-tree-report: clock-tree-cts clock-tree-final

clock-tree-cts:
	TREE_INPUT=$(TREE_CTS_ODB) TREE_REPORT=$(BUILD_DIR)/reports/clock_tree_cts.tsv \
		$(TREE_OPENROAD) scripts/clock_tree_report.tcl > $(BUILD_DIR)/logs/clock_tree_cts.log 2>&1 \
		|| { tail -n 20 $(BUILD_DIR)/logs/clock_tree_cts.log; exit 1; }
	cat $(BUILD_DIR)/reports/clock_tree_cts.tsv

clock-tree-final:
	TREE_INPUT=$(FINAL_ODB) TREE_SPEF=$(FINAL_SPEF_MAX) TREE_REPORT=$(BUILD_DIR)/reports/clock_tree_final.tsv \
		$(TREE_OPENROAD) scripts/clock_tree_report.tcl > $(BUILD_DIR)/logs/clock_tree_final.log 2>&1 \
		|| { tail -n 20 $(BUILD_DIR)/logs/clock_tree_final.log; exit 1; }
	cat $(BUILD_DIR)/reports/clock_tree_final.tsv

# the report must fail on the shift constraints, which have no bus or spi
# clock, and on a database whose SPI clock pad drives nothing
clock-tree-report-bad:
	mkdir -p $(OWN_BAD)
	if SDC_FILE=constraints/shift.sdc TREE_INPUT=$(TREE_CTS_ODB) TREE_REPORT=$(OWN_BAD)/clock_tree_shift.tsv \
		$(TREE_OPENROAD) scripts/clock_tree_report.tcl > $(OWN_BAD)/clock_tree_shift.log 2>&1; \
		then echo "clock tree report passed without bus_clk"; exit 1; fi
	grep -m1 "^FAIL: no clock bus_clk" $(OWN_BAD)/clock_tree_shift.log
	CUT_OUTPUT=$(OWN_BAD)/spi_clock_cut.odb $(TREE_OPENROAD) -db $(TREE_CTS_ODB) tests/cases/cut_spi_clock.tcl \
		> $(OWN_BAD)/spi_clock_cut.log 2>&1
	if TREE_INPUT=$(OWN_BAD)/spi_clock_cut.odb TREE_REPORT=$(OWN_BAD)/clock_tree_spi_cut.tsv \
		$(TREE_OPENROAD) scripts/clock_tree_report.tcl >> $(OWN_BAD)/spi_clock_cut.log 2>&1; \
		then echo "clock tree report passed without spi_clk sinks"; exit 1; fi
	grep -m1 "^FAIL: no register sinks on spi_clk" $(OWN_BAD)/spi_clock_cut.log

# macros, pads, die and core against release 1.0's
RELEASE_FLOORPLAN := tests/cases/release_1_0_floorplan.tsv

check-release-floorplan:
	$(OWN_OPENROAD) scripts/floorplan_reference.py --odb $(FINAL_ODB) --reference $(RELEASE_FLOORPLAN)

check-release-floorplan-bad:
	mkdir -p $(OWN_BAD)
	BUILD_DIR=$(OWN_BAD) $(TREE_OPENROAD) -db $(FINAL_ODB) tests/cases/move_macro.tcl > $(OWN_BAD)/release_moved_macro.log 2>&1
	$(call expect_failure,release_moved_macro_check,macro,$(OWN_OPENROAD) scripts/floorplan_reference.py --odb $(OWN_BAD)/bad_moved_macro.odb --reference $(RELEASE_FLOORPLAN))

# the datapath reset's assertion through the clear arcs, in the core domain,
# on the final database and its extraction
FINAL_SPEF_MIN ?= $(BUILD_DIR)/6_final_min.spef

.PHONY: reset-assert-timing reset-assert-timing-bad

reset-assert-timing:
	for corner in slow fast; do \
		spef=$(FINAL_SPEF_MAX); [ $$corner = fast ] && spef=$(FINAL_SPEF_MIN); \
		RESET_CORNER=$$corner RESET_INPUT=$(FINAL_ODB) RESET_SPEF=$$spef \
			RESET_REPORT=$(BUILD_DIR)/reports/reset_assert_timing_$$corner.tsv \
			$(TREE_OPENROAD) scripts/reset_assert_timing.tcl > $(BUILD_DIR)/logs/reset_assert_timing_$$corner.log 2>&1; \
		status=$$?; grep -E "^(PASS|FAIL) " $(BUILD_DIR)/logs/reset_assert_timing_$$corner.log; \
		[ $$status -eq 0 ] || { tail -n 5 $(BUILD_DIR)/logs/reset_assert_timing_$$corner.log; exit 1; }; \
	done

# with the clear arcs left untimed the check finds no path, and without the
# mask held it reaches the commit controller and the bank controls; both
# must fail
reset-assert-timing-bad:
	mkdir -p $(OWN_BAD)
	$(call expect_failure,reset_mask_free,slow setup: [0-9]* registers of the chip reset,env RESET_MASK_HELD=0 \
		RESET_CORNER=slow RESET_INPUT=$(FINAL_ODB) RESET_SPEF=$(FINAL_SPEF_MAX) RESET_REPORT=$(OWN_BAD)/reset_mask_free.tsv \
		$(TREE_OPENROAD) scripts/reset_assert_timing.tcl)
	$(call expect_failure,reset_clear_arcs_off,slow setup: no path,env RESET_CLEAR_ARCS=0 RESET_CORNER=slow \
		RESET_INPUT=$(FINAL_ODB) RESET_SPEF=$(FINAL_SPEF_MAX) RESET_REPORT=$(OWN_BAD)/reset_clear_arcs_off.tsv \
		$(TREE_OPENROAD) scripts/reset_assert_timing.tcl)

# setup and hold of one database in each mode at both corners, on its
# extracted parasitics where SLACK_SPEF names them (the max and min files
# beside it are read), else on global routes where the database has them
SLACK_ODB ?= $(BUILD_DIR)/6_1_global_route.odb
SLACK_SPEF ?=

stage-slack:
	for mode in func shift; do \
		SLACK_MODE=$$mode SLACK_INPUT=$(SLACK_ODB) SLACK_SPEF=$(SLACK_SPEF) \
			SLACK_OUT=$(BUILD_DIR)/reports/$(notdir $(basename $(SLACK_ODB)))_$$mode \
			$(TREE_OPENROAD) scripts/mode_slack.tcl > $(BUILD_DIR)/logs/stage_slack_$$mode.log 2>&1 || exit 1; \
	done

# antennas on the final GDS, the macros' metal and gates included, with a
# diffusion counted only from the metal that joins it; the stricter copy of
# the kit's deck is written at run time in the check's folder, and the stage
# stamp skips the run while the GDS, the kit's deck and the script are the
# same (334 s on the chip in the antenna run)
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_LEFS := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_stdcell.lef sg13g2_io.lef \
	bondpad_70x70.lef RM_IHPSG13_1P_256x48_c2_bm_bist.lef)
ANTENNA_THREADS ?= 8
ANTENNA_CHECK := python3 scripts/antenna_strict.py --kit-deck $(ANTENNA_DECK) --threads $(ANTENNA_THREADS)

.PHONY: antenna-strict antenna-strict-bad

antenna-strict:
	@$(STAGE) antenna_strict "scripts/antenna_strict.py $(ANTENNA_DECK) $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.def" \
		$(ANTENNA_CHECK) --gds $(BUILD_DIR)/6_final.gds --top $(TOP) --def $(BUILD_DIR)/6_final.def \
		--lef $(ANTENNA_LEFS) --out $(OWN_DIR)/antenna_strict
	grep -E "^(PASS|FAIL) " $(BUILD_DIR)/logs/antenna_strict.log

# small layouts from the kit's cells: a gate's wire over the limit, one
# within 220, a diode that only Metal2 joins (which the kit's deck counts)
# and a diode on the gate's own Metal1, then a missing GDS and a deck that
# the copy cannot be made from
ANTENNA_BAD := $(OWN_BAD)/antenna

antenna-strict-bad:
	mkdir -p $(ANTENNA_BAD)
	for case in gate_wire within_limit diode_above diode_beside; do \
		$(PYTHON_EXE) tests/cases/antenna_cases.py --case $$case --out $(ANTENNA_BAD)/$$case.gds || exit 1; \
	done
	$(call expect_failure,antenna_gate_wire,antenna ratios: 2 gates flagged,$(ANTENNA_CHECK) --gds $(ANTENNA_BAD)/gate_wire.gds --top antenna_case --out $(ANTENNA_BAD)/gate_wire)
	$(call expect_failure,antenna_diode_above,antenna ratios: 2 gates flagged,$(ANTENNA_CHECK) --gds $(ANTENNA_BAD)/diode_above.gds --top antenna_case --out $(ANTENNA_BAD)/diode_above)
	$(call expect_failure,antenna_no_gds,antenna run: no GDS,$(ANTENNA_CHECK) --gds $(ANTENNA_BAD)/missing.gds --top antenna_case --out $(ANTENNA_BAD)/missing)
	$(call expect_failure,antenna_deck_changed,antenna run: the kit's deck has 0,python3 scripts/antenna_strict.py --kit-deck $(ANTENNA_BAD)/gate_wire/antenna_strict.drc --threads 2 --gds $(ANTENNA_BAD)/gate_wire.gds --top antenna_case --out $(ANTENNA_BAD)/deck_changed)
	$(ANTENNA_CHECK) --gds $(ANTENNA_BAD)/within_limit.gds --top antenna_case --out $(ANTENNA_BAD)/within_limit \
		> $(ANTENNA_BAD)/within_limit.log 2>&1 || { cat $(ANTENNA_BAD)/within_limit.log; exit 1; }
	grep -m1 "^PASS antenna ratios: 2 gates flagged (14 items), 0 fail, 2 over the limit stand" $(ANTENNA_BAD)/within_limit.log
	$(ANTENNA_CHECK) --gds $(ANTENNA_BAD)/diode_beside.gds --top antenna_case --out $(ANTENNA_BAD)/diode_beside \
		> $(ANTENNA_BAD)/diode_beside.log 2>&1 || { cat $(ANTENNA_BAD)/diode_beside.log; exit 1; }
	grep -m1 "^PASS antenna ratios: 0 gates flagged" $(ANTENNA_BAD)/diode_beside.log
