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
# The own checks go last, so that make -k still runs them after a sign-off failure.
signoff: mshr_bank-gds mshr_bank-views crumhorn_mshr-gds handoff
	signoff run signoff/mshr_bank.toml -j $(THREADS) --out build/signoff/mshr_bank
	signoff run signoff/crumhorn_mshr.toml -j $(THREADS) --out build/signoff/crumhorn_mshr
	scripts/four_state.sh
	$(MAKE) own-checks
	scripts/flat_timing.sh build/signoff/crumhorn_mshr build/signoff/mshr_bank build/flat_timing
