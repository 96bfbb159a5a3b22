# ----------------------------------------------------------------------
# cfg_proof.mk: cfg_ units proved equal to release 1.2
# ----------------------------------------------------------------------

ifeq ($(filter tools/equivalence.mk,$(MAKEFILE_LIST)),)
include tools/equivalence.mk
endif

.PHONY: cfg-proof cfg-proof-bad

CFG_PROOF   := $(BUILD)/checks/cfg_proof
CFG_TESTS   := tests/cfg_stream
CFG_RELEASE := 813eba5

# ----------------------------------------------------------------------
# Release 1.2 copies
# ----------------------------------------------------------------------

CFG_BUFFER_RENAME  := -e 's/^module cfg_rx_buffer (/module cfg_rx_buffer_r12 (/'
CFG_DECODER_RENAME := -e 's/^module cfg_stream_decoder (/module cfg_stream_decoder_r12 (/' \
                      -e 's/^  cfg_rx_buffer u_rx_buffer (/  cfg_rx_buffer_r12 u_rx_buffer (/'

# A copy from its module line on must equal the release's file with the
# names changed. A checkout without the history, such as a tarball, takes
# the copies as committed.
CFG_HISTORY := git cat-file -e $(CFG_RELEASE)^{commit} 2> /dev/null

# $(call release_diff,COPY,FILE,RENAME)
release_diff = diff <(git show $(CFG_RELEASE):$(2) | sed -n '/^module/,$$p' | sed $(3)) <(sed -n '/^module/,$$p' $(1))

# $(call release_copy,COPY,FILE,RENAME)
define release_copy
	@if $(CFG_HISTORY); then \
	  $(call release_diff,$(1),$(2),$(3)) > $(CFG_PROOF)/$(notdir $(1)).diff \
	    || { echo "$(1) differs from $(2) of $(CFG_RELEASE)"; head -20 $(CFG_PROOF)/$(notdir $(1)).diff; exit 1; }; \
	  echo "$(1): $(2) of $(CFG_RELEASE), renamed"; \
	else \
	  echo "$(1): no history of $(CFG_RELEASE) here, the copy is taken as committed"; \
	fi
endef

# ----------------------------------------------------------------------
# Proofs from reset
# ----------------------------------------------------------------------

# Reset is held for one clock, after which every input is free, reset
# included. The buffers are compared through the views of cfg_rx_view.sv
# and cfg_rx_view_r12.sv, and the decoders, which contain them, at all
# their ports.
CFG_RESET := {reset: 1}

CFG_BUFFER_GOLDEN  := $(CFG_TESTS)/cfg_rx_buffer_r12.sv $(CFG_TESTS)/cfg_rx_view_r12.sv
CFG_DECODER_GOLDEN := $(CFG_TESTS)/cfg_rx_buffer_r12.sv $(CFG_TESTS)/cfg_stream_decoder_r12.sv

# $(call cfg_buffer_proof,CHECK,DIR,BUFFER)
cfg_buffer_proof = $(call $(1),$(2),cfg_rx_view_r12,$(CFG_BUFFER_GOLDEN),cfg_rx_view,$(3) $(CFG_TESTS)/cfg_rx_view.sv,$(CFG_RESET),1,clk)

# $(call cfg_decoder_proof,CHECK,DIR,BUFFER,DECODER)
cfg_decoder_proof = $(call $(1),$(2),cfg_stream_decoder_r12,$(CFG_DECODER_GOLDEN),cfg_stream_decoder,$(3) $(4),$(CFG_RESET),1,clk)

cfg-proof: $(CFG_BUFFER_GOLDEN) $(CFG_DECODER_GOLDEN) rtl/cfg_rx_buffer.sv rtl/cfg_stream_decoder.sv
	@mkdir -p $(CFG_PROOF)
	$(call release_copy,$(CFG_TESTS)/cfg_rx_buffer_r12.sv,rtl/cfg_rx_buffer.sv,$(CFG_BUFFER_RENAME))
	$(call release_copy,$(CFG_TESTS)/cfg_stream_decoder_r12.sv,rtl/cfg_stream_decoder.sv,$(CFG_DECODER_RENAME))
	$(call cfg_buffer_proof,equivalence_rtl,$(CFG_PROOF)/buffer,rtl/cfg_rx_buffer.sv)
	$(call cfg_decoder_proof,equivalence_rtl,$(CFG_PROOF)/decoder,rtl/cfg_rx_buffer.sv,rtl/cfg_stream_decoder.sv)
	@echo "cfg-proof: the receive buffer and the decoder equal release 1.2 from reset"

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------

# The buffer mutant keeps rx_ready high while one word is stored and one
# has landed, so it takes a third word and loses one. The
# decoder mutant loads a new response word over one that cfg_tx_ready
# holds, so a word is lost under back-pressure. A reference copy with a
# changed line must be found different from the release.
CFG_BAD := $(CFG_PROOF)/bad

cfg-proof-bad: $(CFG_BUFFER_GOLDEN) $(CFG_DECODER_GOLDEN) rtl/cfg_rx_buffer.sv rtl/cfg_stream_decoder.sv
	@mkdir -p $(CFG_BAD)
	sed "/assign rx_ready/s/ || (stored == 2'd1 \&\& land_valid))/)/" \
	    rtl/cfg_rx_buffer.sv > $(CFG_BAD)/cfg_rx_buffer.sv
	! cmp -s rtl/cfg_rx_buffer.sv $(CFG_BAD)/cfg_rx_buffer.sv
	$(call cfg_buffer_proof,equivalence_rtl_differs,$(CFG_BAD)/buffer,$(CFG_BAD)/cfg_rx_buffer.sv)
	sed "s/tx_if_stall = tx_offer \&\& !cfg_tx_valid ?/tx_if_stall = tx_offer ?/" \
	    rtl/cfg_stream_decoder.sv > $(CFG_BAD)/cfg_stream_decoder.sv
	! cmp -s rtl/cfg_stream_decoder.sv $(CFG_BAD)/cfg_stream_decoder.sv
	$(call cfg_decoder_proof,equivalence_rtl_differs,$(CFG_BAD)/decoder,rtl/cfg_rx_buffer.sv,$(CFG_BAD)/cfg_stream_decoder.sv)
	sed "s/count_next = count + 2'd1;/count_next = count + 2'd2;/" \
	    $(CFG_TESTS)/cfg_rx_buffer_r12.sv > $(CFG_BAD)/cfg_rx_buffer_r12.sv
	! cmp -s $(CFG_TESTS)/cfg_rx_buffer_r12.sv $(CFG_BAD)/cfg_rx_buffer_r12.sv
	@if $(CFG_HISTORY); then \
	  if $(call release_diff,$(CFG_BAD)/cfg_rx_buffer_r12.sv,rtl/cfg_rx_buffer.sv,$(CFG_BUFFER_RENAME)) \
	      > $(CFG_BAD)/cfg_rx_buffer_r12.sv.diff; then \
	    echo "cfg-proof-bad: a changed copy was taken for the release"; exit 1; fi; \
	  echo "$(CFG_BAD)/cfg_rx_buffer_r12.sv differs from rtl/cfg_rx_buffer.sv of $(CFG_RELEASE)"; \
	else \
	  echo "cfg-proof-bad: no history of $(CFG_RELEASE) here, the copy check is not tried"; \
	fi
	@echo "cfg-proof-bad: both mutants were found different from release 1.2"
