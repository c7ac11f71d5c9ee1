# The design tools come with the machine and cannot be installed from a registry.
DESIGN_TOOLS := gatesyn laypnr eqcheck poppy

.PHONY: tools-present
tools-present:
	@for command in $(DESIGN_TOOLS); do \
	  command -v $$command >/dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done
