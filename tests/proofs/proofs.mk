# ============================================================================
# proofs.mk : equivalence proofs of the surviving mutants
# ============================================================================

PROOF_BUILD   ?= build/proofs
PROOF_SECONDS ?= 1800
PROOF_FINAL   ?= build/final/src

PROOF_RUN = PROOF_SECONDS=$(PROOF_SECONDS) tests/proofs/prove.sh

# ============================================================================
# Scopes
# ============================================================================

# Rate path: elastic store, mapper, rate controller and registers
PROOF_RATE_CUT := packet_front stuffer config_port reset_synchronizer

# Back end: segmenter, stuffer and elastic store
PROOF_BACK_CUT := ingress_port pair_buffer ingress_store head_scheduler fcs_unit control_inserter \
                  mapper rate_controller register_block config_port reset_synchronizer

# Escape stages alone, and the segmenter alone
PROOF_ESCAPE_CUT  := packet_front stuffer_accumulator elastic_store mapper rate_controller \
                     register_block config_port reset_synchronizer
PROOF_SEGMENT_CUT := ingress_port pair_buffer ingress_store head_scheduler fcs_unit control_inserter \
                     stuffer elastic_store mapper rate_controller register_block config_port reset_synchronizer

# Head and FCS unit (and the inserter of the final) behind the ingress store's
# memories, and the write side in front of them
PROOF_HEAD_CUT  := ingress_port pair_buffer segmenter stuffer elastic_store mapper rate_controller \
                   register_block config_port reset_synchronizer ram_256x32 ram_256x64
PROOF_WRITE_CUT := head_scheduler fcs_unit control_inserter segmenter stuffer elastic_store mapper \
                   rate_controller register_block config_port reset_synchronizer ram_256x32 ram_256x64

# ============================================================================
# Rules
# ============================================================================

PROOF_FCS  := u_front.u_fcs_unit
PROOF_SEG  := u_front.u_segmenter
PROOF_SIDE := u_front.u_ingress_store.u_side_ram

PROOF_SCAN       := assume:held_low:signal=scan_en
PROOF_SPLIT_FROM := split_rule:clk=clk_core,word_valid=$(PROOF_FCS).fcs_valid,word_split=$(PROOF_FCS).fcs_split,word_eop=$(PROOF_FCS).fcs_eop,word_empty=$(PROOF_FCS).fcs_empty
PROOF_SPLIT_INTO := split_rule:clk=clk_core,word_valid=$(PROOF_SEG).word_valid,word_split=$(PROOF_SEG).word_split,word_eop=$(PROOF_SEG).word_eop,word_empty=$(PROOF_SEG).word_empty
PROOF_LENGTH_FROM := length_rule:seg_valid=u_front.seg_valid,seg_length=u_front.seg_length
PROOF_LENGTH_INTO := length_rule:seg_valid=u_stuffer.seg_valid,seg_length=u_stuffer.seg_length
PROOF_SIDE_READ  := side_rule:side=$(PROOF_SIDE).read_data
PROOF_SIDE_WRITE := side_written_rule:chip_enable=$(PROOF_SIDE).chip_enable,write_enable=$(PROOF_SIDE).write_enable,side=$(PROOF_SIDE).write_data

# ============================================================================
# Proofs
# ============================================================================

.PHONY: proofs proofs-bad

# Each revision: the rules from the store's write side to the stuffer, then
# the survivors of the seed-2 draw
proofs:
	@mkdir -p $(PROOF_BUILD)
	@set -e; for revision in base final; do \
	  if [ $$revision = base ]; then source=.; escape=06; segment=11; \
	  else source=$(PROOF_FINAL); escape=07; segment=13; fi; \
	  RULES="$(PROOF_SCAN) assert:$(PROOF_SIDE_WRITE)" \
	    $(PROOF_RUN) $(PROOF_BUILD)/$${revision}_side $$source - $(PROOF_WRITE_CUT); \
	  RULES="$(PROOF_SCAN) assume:$(PROOF_SIDE_READ) assert:$(PROOF_SPLIT_INTO)" \
	    $(PROOF_RUN) $(PROOF_BUILD)/$${revision}_split $$source - $(PROOF_HEAD_CUT); \
	  RULES="$(PROOF_SCAN) assume:$(PROOF_SPLIT_FROM) assert:$(PROOF_LENGTH_INTO)" \
	    $(PROOF_RUN) $(PROOF_BUILD)/$${revision}_length $$source - $(PROOF_SEGMENT_CUT); \
	  $(PROOF_RUN) $(PROOF_BUILD)/$${revision}_01 $$source tests/cases/mutants/$${revision}_01_mapper.patch $(PROOF_RATE_CUT); \
	  RULES="$(PROOF_SCAN) assume:$(PROOF_LENGTH_FROM)" \
	    $(PROOF_RUN) $(PROOF_BUILD)/$${revision}_$$escape $$source tests/cases/mutants/$${revision}_$${escape}_stuffer_escape.patch $(PROOF_ESCAPE_CUT); \
	  RULES="$(PROOF_SCAN) assume:$(PROOF_SPLIT_FROM)" \
	    $(PROOF_RUN) $(PROOF_BUILD)/$${revision}_$$segment $$source tests/cases/mutants/$${revision}_$${segment}_segmenter.patch $(PROOF_BACK_CUT); \
	done

# Bad inputs, each of which must fail: an inequivalent change and a caught
# mutant in the two miter scopes, each rule without the rule it rests on, and
# the write side with the escape count of survivor 12
proofs-bad:
	@mkdir -p $(PROOF_BUILD)
	! $(PROOF_RUN) $(PROOF_BUILD)/bad_valid . tests/cases/mutants/bad_valid_mapper.patch $(PROOF_RATE_CUT)
	! RULES="$(PROOF_SCAN) assume:$(PROOF_SPLIT_FROM)" \
	  $(PROOF_RUN) $(PROOF_BUILD)/bad_94 . tests/cases/mutants/bad_94_segmenter.patch $(PROOF_BACK_CUT)
	! RULES="$(PROOF_SCAN) assert:$(PROOF_SPLIT_INTO)" \
	  $(PROOF_RUN) $(PROOF_BUILD)/bad_split_free . - $(PROOF_HEAD_CUT)
	! RULES="$(PROOF_SCAN) assert:$(PROOF_LENGTH_INTO)" \
	  $(PROOF_RUN) $(PROOF_BUILD)/bad_length_free . - $(PROOF_SEGMENT_CUT)
	rm -rf $(PROOF_BUILD)/bad_source && mkdir -p $(PROOF_BUILD)/bad_source && cp -r rtl $(PROOF_BUILD)/bad_source/
	patch -s -p1 -d $(PROOF_BUILD)/bad_source < tests/cases/mutants/base_12_ingress_port.patch
	! RULES="$(PROOF_SCAN) assert:$(PROOF_SIDE_WRITE)" \
	  $(PROOF_RUN) $(PROOF_BUILD)/bad_side $(PROOF_BUILD)/bad_source - $(PROOF_WRITE_CUT)
