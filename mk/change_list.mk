# CHANGE LIST OF SVU_LP_MECO
# The list reads the final DEFs of svu_lp and svu_lp_meco and the edit
# report, and never remakes them, so a missing file fails it. The bad case
# changes the routing of three nets and of VDD in a copy of svu_lp's final
# DEF, and passes only when the list names exactly those nets and the layers
# in tests/cases, and when a copy with a line cut short fails to read.
CHANGE_LIST = $(BUILD)/change_list
CHANGE_LIST_BASE ?= $(LP_RESULTS)/final.def
CHANGE_LIST_RUN = python3 eco/change_list.py --tech-lef $(KIT_TECH_LEF)

.PHONY: meco-change-list meco-change-list-bad

meco-change-list:
	$(CHANGE_LIST_RUN) --base $(LP_RESULTS)/final.def --eco $(MECO_RESULTS)/final.def \
	  --edit-report $(MECO_BUILD)/edit/edit.rpt -o $(MECO_BUILD)/change_list.rst

meco-change-list-bad:
	mkdir -p $(CHANGE_LIST)
	python3 tests/cases/change_list_bad.py $(CHANGE_LIST_BASE) -o $(CHANGE_LIST)/bad.def --report $(CHANGE_LIST)/bad.rpt \
	  --nets $(CHANGE_LIST)/bad_nets.txt --garbled $(CHANGE_LIST)/garbled.def

	$(CHANGE_LIST_RUN) --base $(CHANGE_LIST_BASE) --eco $(CHANGE_LIST)/bad.def --edit-report $(CHANGE_LIST)/bad.rpt \
	  -o $(CHANGE_LIST)/bad.rst > $(CHANGE_LIST)/bad.txt; status=$$?; cat $(CHANGE_LIST)/bad.txt; \
	  test $$status -eq 0 || { echo "change list ended with status $$status on the fixture, expected 0"; exit 1; }
	grep '^change list: .* nets rewired' $(CHANGE_LIST)/bad.txt | diff tests/cases/change_list_bad.expected -
	sort $(CHANGE_LIST)/bad_nets.txt > $(CHANGE_LIST)/bad_nets.expected
	python3 -c 'import json, sys; [print(net["kind"], net["name"]) for net in json.load(open(sys.argv[1]))["nets"]]' \
	  $(CHANGE_LIST)/bad.json | sort | diff $(CHANGE_LIST)/bad_nets.expected -

	$(CHANGE_LIST_RUN) --base $(CHANGE_LIST_BASE) --eco $(CHANGE_LIST)/garbled.def --edit-report $(CHANGE_LIST)/bad.rpt \
	  -o $(CHANGE_LIST)/garbled.rst 2> $(CHANGE_LIST)/garbled.txt; status=$$?; cat $(CHANGE_LIST)/garbled.txt; \
	  test $$status -eq 1 || { echo "change list ended with status $$status on the cut-short line, expected 1"; exit 1; }
	grep -q '^change list FAIL: .*: cannot read the routing' $(CHANGE_LIST)/garbled.txt
	test ! -e $(CHANGE_LIST)/garbled.rst
