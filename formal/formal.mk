# Formal proofs

FORMAL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FORMAL_BUILD ?= $(abspath $(FORMAL_DIR)/../build/formal)
SBY ?= sby
FORMAL_TIME_LIMIT := 600

# One SBY task: file, task, then the status that it must end with
define sby_run
	@mkdir -p $(FORMAL_BUILD)
	@command -v $(SBY) >/dev/null || { echo "FAIL  $(basename $(1))_$(2): $(SBY) not found"; exit 1; }
	@start=$$(date +%s); \
	cd $(FORMAL_DIR) && timeout $(FORMAL_TIME_LIMIT) $(SBY) -f -d $(FORMAL_BUILD)/$(basename $(1))_$(2) $(1) $(2) \
	  > $(FORMAL_BUILD)/$(basename $(1))_$(2).log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "FAIL  $(basename $(1))_$(2): past $(FORMAL_TIME_LIMIT) s"; exit 1; fi; \
	result=$$(cut -d' ' -f1 $(FORMAL_BUILD)/$(basename $(1))_$(2)/status 2>/dev/null); \
	if [ "$$result" = "$(3)" ]; then \
	  echo "pass  $(basename $(1))_$(2): $(3) as required ($$seconds s)"; \
	else \
	  echo "FAIL  $(basename $(1))_$(2): ended $${result:-without a status}, expected $(3); see $(FORMAL_BUILD)/$(basename $(1))_$(2).log"; \
	  exit 1; \
	fi
endef

.PHONY: formal

# The invariants must be proved, and the same checker with a false claim added must give a counterexample
formal:
	@echo "grant resolver: operation kinds, commands behind accepted ingress entries, every accepted codeword 0 admitted"
	$(call sby_run,grant_resolver_ops.sby,prove,PASS)
	$(call sby_run,grant_resolver_ops.sby,broken,FAIL)
