# SPARE CELLS AND THE METAL-ONLY ECO
# The layouts are read here and never remade, and a missing DEF fails the
# check. Each check has a bad case, which passes only when the check fails on
# it as listed in tests/cases.
SPARE_CHECKS = $(BUILD)/spare_checks
SPARE_LEFS = $(G1_CELL_LEFS)
SPARE_DEF = $(LP_RESULTS)/final.def
MECO_DEF = $(BUILD)/svu_lp_meco/results/final.def
# The row grid's 30 um pitch leaves a point of the rows up to 21 um from a
# group, and a group may stand a few um off its grid point.
SPARE_DISTANCE = 30
SPARE_CHECK = python3 scripts/check_spares.py --lef $(SPARE_LEFS) --distance $(SPARE_DISTANCE)
MECO_CHECK = python3 scripts/check_meco.py --lef $(SPARE_LEFS)

# Pins that the ECO may move to another net, and inputs of used spare cells
# that stay tied, as INST/PIN with the DEF's brackets unescaped. Each is
# quoted for the shell, and a $ in a name is written $$ here.
MECO_ALLOW_PINS ?=
MECO_KEEP_TIED ?=
MECO_OPTIONS = $(foreach pin,$(MECO_ALLOW_PINS),--allow-pin '$(pin)') $(foreach pin,$(MECO_KEEP_TIED),--keep-tied '$(pin)')

.PHONY: check-spares-lp check-spares-lp-bad check-meco check-meco-bad check-meco-fixture

# SPARE CELLS OF SVU_LP
check-spares-lp:
	mkdir -p $(SPARE_CHECKS)
	$(SPARE_CHECK) --def $(SPARE_DEF) > $(SPARE_CHECKS)/spares.txt; status=$$?; \
	  cat $(SPARE_CHECKS)/spares.txt; exit $$status

# The bad copy loses a cell, drives a net from a spare output, unties an
# input and moves the groups near one register-port cell 100 um away. The
# cell-count bounds are opened and the group-count bounds closed, so that
# the count fails whatever the base's share.
check-spares-lp-bad:
	mkdir -p $(SPARE_CHECKS)
	python3 tests/cases/spares_bad.py $(SPARE_DEF) -o $(SPARE_CHECKS)/spares_bad.def
	$(SPARE_CHECK) --def $(SPARE_CHECKS)/spares_bad.def --cells 1 1000000 --groups 1 2 \
	  > $(SPARE_CHECKS)/spares_bad.txt; status=$$?; cat $(SPARE_CHECKS)/spares_bad.txt; \
	  test $$status -eq 1 || { echo "spare-cell check ended with status $$status, expected 1"; exit 1; }
	grep -e '^FAIL' -e '^SPARES' $(SPARE_CHECKS)/spares_bad.txt | sed 's/ (.*//' | diff tests/cases/spares_bad.fails -

# METAL-ONLY ECO
check-meco:
	mkdir -p $(SPARE_CHECKS)
	$(MECO_CHECK) --base $(SPARE_DEF) --eco $(MECO_DEF) $(MECO_OPTIONS) > $(SPARE_CHECKS)/meco.txt; status=$$?; \
	  cat $(SPARE_CHECKS)/meco.txt; exit $$status

# The fixture re-makes one flop's D pin through two spare cells of the first
# group by text edits of the base DEF, and must pass. The bad copy adds to
# it a moved instance, an added cell and a pin moved to another net.
check-meco-fixture:
	mkdir -p $(SPARE_CHECKS)
	python3 tests/cases/meco_bad.py $(SPARE_DEF) --eco-only -o $(SPARE_CHECKS)/meco_fixture.def \
	  --args $(SPARE_CHECKS)/meco_fixture.args
	$(MECO_CHECK) --base $(SPARE_DEF) --eco $(SPARE_CHECKS)/meco_fixture.def @$(SPARE_CHECKS)/meco_fixture.args \
	  > $(SPARE_CHECKS)/meco_fixture.txt; status=$$?; cat $(SPARE_CHECKS)/meco_fixture.txt; exit $$status

check-meco-bad:
	mkdir -p $(SPARE_CHECKS)
	python3 tests/cases/meco_bad.py $(SPARE_DEF) -o $(SPARE_CHECKS)/meco_bad.def --args $(SPARE_CHECKS)/meco_bad.args
	$(MECO_CHECK) --base $(SPARE_DEF) --eco $(SPARE_CHECKS)/meco_bad.def @$(SPARE_CHECKS)/meco_bad.args \
	  > $(SPARE_CHECKS)/meco_bad.txt; status=$$?; cat $(SPARE_CHECKS)/meco_bad.txt; \
	  test $$status -eq 1 || { echo "ECO check ended with status $$status, expected 1"; exit 1; }
	grep -e '^FAIL' -e '^MECO' $(SPARE_CHECKS)/meco_bad.txt | sed 's/ (.*//' | diff tests/cases/meco_bad.fails -
