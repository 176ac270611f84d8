POWER_BASIS_DIR ?= build/power_basis
POWER_BASIS_BAD := $(POWER_BASIS_DIR)/bad
POWER_BASIS_INPUT := $(POWER_BASIS_BAD)/input
POWER_DESIGN ?= $(DESIGN_JSON)
POWER_WORKLOAD ?= +test=workload
POWER_CORNER ?= slow_1p08V_125C
MACRO_LIB ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_$(POWER_CORNER).lib
ENABLE_LIST ?=

# a sign-off power directory to compare with, and the estimate whose window it ran on
SIGNOFF_POWER ?=
SIGNOFF_WINDOW ?= peak

MACRO_ENERGY := python3 scripts/macro_energy.py
MACRO_LOGS := --workload-log $(POWER_BASIS_DIR)/run_workload.log --bist-log $(POWER_BASIS_DIR)/run_bist.log

.PHONY: macro-energy macro-energy-sim macro-energy-bad

macro-energy-sim:
	$(MACRO_ENERGY) simulate --design $(POWER_DESIGN) --out $(POWER_BASIS_DIR) \
		--run "workload=$(POWER_WORKLOAD)" --run "bist=+test=bist" $(if $(ENABLE_LIST),--enables $(ENABLE_LIST))

macro-energy: macro-energy-sim
	$(MACRO_ENERGY) estimate --liberty $(MACRO_LIB) --out $(POWER_BASIS_DIR) $(MACRO_LOGS) \
		$(if $(SIGNOFF_POWER),--instances $(SIGNOFF_POWER)/instances.tsv --compare $(SIGNOFF_WINDOW))

# $(call macro_energy_fails,CASE,FAILING ITEM,ESTIMATE ARGUMENTS)
define macro_energy_fails
	if $(MACRO_ENERGY) estimate --out $(POWER_BASIS_BAD)/$(1) $(3) > $(POWER_BASIS_BAD)/$(1).log 2>&1; then \
		echo "$(1): a bad input passed"; exit 1; fi
	grep -m1 "^FAIL $(2)" $(POWER_BASIS_BAD)/$(1).log
endef

# the estimate must fail on each broken input
macro-energy-bad: macro-energy-sim
	mkdir -p $(POWER_BASIS_INPUT)
	python3 tests/cases/break_power_basis.py --case liberty_no_read --liberty $(MACRO_LIB) --out $(POWER_BASIS_INPUT)/no_read.lib
	$(call macro_energy_fails,liberty_no_read,liberty,--liberty $(POWER_BASIS_INPUT)/no_read.lib $(MACRO_LOGS))
	python3 tests/cases/break_power_basis.py --case instances_missing --out $(POWER_BASIS_INPUT)/instances/instances.tsv
	$(call macro_energy_fails,instances_missing,instances u_core.u_cm_bank1,--liberty $(MACRO_LIB) $(MACRO_LOGS) --instances $(POWER_BASIS_INPUT)/instances/instances.tsv)
	python3 tests/cases/break_power_basis.py --case log_cut --log $(POWER_BASIS_DIR)/run_workload.log --out $(POWER_BASIS_INPUT)/log_cut.log
	$(call macro_energy_fails,log_cut,peak window,--liberty $(MACRO_LIB) --workload-log $(POWER_BASIS_INPUT)/log_cut.log)
	python3 tests/cases/break_power_basis.py --case macro_idle --log $(POWER_BASIS_DIR)/run_workload.log --out $(POWER_BASIS_INPUT)/macro_idle.log
	$(call macro_energy_fails,macro_idle,peak u_core.u_tsi_b.u_ram1,--liberty $(MACRO_LIB) --workload-log $(POWER_BASIS_INPUT)/macro_idle.log)
	python3 tests/cases/break_power_basis.py --case bist_idle --log $(POWER_BASIS_DIR)/run_bist.log --out $(POWER_BASIS_INPUT)/bist_idle.log
	$(call macro_energy_fails,bist_idle,bist u_core.u_cm_bank0,--liberty $(MACRO_LIB) --bist-log $(POWER_BASIS_INPUT)/bist_idle.log)

# release 1.1 measured on the same power basis, from its rebuilt final
# database (make release-1.1 first)
BASELINE_BUILD ?= build/release_1.1/build/eco1

.PHONY: power-baseline

power-baseline:
	test -f $(BASELINE_BUILD)/6_final.odb
	signoff run signoff/craterlet.toml --only power,ir -D build=$(BASELINE_BUILD) -j 2 --out build/signoff/baseline_1_1
	signoff run signoff/craterlet_bist_power.toml --only power,ir -D build=$(BASELINE_BUILD) -j 2 --out build/signoff/baseline_1_1_bist
