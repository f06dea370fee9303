# sign-off of the metal-only change: the base layout built from its stages
# as for the base release, the change on its final layout, the change's
# hand-off views, the sign-off run of signoff/$(DESIGN)_metal.toml, and the
# project's checks on the change's final layout. Each step runs in a make of
# its own with BUILD_DIR at the change's folder, where -o keeps the change's
# final layout as it is (its stages are not those of the base flow). The
# change keeps the base's scan chains and power grid, which the frozen
# check compares, so their reports are the base's
METAL_SIGNOFF_DIR ?= build/signoff/$(DESIGN)_metal
# more arguments of the sign-off run, such as -j 4
SIGNOFF_ARGS ?=
METAL_SIGNOFF_STEPS = metal-base-identity metal-eco-final bumps metal-handoff metal-signoff-run metal-integration-figures metal-readback
# the checks of the change's layout alone run beside the sign-off run;
# the integration figures and the read-back need their reports
METAL_SIGNOFF_BESIDE_STEPS = metal-check-clocks metal-check-scan metal-check-four-state metal-check-slvt metal-check-spares \
  metal-check-switch-clock
METAL_MAKE = $(MAKE) --no-print-directory -o $(METAL_ECO_GDS) BUILD_DIR=$(METAL_ECO_DIR) METAL_ECO_BASE=$(METAL_ECO_BASE) \
  METAL_ECO_DIR=$(METAL_ECO_DIR)

.PHONY: base-digest metal-base-identity metal-base-reports metal-handoff metal-signoff-run metal-check-clocks metal-check-scan metal-check-four-state metal-check-slvt \
  metal-check-spares metal-check-switch-clock metal-integration-figures metal-readback metal-views

# digests of the base release's databases, netlists and layout, which a
# metal release's build must rebuild exactly; BASE_DIGEST_RUN names the run
BASE_DIGEST = eco/$(DESIGN)_base.sha256
BASE_DIGEST_RUN ?= unnamed
base-digest: $(FINAL_GDS)
	$(PYTHON_EXE) flow/base_digest.py write $(BUILD_DIR) $(BASE_DIGEST) $(BASE_DIGEST_RUN)

metal-base-identity: $(METAL_ECO_BASE_DB) $(METAL_ECO_BASE_DEF)
	$(PYTHON_EXE) flow/base_digest.py check $(METAL_ECO_BASE) $(BASE_DIGEST)

# two steps side by side may both link; a link already in place is kept
metal-base-reports: $(METAL_ECO_GDS)
	for stage in scan pdn; do \
	  ln -sfn $(abspath $(METAL_ECO_BASE))/$$stage $(METAL_ECO_DIR)/$$stage 2>/dev/null || \
	    [ "$$(readlink $(METAL_ECO_DIR)/$$stage)" = "$(abspath $(METAL_ECO_BASE))/$$stage" ]; \
	done

metal-handoff: $(METAL_ECO_GDS)
	$(METAL_MAKE) handoff

metal-signoff-run: $(METAL_ECO_GDS)
	signoff run signoff/$(DESIGN)_metal.toml --record -D base=$(METAL_ECO_BASE) -D eco=$(METAL_ECO_DIR) --out $(METAL_SIGNOFF_DIR) $(SIGNOFF_ARGS)

metal-check-clocks: $(METAL_ECO_GDS)
	$(METAL_MAKE) check-clocks-final

metal-check-scan: metal-base-reports
	$(METAL_MAKE) check-scan-final CHECK_SCAN_CHAINS=$(METAL_ECO_BASE)/scan/reports/chains.txt

metal-check-four-state: $(METAL_ECO_GDS)
	$(METAL_MAKE) check-four-state

metal-check-slvt: $(METAL_ECO_GDS)
	$(METAL_MAKE) check-slvt

metal-check-spares: $(METAL_ECO_GDS)
	$(METAL_MAKE) check-spares

metal-check-switch-clock: $(METAL_ECO_GDS)
	$(METAL_MAKE) check-switch-clock SWITCH_CLOCK_DESIGN=$(METAL_ECO_DIR)/design.json

metal-integration-figures: metal-base-reports
	$(METAL_MAKE) integration-figures SIGNOFF_DIR=$(METAL_SIGNOFF_DIR)

metal-readback: metal-base-reports
	$(METAL_MAKE) readback

# the views that the repository keeps for the change, from its last hand-off
metal-views:
	$(METAL_MAKE) views

# make signoff signs off the release that SIGNOFF_RELEASE names
ifeq ($(SIGNOFF_RELEASE),metal)
SIGNOFF_STEPS = $(METAL_SIGNOFF_STEPS)
SIGNOFF_BESIDE_STEPS = $(METAL_SIGNOFF_BESIDE_STEPS)
SIGNOFF_BESIDE_AFTER = metal-handoff
SIGNOFF_BESIDE_UNTIL = metal-integration-figures
endif
