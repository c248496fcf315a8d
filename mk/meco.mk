# METAL-ONLY ECO SVU_LP_MECO
# The ECO level starts from svu_lp: its RTL is a copy of svu_lp's patched RTL
# to which eco/svu_lp_meco.patch is applied (a background fill asks for a
# page only while the free count is above SPILL_LOW), and its bench is a copy
# of the locked bench to which eco/svu_lp_meco_tb.patch adds one directed
# test. Neither the released RTL, rtl/svu_lp.patch nor the locked bench is
# edited.
MECO_BUILD = $(BUILD)/svu_lp_meco
MECO_RESULTS = $(MECO_BUILD)/results
MECO_RTL_DIR = $(MECO_BUILD)/rtl
MECO_TB_DIR = $(MECO_BUILD)/tb
MECO_EDIT = $(MECO_BUILD)/edit
MECO_ROUTE = $(MECO_BUILD)/route
MECO_RTL = $(subst $(LP_BUILD)/,$(MECO_BUILD)/,$(LP_RTL))
# The sign-off bench holds twelve runs at most, so the added test follows the
# locked latency test in its run, after a reset of the unit.
MECO_HOST_RUN = +test=latency
MECO_TEST = +then=spill_low_idle

$(MECO_RTL_DIR)/patched.txt: $(LP_RTL_DIR)/patched.txt eco/svu_lp_meco.patch
	rm -rf $(MECO_RTL_DIR)
	mkdir -p $(MECO_RTL_DIR)
	cp $(LP_RTL_DIR)/*.sv $(MECO_RTL_DIR)/
	patch --quiet -p1 -d $(MECO_BUILD) < eco/svu_lp_meco.patch
	sha256sum rtl/svu_lp.patch eco/svu_lp_meco.patch > $@

$(MECO_RTL): $(MECO_RTL_DIR)/patched.txt

$(MECO_TB_DIR)/patched.txt: $(wildcard tb/*.sv) eco/svu_lp_meco_tb.patch
	rm -rf $(MECO_TB_DIR)
	mkdir -p $(MECO_TB_DIR)
	cp tb/*.sv $(MECO_TB_DIR)/
	patch --quiet -p1 -d $(MECO_BUILD) < eco/svu_lp_meco_tb.patch
	sha256sum eco/svu_lp_meco_tb.patch > $@

# The design description is svu_lp's with the ECO's RTL, the patched bench
# and the added test in the latency run.
$(MECO_BUILD)/design.json: $(LP_BUILD)/design.json $(MECO_RTL_DIR)/patched.txt $(MECO_TB_DIR)/patched.txt
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [name.replace(sys.argv[3] + "/", sys.argv[4] + "/") for name in design["files"]]; \
	  design["bench"]["files"] = [sys.argv[5] + "/svu_tb.sv"]; design["bench"]["inc"] = [sys.argv[5]]; \
	  runs = design["bench"]["plusargs"]; runs[runs.index(sys.argv[6])] = sys.argv[6] + " " + sys.argv[7]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' \
	  $< $@ $(LP_BUILD) $(MECO_BUILD) $(MECO_TB_DIR) "$(MECO_HOST_RUN)" "$(MECO_TEST)"

# The ECO moves one pin of a base cell to another net, the input of the
# request's AND that the edit names.
MECO_ALLOW_PINS = $(shell cat $(MECO_EDIT)/moved_pins.txt 2> /dev/null)

.PHONY: design-meco

design-meco: $(MECO_BUILD)/design.json
