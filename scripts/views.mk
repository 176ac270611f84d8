VIEWS_DIR ?= $(BUILD_DIR)/views
MERGE_DIR ?= $(BUILD_DIR)/merge_base
VIEWS_THREADS ?= 4
PAD_MAP ?= flow/pad_map.tsv
VIEWS_OPENROAD := openroad -no_init -no_splash -exit -threads 1
VIEWS_ODB_PYTHON := openroad -no_init -no_splash -exit -threads 1 -python
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES := func shift bist
VIEWS_FINAL := $(BUILD_DIR)/6_final
VIEWS_INPUTS := $(VIEWS_FINAL).odb $(VIEWS_FINAL).gds $(VIEWS_FINAL).v $(VIEWS_FINAL)_lvs.v \
	$(VIEWS_FINAL).spef $(VIEWS_FINAL)_max.spef $(VIEWS_FINAL)_min.spef
VIEWS_SPEF := $(TOP).spef $(TOP)_max.spef $(TOP)_min.spef

# parasitics of each corner: slow on max RC, fast on min RC
VIEWS_SPEF_slow_1p08V_125C := $(VIEWS_FINAL)_max.spef
VIEWS_SPEF_typ_1p20V_25C := $(VIEWS_FINAL).spef
VIEWS_SPEF_fast_1p32V_m40C := $(VIEWS_FINAL)_min.spef
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: views views-check views-bad pad-map-check merge-base merge-base-drc merge-base-bad board-outputs monitor-density

# $(call views_check,VIEW,LOG,SETTINGS)
define views_check
(env VIEWS_CHECK=$(1) VIEWS_DIR=$(VIEWS_DIR)/logs $(3) $(VIEWS_OPENROAD) scripts/views_check.tcl > $(2) 2>&1; \
	status=$$?; tail -n 1 $(2); exit $$status)
endef

# hand-off views, made from the final database after make gds
views:
	@for file in $(VIEWS_INPUTS); do test -s $$file || { echo "FAIL views: $$file is missing, run make gds first"; exit 1; }; done
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/raw $(VIEWS_DIR)/constraints
	cp $(VIEWS_FINAL).gds $(VIEWS_DIR)/$(TOP).gds
	cp $(VIEWS_FINAL).v $(VIEWS_DIR)/$(TOP).v
	cp $(VIEWS_FINAL)_lvs.v $(VIEWS_DIR)/$(TOP)_lvs.v
	cp $(VIEWS_FINAL).spef $(VIEWS_DIR)/$(TOP).spef
	cp $(VIEWS_FINAL)_max.spef $(VIEWS_DIR)/$(TOP)_max.spef
	cp $(VIEWS_FINAL)_min.spef $(VIEWS_DIR)/$(TOP)_min.spef
# the mode files keep their names, since bist.sdc sources func.sdc beside it
	for mode in $(VIEWS_MODES); do cp constraints/$$mode.sdc $(VIEWS_DIR)/constraints/$$mode.sdc || exit 1; done
	VIEWS_ODB=$(VIEWS_FINAL).odb VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_OPENROAD) scripts/views_abstract.tcl > $(VIEWS_DIR)/logs/abstract.log 2>&1

# the port models leave out the board driver, since write_timing_model
# would add its delay to every input arc and the chip's user adds it again
	grep -v "^set_driving_cell" constraints/func.sdc > $(VIEWS_DIR)/raw/func_model.sdc

# each corner in a session of its own, because with several corners loaded
# the fast model is written with the slow delays
	status=0; pids=""; \
	$(foreach corner,$(VIEWS_CORNERS),VIEWS_CORNER=$(corner) VIEWS_DIR=$(VIEWS_DIR)/raw VIEWS_ODB=$(VIEWS_FINAL).odb \
		VIEWS_SDC=$(VIEWS_DIR)/raw/func_model.sdc VIEWS_SPEF=$(VIEWS_SPEF_$(corner)) $(VIEWS_OPENROAD) scripts/views_timing.tcl \
		> $(VIEWS_DIR)/logs/timing_$(corner).log 2>&1 & pids="$$pids $$!"; ) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status -eq 0 || { echo "FAIL views: a timing model run failed, see $(VIEWS_DIR)/logs"; exit 1; }
	for corner in $(VIEWS_CORNERS); do \
		cp $(VIEWS_DIR)/raw/$(TOP)_$$corner.lib $(VIEWS_DIR)/$(TOP)_$$corner.lib && \
		$(PYTHON) scripts/views_liberty.py --lib $(VIEWS_DIR)/$(TOP)_$$corner.lib --sdc constraints/func.sdc || exit 1; \
	done

# pad map
	$(VIEWS_ODB_PYTHON) scripts/views_pad_map.py --odb $(VIEWS_FINAL).odb --settings flow/settings.tcl \
		--out $(VIEWS_DIR)/pad_map.tsv --rst $(VIEWS_DIR)/pad_map.rst > $(VIEWS_DIR)/logs/pad_map.log 2>&1; \
		status=$$?; grep -v "^\[INFO" $(VIEWS_DIR)/logs/pad_map.log; exit $$status
	$(views_readback)

# every view is read back by its consumer before the manifest lists it
define views_readback
$(PYTHON) scripts/views_pad_check.py --pad-map $(PAD_MAP) --built $(VIEWS_DIR)/pad_map.tsv
@$(call views_check,abstract,$(VIEWS_DIR)/logs/check_abstract.log,VIEWS_LEF=$(VIEWS_DIR)/$(TOP).lef \
	VIEWS_LIBS="$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)")
@$(call views_check,netlist,$(VIEWS_DIR)/logs/check_netlist.log,VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v)
@$(call views_check,lvs_netlist,$(VIEWS_DIR)/logs/check_lvs_netlist.log,VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP)_lvs.v)
@for spef in $(VIEWS_SPEF); do \
	$(call views_check,spef,$(VIEWS_DIR)/logs/check_$$spef.log,VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v \
		VIEWS_SPEF=$(VIEWS_DIR)/$$spef) || exit 1; \
done
@for mode in $(VIEWS_MODES); do \
	$(call views_check,sdc,$(VIEWS_DIR)/logs/check_sdc_$$mode.log,VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v \
		VIEWS_SDC=$(VIEWS_DIR)/constraints/$$mode.sdc) || exit 1; \
done
@$(PYTHON) scripts/views_manifest.py --out $(VIEWS_DIR)/manifest.tsv \
	--entry "gds|$(TOP).gds|$(VIEWS_FINAL).gds|flow/gds.py, copied" \
	--entry "lef|$(TOP).lef|$(VIEWS_FINAL).odb|write_abstract_lef (scripts/views_abstract.tcl)" \
	$(foreach corner,$(VIEWS_CORNERS),--entry "liberty $(corner)|$(TOP)_$(corner).lib|$(VIEWS_FINAL).odb $(VIEWS_SPEF_$(corner)) constraints/func.sdc without set_driving_cell|write_timing_model (scripts/views_timing.tcl, scripts/views_liberty.py)") \
	--entry "netlist|$(TOP).v|$(VIEWS_FINAL).v|flow/final.tcl, copied" \
	--entry "lvs netlist|$(TOP)_lvs.v|$(VIEWS_FINAL)_lvs.v|flow/final.tcl, copied" \
	--entry "spef nominal RC|$(TOP).spef|$(VIEWS_FINAL).spef|flow/final.tcl, copied" \
	--entry "spef max RC|$(TOP)_max.spef|$(VIEWS_FINAL)_max.spef|flow/final.tcl, copied" \
	--entry "spef min RC|$(TOP)_min.spef|$(VIEWS_FINAL)_min.spef|flow/final.tcl, copied" \
	$(foreach mode,$(VIEWS_MODES),--entry "sdc $(mode)|constraints/$(mode).sdc|constraints/$(mode).sdc|copied") \
	--entry "pad map|pad_map.tsv|$(VIEWS_FINAL).odb|scripts/views_pad_map.py"
endef

views-check:
	$(views_readback)

pad-map-check:
	$(PYTHON) scripts/views_pad_check.py --pad-map $(PAD_MAP) --built $(VIEWS_DIR)/pad_map.tsv

# $(call views_expect,NAME,FAILURE LINE,COMMAND)
define views_expect
	if $(3) > $(VIEWS_DIR)/bad/$(1).log 2>&1; then echo "$(1): a broken view passed"; exit 1; fi
	grep -m1 "$(2)" $(VIEWS_DIR)/bad/$(1).log
endef

# each read-back check must fail on a broken view
views-bad:
	rm -rf $(VIEWS_DIR)/bad
	mkdir -p $(VIEWS_DIR)/bad
	head -n 200 $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_DIR)/bad/truncated.lef
	$(call views_expect,truncated_lef,^FAIL view abstract,env VIEWS_CHECK=abstract VIEWS_DIR=$(VIEWS_DIR)/bad \
		VIEWS_LEF=$(VIEWS_DIR)/bad/truncated.lef VIEWS_LIBS=$(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.lib $(VIEWS_OPENROAD) scripts/views_check.tcl)
	$(call views_expect,self_timed_clock,STA-1212,env VIEWS_CHECK=abstract VIEWS_DIR=$(VIEWS_DIR)/bad \
		VIEWS_LEF=$(VIEWS_DIR)/$(TOP).lef VIEWS_LIBS=$(VIEWS_DIR)/raw/$(TOP)_slow_1p08V_125C.lib $(VIEWS_OPENROAD) scripts/views_check.tcl)
	sed 's/$(TOP)_slow_1p08V_125C/$(TOP)_fast_1p32V_m40C/' $(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.lib > $(VIEWS_DIR)/bad/fast_with_slow_delays.lib
	$(call views_expect,fast_with_slow_delays,do not fall,env VIEWS_CHECK=abstract VIEWS_DIR=$(VIEWS_DIR)/bad VIEWS_LEF=$(VIEWS_DIR)/$(TOP).lef \
		VIEWS_LIBS="$(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.lib $(VIEWS_DIR)/$(TOP)_typ_1p20V_25C.lib $(VIEWS_DIR)/bad/fast_with_slow_delays.lib" \
		$(VIEWS_OPENROAD) scripts/views_check.tcl)
	$(call views_expect,missing_port,STA-0366.*spi_cs,env VIEWS_CHECK=sdc VIEWS_DIR=$(VIEWS_DIR)/bad \
		VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEWS_SDC=tests/cases/views_missing_port.sdc $(VIEWS_OPENROAD) scripts/views_check.tcl)
	sed '0,/^\*1 /s/^\*1 .*/*1 no_such_net/' $(VIEWS_DIR)/$(TOP).spef > $(VIEWS_DIR)/bad/renamed_net.spef
	$(call views_expect,renamed_net,STA-1650.*no_such_net,env VIEWS_CHECK=spef VIEWS_DIR=$(VIEWS_DIR)/bad \
		VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEWS_SPEF=$(VIEWS_DIR)/bad/renamed_net.spef $(VIEWS_OPENROAD) scripts/views_check.tcl)
	$(PYTHON) tests/cases/views_break.py --case pads_swapped --in $(PAD_MAP) --out $(VIEWS_DIR)/bad/pads_swapped.tsv
	$(call views_expect,pads_swapped,^FAIL pad map,$(PYTHON) scripts/views_pad_check.py \
		--pad-map $(VIEWS_DIR)/bad/pads_swapped.tsv --built $(VIEWS_DIR)/pad_map.tsv)

# the keep-out with its pad sites and supply rings, and the GDS without fill in it
merge-base:
	@for file in $(VIEWS_FINAL).odb $(VIEWS_FINAL).gds; do test -s $$file || { echo "FAIL merge base: $$file is missing, run make gds first"; exit 1; }; done
	rm -rf $(MERGE_DIR)
	mkdir -p $(MERGE_DIR)
	$(VIEWS_ODB_PYTHON) scripts/views_keepout.py --odb $(VIEWS_FINAL).odb --settings flow/settings.tcl \
		--out $(MERGE_DIR)/keepout.json --rst $(MERGE_DIR)/keepout.rst > $(MERGE_DIR)/keepout.log 2>&1; \
		status=$$?; grep -v "^\[INFO" $(MERGE_DIR)/keepout.log; exit $$status
	$(PYTHON_EXE) scripts/views_merge_base.py --gds $(VIEWS_FINAL).gds --keepout $(MERGE_DIR)/keepout.json \
		--out $(MERGE_DIR)/$(TOP)_merge_base.gds --report $(MERGE_DIR)/inside.txt

# the kit's deck on the merge base, also after the merge check failed, so
# that the shapes it found can be judged with the DRC result
merge-base-drc:
	@test -s $(MERGE_DIR)/$(TOP)_merge_base.gds || { echo "FAIL merge base DRC: no merge base, run make merge-base first"; exit 1; }
	rm -rf $(MERGE_DIR)/drc

# run_drc.py exits with 1 on any marker and hands its thread count to every
# part, so it runs one thread a part and the summary judges the run
	$(PYTHON_EXE) $(KIT_DRC) --path=$(abspath $(MERGE_DIR)/$(TOP)_merge_base.gds) --topcell=$(TOP) \
		--run_dir=$(abspath $(MERGE_DIR)/drc) --mp=$(VIEWS_THREADS) --density_thr=1 \
		> $(MERGE_DIR)/drc.log 2>&1 || true
	$(PYTHON) scripts/views_drc_summary.py --run-dir $(MERGE_DIR)/drc --log $(MERGE_DIR)/drc.log \
		--keepout $(MERGE_DIR)/keepout.json --out $(MERGE_DIR)/drc.txt

# the merge check must fail on a drawn shape inside the square
merge-base-bad:
	rm -rf $(MERGE_DIR)/bad
	mkdir -p $(MERGE_DIR)/bad
	$(VIEWS_ODB_PYTHON) scripts/views_keepout.py --odb $(VIEWS_FINAL).odb --settings flow/settings.tcl \
		--out $(MERGE_DIR)/bad/keepout.json > $(MERGE_DIR)/bad/keepout.log 2>&1
	$(PYTHON_EXE) tests/cases/views_break.py --case metal2_in_keepout --in $(VIEWS_FINAL).gds \
		--keepout $(MERGE_DIR)/bad/keepout.json --out $(MERGE_DIR)/bad/metal2_in_keepout.gds
	if $(PYTHON_EXE) scripts/views_merge_base.py --gds $(MERGE_DIR)/bad/metal2_in_keepout.gds --keepout $(MERGE_DIR)/bad/keepout.json \
		--out $(MERGE_DIR)/bad/merge_base.gds --report $(MERGE_DIR)/bad/inside.txt > $(MERGE_DIR)/bad/metal2_in_keepout.log 2>&1; \
		then echo "metal2_in_keepout: a drawn shape passed"; exit 1; fi
	grep -m1 -P "^10\t0\tnot fill" $(MERGE_DIR)/bad/inside.txt
	grep -m1 "^FAIL merge base.* 10/0 (1)" $(MERGE_DIR)/bad/metal2_in_keepout.log

board-outputs:
	BOARD_TIMING=$(SIGNOFF_TIMING) BOARD_LOGS=$(BUILD_DIR)/board $(VIEWS_OPENROAD) scripts/board_outputs.tcl

monitor-density:
	$(PYTHON_EXE) scripts/monitor_density.py --gds $(MERGE_DIR)/$(TOP)_merge_base.gds --keepout $(MERGE_DIR)/keepout.json --deck-report $(MERGE_DIR)/drc/$(TOP)_merge_base_$(TOP)_full.lyrdb --deck-log $(MERGE_DIR)/drc/$(TOP)_merge_base_$(TOP)_density.log
