NUM_THREADS ?= 4
export NUM_THREADS

include tools/tools.mk
-include flow/rev4.mk
-include flow/rev4_bench.mk
-include flow/bank.mk
-include flow/top.mk
-include flow/flat.mk
-include flow/ci.mk
-include flow/checks.mk
-include flow/scan.mk
-include flow/bist.mk
-include flow/targets.mk
-include flow/handoff.mk
-include flow/sizes.mk
-include flow/spares.mk

SIGNOFF ?= signoff

.PHONY: ci signoff bench-top bench-bank model replay-proof

# the test command of CI
ci:
	bash scripts/ci.sh

# every level to gds and its sign-off, flat timing and the project's own checks, outside ci
signoff:
	bash scripts/signoff.sh

bench-top: $(REV4_SRC)/design.json
	$(SIGNOFF) run signoff/ddu_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top

bench-bank:
	$(SIGNOFF) run signoff/ddu_bank.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bank

# protocol models, outside CI
model:
	$(MAKE) -C formal model

# equivalence of the bank's replay_q mutant, outside CI
replay-proof:
	$(MAKE) -C formal replay
