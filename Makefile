# Monal-CQE build: RTL checks, bench, flow stages and sign-off

SHELL := /bin/bash
BUILD := build
SIGNOFF_CONFIG := signoff/monal_cqe.toml

.PHONY: all lint signoff-bench bench-bad context-sweep repair-runs bind-faults formal signoff ci

all: lint

# RTL lint, with the kit's SRAM models for the macro instances. Warnings in the kit's models are the kit's and are
# not judged; any warning in the project's RTL, and any error, fails.
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

lint:
	mkdir -p $(BUILD)/lint
	set -o pipefail; verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module monal_cqe flow/lint.vlt \
	  $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))") \
	  -y $(SRAM_MODELS) $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v 2>&1 | tee $(BUILD)/lint/lint.log
	@if grep -E '^%(Warning|Error)[^:]*: rtl/' $(BUILD)/lint/lint.log; then echo "lint: warnings in the RTL"; exit 1; fi
	@echo "lint: no warnings in the RTL"

# Bench through the sign-off command
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

# The bench on a copy of the RTL that reads one list entry too many, which must fail
bench-bad:
	bash tb/bad_list_read.sh $(BUILD)/bench-bad

.PHONY: context-sweep repair-runs bind-faults formal

# Runs for the rules left to software, each followed (must pass) and broken (must be flagged); outside CI, as
# they are not in design.json's bench list (tb/software_rules.sh lists them)
.PHONY: software-rules
software-rules:
	bash tb/software_rules.sh $(BUILD)/software-rules

# Every bench run at each NUM_CONTEXTS from 2 to 8, on build copies of the RTL, with the bound assertions
context-sweep:
	bash tb/context_sweep.sh $(BUILD)/context-sweep

# Runs of the last RTL repairs. The sign-off bench already holds twelve runs, the most it takes, in about 39 s of
# its 40 s budget, so these run here and in CI, at three contexts.
REPAIR_RUNS := +test=discard_behind_pair,+test=two_discards,+test=three_discards,+test=reset_ring_fill

repair-runs:
	bash tb/context_sweep.sh $(BUILD)/repair-runs 3 "$(REPAIR_RUNS)"

# The bound assertions on faulty copies of the RTL, which must fail
bind-faults:
	bash tb/bind_faults.sh $(BUILD)/bind-faults

# Proofs for the sign-off mutants that no port shows, with a faulty variant of each
formal:
	bash tb/formal/run.sh $(BUILD)/formal

# Whole sign-off: every stage to GDS and the hand-off views, the sign-off command in both modes and every corner,
# then the project's own checks, and then the same for revision B, the ECO on revision A's routed database. Every
# part always runs, and the target fails if any fails.
signoff: views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) --out $(BUILD)/signoff/monal_cqe || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory revb-signoff || status=1; \
	$(MAKE) --no-print-directory revb-checks || status=1; \
	exit $$status

# Continuous integration: every step runs, and the summary line counts them
CI_STEPS := ci-bench ci-repair-runs ci-flow ci-early ci-floorplan-bad

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/signoff-bench

ci-repair-runs:
	bash tb/context_sweep.sh $(BUILD)/ci/repair-runs 3 "$(REPAIR_RUNS)"

ci-flow:
	$(MAKE) --no-print-directory flow-ci

ci-early: global_place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/global_place.odb --out $(BUILD)/ci/signoff-early

ci-floorplan-bad:
	$(MAKE) --no-print-directory flow-check-bad

include flow/flow.mk
include model/model.mk
include checks/checks.mk
include flow/revb/revb.mk
