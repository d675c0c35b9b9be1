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
# The partition's sign-off needs only the partition, so with make -j2 it runs beside the top's stages (about 40
# minutes, while the top is placed and routed); the top's sign-off follows it, since it reads the partition's.
# SIGNOFF_JOBS is the top's sign-off jobs (-j), given apart from THREADS since that run has the machine to itself.
SIGNOFF_JOBS ?= 12
SIGNOFF_FAILED = build/signoff/failed
.PHONY: mshr_bank-signoff
mshr_bank-signoff: mshr_bank-gds mshr_bank-views
	@mkdir -p build/signoff && rm -f $(SIGNOFF_FAILED).mshr_bank
	signoff run signoff/mshr_bank.toml -j $(THREADS) --out build/signoff/mshr_bank || echo mshr_bank > $(SIGNOFF_FAILED).mshr_bank

signoff: mshr_bank-signoff crumhorn_mshr-gds handoff
	@mkdir -p build/signoff && rm -f $(SIGNOFF_FAILED)
	@if [ -e $(SIGNOFF_FAILED).mshr_bank ]; then cat $(SIGNOFF_FAILED).mshr_bank >> $(SIGNOFF_FAILED); fi
	signoff run signoff/crumhorn_mshr.toml -j $(SIGNOFF_JOBS) --out build/signoff/crumhorn_mshr || echo crumhorn_mshr >> $(SIGNOFF_FAILED)
	scripts/four_state.sh || echo four_state >> $(SIGNOFF_FAILED)
	$(MAKE) own-checks || echo own-checks >> $(SIGNOFF_FAILED)
	scripts/flat_timing.sh build/signoff/crumhorn_mshr build/signoff/mshr_bank build/flat_timing || echo flat_timing >> $(SIGNOFF_FAILED)
	@if [ -e $(SIGNOFF_FAILED) ]; then echo "make signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
