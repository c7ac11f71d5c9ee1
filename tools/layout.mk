LAYOUT_THREADS ?= 8

# STAMPS
# The version line makes a new release of the tool count as a changed input.
define layout_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); laypnr -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# STAGES
define run_stage
	@mkdir -p $(LOG_DIR)
	rm -f $@
	@start=$$(date +%s); \
	laypnr -threads $(LAYOUT_THREADS) -no_splash -exit flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 \
		|| { grep -E "^(Error|\[ERROR)" $(LOG_DIR)/$(1).log | head -20; tail -5 $(LOG_DIR)/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(LOG_DIR)/times.txt
endef
