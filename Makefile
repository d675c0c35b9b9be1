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
# Every step runs whatever the ones before it gave, and make signoff fails if any of them failed: a sign-off
# failure at the top stopped the recipe before the own checks on the build of commit 0a4222f (run record 14).
signoff: mshr_bank-gds mshr_bank-views crumhorn_mshr-gds handoff
	status=0; \
	signoff run signoff/mshr_bank.toml -j $(THREADS) --out build/signoff/mshr_bank || status=1; \
	signoff run signoff/crumhorn_mshr.toml -j $(THREADS) --out build/signoff/crumhorn_mshr || status=1; \
	scripts/four_state.sh || status=1; \
	$(MAKE) own-checks || status=1; \
	scripts/flat_timing.sh build/signoff/crumhorn_mshr build/signoff/mshr_bank build/flat_timing || status=1; \
	exit $$status
