GATING_TRIAL_DIR ?= build/gating_trial
GATING_TRIAL_COMMIT ?= d0cbe28
GATING_TRIAL_FROM_NS ?= 1389195.835
GATING_TRIAL_TO_NS ?= 1393217.965
GATING_TRIAL_SIM_THREADS ?= 4
GATING_TRIAL_MIN_SHARE ?= 0.95

UNGATED_SRC := $(GATING_TRIAL_DIR)/ungated/src
UNGATED_BUILD := $(abspath $(GATING_TRIAL_DIR)/ungated/build)
GATING_TRIAL_SOURCES := scripts/gating_trial_sim.py scripts/gating_trial_window.sv scripts/gating_trial_cells.sv \
	scripts/gating_trial_netlist.tcl scripts/kit_sim.py tb/craterlet_tb.sv

gating_trial_odb_gated = $(BUILD_DIR)/$(1)
gating_trial_odb_ungated = $(UNGATED_BUILD)/$(1)
gating_trial_reports_gated := $(BUILD_DIR)/reports
gating_trial_reports_ungated := $(UNGATED_BUILD)/reports

.PHONY: gating-trial gating-trial-ungated gating-trial-bad
.PRECIOUS: $(GATING_TRIAL_DIR)/%/sim/window.vcd $(GATING_TRIAL_DIR)/%/activity.tcl

# the ungated design: this checkout's flow with the function before the gates;
# the detailed placement input is named again, because the outer make exports
# it with its own build folder
gating-trial-ungated:
	rm -rf $(UNGATED_SRC)
	mkdir -p $(UNGATED_SRC) $(UNGATED_BUILD)
	cp -r Makefile flow constraints scripts tb tests $(UNGATED_SRC)/
	git archive $(GATING_TRIAL_COMMIT) rtl | tar -x -C $(UNGATED_SRC)
	git show $(GATING_TRIAL_COMMIT):design.json > $(UNGATED_SRC)/design.json
	$(MAKE) -C $(UNGATED_SRC) cts BUILD_DIR=$(UNGATED_BUILD) DETAIL_PLACE_INPUT=$(UNGATED_BUILD)/5_3_scan_stitch.odb

$(UNGATED_BUILD)/5_5_cts.odb: gating-trial-ungated

# the workload on each design's tree-stage netlist, dumped over the peak window
$(GATING_TRIAL_DIR)/%/sim/window.vcd: $(GATING_TRIAL_SOURCES)
	python3 scripts/gating_trial_sim.py --odb $(call gating_trial_odb_$*,5_5_cts.odb) \
		--out $(GATING_TRIAL_DIR)/$*/sim --from-ns $(GATING_TRIAL_FROM_NS) --to-ns $(GATING_TRIAL_TO_NS) \
		--threads $(GATING_TRIAL_SIM_THREADS)

$(GATING_TRIAL_DIR)/%/activity.tcl: $(GATING_TRIAL_DIR)/%/sim/window.vcd scripts/gating_trial_activity.py
	python3 scripts/gating_trial_activity.py --vcd $< --netlist $(GATING_TRIAL_DIR)/$*/sim/netlist.v \
		--from-ns $(GATING_TRIAL_FROM_NS) --to-ns $(GATING_TRIAL_TO_NS) --min-share $(GATING_TRIAL_MIN_SHARE) --out $@

# power at the typical corner on each database with the window's activity
define gating_trial_power
$(GATING_TRIAL_DIR)/$(1)/power_$(2).tsv: $(GATING_TRIAL_DIR)/$(1)/activity.tcl scripts/gating_trial_power.tcl
	BUILD_DIR=$(GATING_TRIAL_DIR)/$(1) TRIAL_STAGE=$(2) TRIAL_ODB=$$(call gating_trial_odb_$(1),$(3)) \
		TRIAL_ACTIVITY=$$< TRIAL_MIN_SHARE=$(GATING_TRIAL_MIN_SHARE) TRIAL_OUT=$$@ \
		$(OPENROAD) scripts/gating_trial_power.tcl > $(GATING_TRIAL_DIR)/$(1)/power_$(2).log 2>&1 \
		|| { tail -n 20 $(GATING_TRIAL_DIR)/$(1)/power_$(2).log; rm -f $$@; exit 1; }
endef
$(foreach design,gated ungated,$(eval $(call gating_trial_power,$(design),place,5_4_detail_place.odb)))
$(foreach design,gated ungated,$(eval $(call gating_trial_power,$(design),cts,5_5_cts.odb)))

GATING_TRIAL_POWER := $(foreach design,gated ungated,$(foreach stage,place cts,$(GATING_TRIAL_DIR)/$(design)/power_$(stage).tsv))

gating-trial: gating-trial-ungated
	test -f $(BUILD_DIR)/5_4_detail_place.odb && test -f $(BUILD_DIR)/5_5_cts.odb
	$(MAKE) -f Makefile -f scripts/gating_trial.mk $(GATING_TRIAL_POWER)
	python3 scripts/gating_trial_table.py --trial $(GATING_TRIAL_DIR) \
		--reports gated=$(gating_trial_reports_gated) --reports ungated=$(gating_trial_reports_ungated) \
		--out $(GATING_TRIAL_DIR)/gating_trial.tsv

# the activity step must fail on a dump cut short and on a foreign scope
GATING_TRIAL_BAD := $(GATING_TRIAL_DIR)/bad

gating-trial-bad: $(GATING_TRIAL_DIR)/gated/sim/window.vcd
	mkdir -p $(GATING_TRIAL_BAD)
	awk '/^#/ && substr($$0, 2) + 0 > ($(GATING_TRIAL_FROM_NS) + 1000) * 1000 { exit } { print }' $< > $(GATING_TRIAL_BAD)/cut.vcd
	if python3 scripts/gating_trial_activity.py --vcd $(GATING_TRIAL_BAD)/cut.vcd \
		--netlist $(GATING_TRIAL_DIR)/gated/sim/netlist.v --from-ns $(GATING_TRIAL_FROM_NS) \
		--to-ns $(GATING_TRIAL_TO_NS) --out $(GATING_TRIAL_BAD)/cut.tcl > $(GATING_TRIAL_BAD)/cut.log; then \
		echo "a cut dump passed"; exit 1; fi
	grep "^FAIL window" $(GATING_TRIAL_BAD)/cut.log
	if python3 scripts/gating_trial_activity.py --vcd $< --scope craterlet_tb.nothing \
		--netlist $(GATING_TRIAL_DIR)/gated/sim/netlist.v --from-ns $(GATING_TRIAL_FROM_NS) \
		--to-ns $(GATING_TRIAL_TO_NS) --out $(GATING_TRIAL_BAD)/scope.tcl > $(GATING_TRIAL_BAD)/scope.log; then \
		echo "a foreign scope passed"; exit 1; fi
	grep "^FAIL activity" $(GATING_TRIAL_BAD)/scope.log
