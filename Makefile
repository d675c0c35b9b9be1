# Runs repeat exactly only at one thread count, and every stage's stamp holds it.
THREADS ?= 6

.PHONY: all signoff
all: signoff

include flow/flow.mk
include flow/backend.mk
include flow/top.mk
include flow/checks.mk
include flow/handoff.mk
include model/model.mk

# Every level to GDS, then the sign-off command at each level, partition first, and the project's own checks.
# Every step runs whatever the ones before it gave, and make signoff fails at the end if any of them failed: a
# sign-off failure at the top stopped the recipe before the own checks on the build of commit 0a4222f (run record
# 14). Each step is a line of its own, so that make -n runs only the own checks' make, itself without commands.
SIGNOFF_FAILED = build/signoff/failed
signoff: mshr_bank-gds mshr_bank-views crumhorn_mshr-gds handoff
	@mkdir -p build/signoff && rm -f $(SIGNOFF_FAILED)
	signoff run signoff/mshr_bank.toml -j $(THREADS) --out build/signoff/mshr_bank || echo mshr_bank >> $(SIGNOFF_FAILED)
	signoff run signoff/crumhorn_mshr.toml -j $(THREADS) --out build/signoff/crumhorn_mshr || echo crumhorn_mshr >> $(SIGNOFF_FAILED)
	scripts/four_state.sh || echo four_state >> $(SIGNOFF_FAILED)
	$(MAKE) own-checks || echo own-checks >> $(SIGNOFF_FAILED)
	scripts/flat_timing.sh build/signoff/crumhorn_mshr build/signoff/mshr_bank build/flat_timing || echo flat_timing >> $(SIGNOFF_FAILED)
	@if [ -e $(SIGNOFF_FAILED) ]; then echo "make signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
