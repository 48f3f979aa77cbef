# Proof of the bank arbiter's core clock gate, about half a minute a run

GATE_PROOF_BUILD := build/formal
GATE_PROOF_RTL := rtl/common/trumpeter_pkg.sv rtl/common/clock_gate.sv rtl/top/link_receiver.sv rtl/tile/link_tx.sv \
	rtl/top/pair_buffer.sv rtl/top/stream_engine.sv rtl/top/bank_arbiter.sv
GATE_PROOF_LIB := $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
GATE_PROOF = GATE_PROOF_LIB=$(GATE_PROOF_LIB) yosys -q -c tests/formal/gate_proof.tcl

.PHONY: gate-proof gate-proof-test

gate-proof: $(GATE_PROOF_RTL) tests/formal/gate_proof.tcl
	@mkdir -p $(GATE_PROOF_BUILD)/gate
	@GATE_PROOF_FILES="$(GATE_PROOF_RTL)" GATE_PROOF_OUT=$(GATE_PROOF_BUILD)/gate \
		$(GATE_PROOF) > $(GATE_PROOF_BUILD)/gate/proof.log 2>&1; \
		status=$$?; grep "^gate-proof:" $(GATE_PROOF_BUILD)/gate/proof.log || tail -5 $(GATE_PROOF_BUILD)/gate/proof.log; \
		exit $$status

# The proof must refuse an enable without the stream engine's waited flag, and
# name that register
GATE_PROOF_BAD := tests/cases/gate_enable_without_waited.patch
GATE_PROOF_BAD_DIR := $(GATE_PROOF_BUILD)/without_waited

gate-proof-test: $(GATE_PROOF_RTL) tests/formal/gate_proof.tcl $(GATE_PROOF_BAD)
	@rm -rf $(GATE_PROOF_BAD_DIR)
	@mkdir -p $(GATE_PROOF_BAD_DIR)
	@cp --parents $(GATE_PROOF_RTL) $(GATE_PROOF_BAD_DIR)
	@patch -s -p1 -d $(GATE_PROOF_BAD_DIR) < $(GATE_PROOF_BAD)
	@GATE_PROOF_FILES="$(addprefix $(GATE_PROOF_BAD_DIR)/,$(GATE_PROOF_RTL))" GATE_PROOF_OUT=$(GATE_PROOF_BAD_DIR) \
		$(GATE_PROOF) > $(GATE_PROOF_BAD_DIR)/proof.log 2>&1 \
		&& { echo "gate-proof-test: the enable without waited passed"; exit 1; }; \
		grep "^gate-proof: FAIL .*u_stream\.waited" $(GATE_PROOF_BAD_DIR)/proof.log \
		|| { tail -5 $(GATE_PROOF_BAD_DIR)/proof.log; echo "gate-proof-test: refused for another reason"; exit 1; }
	@echo "gate-proof-test: refused as it should be"

ci: gate-proof gate-proof-test
