LAYOUT_THREADS ?= 8

# STAMPS
# The version line makes a new release of the tool count as a changed input.
define layout_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); laypnr -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# STAGES
# Arguments: the stage's script, then optionally the name of its log and settings for its environment.
define run_stage
	@mkdir -p $(LOG_DIR)
	rm -f $@
	@start=$$(date +%s); \
	$(3) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit flow/$(1).tcl > $(LOG_DIR)/$(or $(2),$(1)).log 2>&1 \
		|| { grep -E "^(Error|\[ERROR)" $(LOG_DIR)/$(or $(2),$(1)).log | head -20; tail -5 $(LOG_DIR)/$(or $(2),$(1)).log; exit 1; }; \
	echo "$(or $(2),$(1)): $$(( $$(date +%s) - start )) s" | tee -a $(LOG_DIR)/times.txt
endef

# HOLD AT A STAGE
# Hold slack at the scan flops' SI and D pins of one stage's database, on its estimates (make stage-hold
# HOLD_STAGE=scan_order HOLD_CORNER=fast).
.PHONY: stage-hold
stage-hold:
	HOLD_STAGE=$(HOLD_STAGE) HOLD_CORNER=$(HOLD_CORNER) laypnr -threads 4 -no_splash -exit flow/stage_hold.tcl \
		> $(LOG_DIR)/stage_hold_$(HOLD_STAGE)_$(HOLD_CORNER).log 2>&1; status=$$?; \
		grep "^hold" $(LOG_DIR)/stage_hold_$(HOLD_STAGE)_$(HOLD_CORNER).log; test $$status -eq 0

# TIMING AT ANOTHER PERIOD
# A routed layout timed at another clk period with its own parasitics, by path class (make retime
# RETIME_LAYOUT=build/flow/final RETIME_PERIOD=833 RETIME_NAME=final_833).
RETIME_LAYOUT ?= $(FINAL_DIR)
.PHONY: retime
retime:
	@mkdir -p $(REPORTS_DIR)
	RETIME_ODB=$(RETIME_LAYOUT)/$(DESIGN_NAME).odb RETIME_SPEF=$(RETIME_LAYOUT)/$(DESIGN_NAME)_slow.spef \
		RETIME_PERIOD=$(RETIME_PERIOD) RETIME_NAME=$(RETIME_NAME) \
		laypnr -threads 4 -no_splash -exit flow/retime.tcl > $(LOG_DIR)/retime_$(RETIME_NAME).log 2>&1; status=$$?; \
		cat $(REPORTS_DIR)/$(RETIME_NAME)_classes.txt; test $$status -eq 0

# ENDPOINT SLACK
# The setup slack of every endpoint of a final layout at SS, as worst, percentiles and median (make endpoint-slack
# SLACK_LAYOUT=build/flow/final).
SLACK_LAYOUT ?= $(FINAL_DIR)
.PHONY: endpoint-slack
endpoint-slack:
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	SLACK_ODB=$(SLACK_LAYOUT)/$(DESIGN_NAME).odb SLACK_SPEF=$(SLACK_LAYOUT)/$(DESIGN_NAME)_slow.spef \
		SLACK_REPORT=$(REPORTS_DIR)/endpoint_slack.txt laypnr -threads 4 -no_splash -exit flow/endpoint_slack.tcl \
		> $(LOG_DIR)/endpoint_slack.log 2>&1; status=$$?; grep -E "^(endpoint|Error)" $(LOG_DIR)/endpoint_slack.log; \
		test $$status -eq 0

# SPARE GUARDS
# Bad edits of the spares and of a register's clock on the saved stages, each of which the flow's own guards must
# fail (make spare-guards, once the clock tree stage has run).
GUARD_CASES := moved resized removed input_off_tie flop_unclocked flop_on_root_after_tree unclocked_register
.PHONY: spare-guards
spare-guards:
	@mkdir -p $(LOG_DIR)
	@caught=0; for case in $(GUARD_CASES); do \
	  GUARD_CASE=$$case laypnr -threads 2 -no_splash -exit tests/cases/spare_guards.tcl > $(LOG_DIR)/spare_guard_$$case.log 2>&1 & \
	done; wait; \
	for case in $(GUARD_CASES); do \
	  if grep -q "^guard case $$case: failed as it must" $(LOG_DIR)/spare_guard_$$case.log; then \
	    caught=$$((caught + 1)); grep "^guard case $$case" $(LOG_DIR)/spare_guard_$$case.log; \
	  else echo "guard case $$case: NOT CAUGHT"; grep -E "^(Error|guard)" $(LOG_DIR)/spare_guard_$$case.log; fi; \
	done; \
	echo "spare guards: $$caught of $(words $(GUARD_CASES)) bad edits caught"; test $$caught -eq $(words $(GUARD_CASES))
