# SIGN-OFF
# make signoff rebuilds the layout from the checkout, runs the sign-off
# command on it and then the project's own checks of the placed design.

SIGNOFF_OUT ?= $(BUILD)/signoff/svu
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-only

signoff: final
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad || status=1; \
	exit $$status

signoff-only:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)
