# ECO SYNTHESIS
# The patched copy of the sources is synthesized by the unchanged script, from inside the copy, and the netlist is
# the equivalence reference of the ECO.
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/synth.sha256: $(ECO_SRC)/design.json FORCE
	$(call write_stamp,$(ECO_DIR)/src.sha256 /opt/signoff/sdc.tcl tools/synth.tcl,patched sources)

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/synth.sha256
	rm -f $@
	cd $(ECO_SRC) && gatesyn --run-record $(abspath $(ECO_SYNTH_DIR))/synth.run.json $(CURDIR)/tools/synth.tcl \
		out=$(abspath $(ECO_SYNTH_DIR)) threads=$(SYNTH_THREADS) > $(abspath $(ECO_SYNTH_DIR))/synth.log 2>&1 \
		|| { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-04[0-6]" $(ECO_SYNTH_DIR)/synth.log
