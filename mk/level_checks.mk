# BAD CASES OF THE LEVELS' OWN CHECKS
# svu_b16 and svu_lp keep the pipes, reset synchronizers and port logic of
# svu, so one fault of each kind serves both, and each bad case passes only
# when the check fails on it as listed in tests/cases.

# RESET IN FOUR STATES
# $(1) is the synthesized netlist and $(2) the run folder. The copy no longer
# sees the core reset at the next-state gate of pipe 0's a_valid, and the
# bench must name exactly the listed outputs.
define reset_x_netlist_bad
	rm -rf $(2)
	mkdir -p $(2)
	python3 tests/cases/b16_reset_x_bad.py $(1) -o $(2)/synth.v
	-$(MAKE) --no-print-directory reset-x-netlist RESET_X_NETLIST=$(2)/synth.v RESET_X_DIR=$(2)
	grep -q '^RESET-X FAIL' $(2)/netlist.parse
	! grep -q '^exit 0$$' $(2)/netlist.parse
	sed -n 's/.* X on \(.*\) at [0-9.]* ns in case .*/\1/p' $(2)/netlist.parse | LC_ALL=C sort -u \
	  | diff tests/cases/b16_reset_x_bad.outputs -
endef

# WITHDRAWN CELLS
# $(1) is the list of withdrawn cells and $(2) the run folder. The bad
# netlist holds one of each withdrawn AOI and OAI drive and some SLVT
# sequential cells.
WITHDRAWN_CHECK = python3 scripts/eco_check.py netlist --withdrawn

define withdrawn_bad
	mkdir -p $(2)
	$(WITHDRAWN_CHECK) $(1) --netlist tests/cases/withdrawn_cells.v > $(2)/withdrawn_bad.txt; \
	  status=$$?; cat $(2)/withdrawn_bad.txt; test $$status -eq 1
	diff tests/cases/b16_withdrawn_bad.fails $(2)/withdrawn_bad.txt
endef

# EQUIVALENCE
# $(1) is the level's results folder, $(2) the run folder and $(3) the
# settings of the proof. The copy of the placed netlist has an OR2 in place
# of the AND2 behind pipe0_req_ready, and the proof must end not equivalent
# (status 1), so a time-out fails it. The status is read from make's error
# line, and the proof's report must exist, so that a failed step before the
# proof is not taken for a verdict.
define equiv_bad
	rm -rf $(2)
	mkdir -p $(2)/results
	python3 tests/cases/b16_equiv_bad.py $(1)/placed.v -o $(2)/results/placed.v
	cp -r $(1)/stages $(2)/results/
	$(MAKE) --no-print-directory equiv FLOW_RESULTS=$(2)/results EQUIV_DIR=$(2)/proof $(3) \
	  > $(2)/proof.txt 2>&1; cat $(2)/proof.txt
	test -s $(2)/proof/report.json
	tail -n 1 $(2)/proof.txt | grep -q ': equiv\] Error 1$$'
endef
