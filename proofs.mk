# PROOFS
# Each proof runs on the RTL and must pass, then on a copy with the logic it
# relies on broken, and must fail there with a counterexample, not an error.
# The .sby files read the broken copies from build/proofs/broken.
PROOF_DIR := build/proofs

.PHONY: proofs proof-drain-request proof-picker-addback proof-member-gate

proofs: proof-drain-request proof-picker-addback proof-member-gate

# The bad copy lets the drain ask for a bank that a write or lookup wants.
proof-drain-request:
	@mkdir -p $(PROOF_DIR)/broken
	sed 's/assign preferred = usable & ~write_req & ~lookup_req;/assign preferred = usable;/' rtl/pb_drain.sv \
		> $(PROOF_DIR)/broken/pb_drain.sv
	! cmp -s rtl/pb_drain.sv $(PROOF_DIR)/broken/pb_drain.sv
	cd proofs && sby -f drain_request.sby -d ../$(PROOF_DIR)/drain_request_design design
	cd proofs && ! sby -f drain_request.sby -d ../$(PROOF_DIR)/drain_request_broken broken
	test -f $(PROOF_DIR)/drain_request_broken/FAIL

# The bad copy keeps writes in flight for three cycles after the grant instead of four. The bank state is read
# with its membership rows on the free clock and without the gate assertions, which the member gate proof allows
# and proves, so that proof runs first.
proof-picker-addback: proof-member-gate
	@mkdir -p $(PROOF_DIR)/broken $(PROOF_DIR)/free
	sed -e 's/always_ff @(posedge member_clk\[s\]\[r\])/always_ff @(posedge clk)/' \
		-e '/assert (rst_n !== 1.b1 || member_enable/d' rtl/pb_bank_state.sv > $(PROOF_DIR)/free/pb_bank_state.sv
	! cmp -s rtl/pb_bank_state.sv $(PROOF_DIR)/free/pb_bank_state.sv
	! grep -q 'assert (' $(PROOF_DIR)/free/pb_bank_state.sv
	sed 's/assign write_inflight = flight\[0\] | flight\[1\] | flight\[2\] | flight\[3\];/assign write_inflight = flight[0] | flight[1] | flight[2];/' \
		rtl/pb_ingress.sv > $(PROOF_DIR)/broken/pb_ingress.sv
	! cmp -s rtl/pb_ingress.sv $(PROOF_DIR)/broken/pb_ingress.sv
	cd proofs && sby -f picker_addback.sby -d ../$(PROOF_DIR)/picker_addback_design design
	cd proofs && ! sby -f picker_addback.sby -d ../$(PROOF_DIR)/picker_addback_broken broken
	test -f $(PROOF_DIR)/picker_addback_broken/FAIL

# The bad copy leaves the allocation out of the membership gates' enable.
proof-member-gate:
	@mkdir -p $(PROOF_DIR)/broken
	sed 's/| (alloc_high\[r\] & alloc_slot_onehot\[s\]);/;/' rtl/pb_bank_state.sv > $(PROOF_DIR)/broken/pb_bank_state.sv
	! cmp -s rtl/pb_bank_state.sv $(PROOF_DIR)/broken/pb_bank_state.sv
	cd proofs && sby -f member_gate.sby -d ../$(PROOF_DIR)/member_gate_design design
	cd proofs && ! sby -f member_gate.sby -d ../$(PROOF_DIR)/member_gate_broken broken
	test -f $(PROOF_DIR)/member_gate_broken/FAIL
