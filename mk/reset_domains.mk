# RESET DOMAINS
# A flop that a reset does not define may not take its enable or data, in
# its own clock, from a net that the reset changes asynchronously. The check
# elaborates each level's RTL set and exits 1 on a finding and 2 when it
# cannot run. Findings judged harmless are listed with their reasons in
# scripts/reset_domains_allowed.txt.
RESET_DOMAINS_DIR = $(BUILD)/reset_domains
RESET_DOMAINS_CHECK = python3 scripts/check_reset_domains.py
RESET_DOMAINS_CASES = tests/cases/reset_domains_bad
RESET_DOMAINS_LEVELS = svu svu_b16 svu_lp svu_lp_meco

RESET_DOMAINS_DESIGN_svu = design.json
RESET_DOMAINS_DESIGN_svu_b16 = $(BUILD)/svu_b16/design.json
RESET_DOMAINS_DESIGN_svu_lp = $(BUILD)/svu_lp/design.json
RESET_DOMAINS_DESIGN_svu_lp_meco = $(BUILD)/svu_lp_meco/design.json

.PHONY: check-reset-domains check-reset-domains-bad $(addprefix check-reset-domains-,$(RESET_DOMAINS_LEVELS))

check-reset-domains: $(addprefix check-reset-domains-,$(RESET_DOMAINS_LEVELS))

# Each level writes its report whole, so that levels run side by side do
# not mix their lines.
define reset_domains_level
check-reset-domains-$(1): $$(RESET_DOMAINS_DESIGN_$(1))
	mkdir -p $$(RESET_DOMAINS_DIR)/$(1)
	$$(RESET_DOMAINS_CHECK) $$< --build $$(RESET_DOMAINS_DIR)/$(1) > $$(RESET_DOMAINS_DIR)/$(1)/report.txt; \
	  status=$$$$?; echo "== $(1)"; cat $$(RESET_DOMAINS_DIR)/$(1)/report.txt; exit $$$$status
endef

$(foreach level,$(RESET_DOMAINS_LEVELS),$(eval $(call reset_domains_level,$(level))))

# BAD CASE
# One FIFO written at the entry that an asynchronously cleared pointer
# selects, which must fail with the listed findings, and its twin, which
# sees the reset through a registered copy and must pass.
check-reset-domains-bad:
	mkdir -p $(RESET_DOMAINS_DIR)/bad $(RESET_DOMAINS_DIR)/good
	$(RESET_DOMAINS_CHECK) $(RESET_DOMAINS_CASES)/bad.json --allowed /dev/null --build $(RESET_DOMAINS_DIR)/bad \
	  > $(RESET_DOMAINS_DIR)/bad/report.txt; status=$$?; cat $(RESET_DOMAINS_DIR)/bad/report.txt; test $$status -eq 1
	grep '^FAIL' $(RESET_DOMAINS_DIR)/bad/report.txt | sed 's/; path .*//' | diff $(RESET_DOMAINS_CASES)/bad.fails -
	$(RESET_DOMAINS_CHECK) $(RESET_DOMAINS_CASES)/good.json --allowed /dev/null --build $(RESET_DOMAINS_DIR)/good
