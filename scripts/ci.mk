# the landing test: model, bench, coverage and mutants, the flow through
# global placement with its checks, the early sign-off on the placed
# database, and the strict antenna check on its small layouts
CI_DIR := build/ci
CI_JOBS ?= 8

.PHONY: test model-test bench-test early-test

test: model-test bench-test ci-flow early-test antenna-strict-bad

model-test:
	$(PYTHON) model/craterlet_model.py --self-test

bench-test:
	signoff run signoff/craterlet.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_DIR)/bench

early-test: global_place
	signoff run signoff/craterlet.toml --early $(BUILD_DIR)/5_1_global_place.odb -j $(CI_JOBS) --out $(CI_DIR)/early
