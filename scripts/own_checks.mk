OWN_DIR := build/own_checks
OWN_BAD := $(OWN_DIR)/bad
OWN_OPENROAD := openroad -no_init -no_splash -exit -threads 2 -python
FINAL_NETLIST ?= $(BUILD_DIR)/6_final.v
FINAL_ODB ?= $(BUILD_DIR)/6_final.odb
CHAIN_REPORT ?= $(BUILD_DIR)/reports/scan_chains.txt
TARGET_INPUTS := --pad-map flow/pad_map.tsv --settings flow/settings.tcl

.PHONY: own-checks own-checks-bad scan-shift-sim xcheck-rtl xcheck-synth xcheck-final check-targets

OWN_CHECKS := check-floorplan scan-shift-sim xcheck-rtl xcheck-synth xcheck-final check-targets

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
own-checks-bad:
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
	$(call expect_failure,monitor_site_overlap,monitor sites,$(OWN_OPENROAD) scripts/check_targets.py --odb $(FINAL_ODB) --pad-map tests/cases/pad_map_monitor_overlap.tsv --settings flow/settings.tcl)

# signal wires and port pins above Metal5
	$(OWN_OPENROAD) tests/cases/break_final_db.py --odb $(FINAL_ODB) --case wire_on_topmetal --out $(OWN_BAD)/wire_on_topmetal.odb
	$(call expect_failure,wire_on_topmetal,signal wires,$(OWN_OPENROAD) scripts/check_targets.py --odb $(OWN_BAD)/wire_on_topmetal.odb $(TARGET_INPUTS))
	$(OWN_OPENROAD) tests/cases/break_final_db.py --odb $(FINAL_ODB) --case port_pin_in_core --out $(OWN_BAD)/port_pin_in_core.odb
	$(call expect_failure,port_pin_in_core,port pins,$(OWN_OPENROAD) scripts/check_targets.py --odb $(OWN_BAD)/port_pin_in_core.odb $(TARGET_INPUTS))
