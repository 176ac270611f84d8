# releases 1.0 and 1.1 are rebuilt from their release commits, each in a
# folder of its own, by that commit's own make signoff; the figures must then
# equal the ones that commit records
RELEASE_COMMIT_1.0 := 1b1e5e914654ebac37a8857e84e5538e9379f52f
RELEASE_COMMIT_1.1 := b88987b794046d83f22472854b03647a5da1404f
RELEASE_LEVELS_1.0 := craterlet
RELEASE_LEVELS_1.1 := craterlet craterlet_eco1

.PHONY: release-1.0 release-1.1 release-compare-1.0 release-compare-1.1

# the sub-make starts from a clean environment so that this tree's settings
# cannot leak into the release's build
release-1.0 release-1.1: release-%:
	rm -rf build/release_$*
	mkdir -p build/release_$*
	git archive $(RELEASE_COMMIT_$*) | tar -x -C build/release_$*
	env -i PATH="$$PATH" HOME="$$HOME" PDK_ROOT="$$PDK_ROOT" FLOW_HOME="$$FLOW_HOME" PYTHON_EXE="$$PYTHON_EXE" \
		$(MAKE) -C build/release_$* signoff > build/release_$*.log 2>&1; \
		status=$$?; tail -n 3 build/release_$*.log; \
		$(MAKE) release-compare-$* || status=1; exit $$status

release-compare-1.0 release-compare-1.1: release-compare-%:
	git show $(RELEASE_COMMIT_$*):runs/signoff.csv > build/release_$*.recorded.csv
	python3 scripts/release_compare.py --recorded build/release_$*.recorded.csv \
		$(foreach level,$(RELEASE_LEVELS_$*),--report $(level)=build/release_$*/build/signoff/$(level)/report.json)
