# ============================================================================
# metal.mk : counter stop proof of the metal level
# ============================================================================

METAL_PROOF_BUILD   ?= build/proofs/metal
METAL_PROOF_SECONDS ?= 300

METAL_PROOF_RUN     = PROOF_SECONDS=$(METAL_PROOF_SECONDS) tests/proofs/counter_stop.sh
METAL_PROOF_SOURCES = $(wildcard rtl/*.sv) $(wildcard tb/*) $(wildcard eco/*.patch) \
                      eco/apply_fix.sh eco/apply_metal.sh

.PHONY: counter_stop counter_stop-bad

counter_stop: $(METAL_PROOF_BUILD)/metal/src/design_metal.json
	$(METAL_PROOF_RUN) $(METAL_PROOF_BUILD)/metal/proof $(METAL_PROOF_BUILD)/metal/src

# Release 1.1 wraps at all ones, so the same proof must end in a
# counterexample. An undecided run fails this target as well.
counter_stop-bad: $(METAL_PROOF_BUILD)/1.1/src/design_eco.json
	@status=0; \
	$(METAL_PROOF_RUN) $(METAL_PROOF_BUILD)/1.1/proof $(METAL_PROOF_BUILD)/1.1/src || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "counter_stop-bad: no counterexample on release 1.1"; exit 1; fi; \
	echo "counter_stop-bad: the proof fails on release 1.1, as it must"

# ============================================================================
# Sources
# ============================================================================

$(METAL_PROOF_BUILD)/metal/src/design_metal.json: $(METAL_PROOF_SOURCES)
	eco/apply_metal.sh $(METAL_PROOF_BUILD)/metal/src

$(METAL_PROOF_BUILD)/1.1/src/design_eco.json: $(METAL_PROOF_SOURCES)
	eco/apply_fix.sh base $(METAL_PROOF_BUILD)/1.1/src
