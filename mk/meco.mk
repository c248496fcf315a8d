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
MECO_RTL = $(subst $(LP_BUILD)/,$(MECO_BUILD)/,$(LP_RTL))
MECO_TEST = +test=spill_low_idle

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
# and the added test at the end of the bench's runs.
$(MECO_BUILD)/design.json: $(LP_BUILD)/design.json $(MECO_RTL_DIR)/patched.txt $(MECO_TB_DIR)/patched.txt
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [name.replace(sys.argv[3] + "/", sys.argv[4] + "/") for name in design["files"]]; \
	  design["bench"]["files"] = [sys.argv[5] + "/svu_tb.sv"]; design["bench"]["inc"] = [sys.argv[5]]; \
	  design["bench"]["plusargs"].append(sys.argv[6]); \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' \
	  $< $@ $(LP_BUILD) $(MECO_BUILD) $(MECO_TB_DIR) "$(MECO_TEST)"

.PHONY: design-meco

design-meco: $(MECO_BUILD)/design.json
