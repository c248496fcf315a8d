# SIGN-OFF
# make signoff rebuilds the layout from the checkout, runs the sign-off
# command on it and then the project's own checks of the placed design.

SIGNOFF_OUT ?= $(BUILD)/signoff/svu
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-only

# Each own check runs even when an earlier one fails, and any failure fails
# the target.
SIGNOFF_OWN_CHECKS = check-floorplan check-floorplan-bad scan-shift scan-shift-bad \
                     reset-x reset-x-bad reset-x-netlist

signoff: final
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); status=$$?; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "=== $$check: FAIL"; status=1; }; \
	done; \
	exit $$status

signoff-only:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)
