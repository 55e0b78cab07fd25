# TOPMETAL2 SPACING OF THE TOP
# The kit's rule TM2.bR, which the sign-off's DRC does not run: TopMetal2
# lines keep 5.0 um apart where one of them is wider than 5.0 um and they run
# side by side over more than 50.0 um. checks/topmetal2.drc states the rule
# on the merged GDS of the top; any pair it finds fails, as does a report
# without the rule's category or a run that ends early. The GDS is read as it
# stands, so the check never runs the layout again behind it. The top's
# TopMetal2 straps are the only wide lines of the die (flow/top/grid.tcl).
TOPMETAL2_DIR := $(BUILD)/checks/topmetal2
TOPMETAL2_THREADS ?= 2
TOPMETAL2_TOP_GDS ?= $(TOP)/final.gds

.PHONY: topmetal2-top topmetal2-bad
topmetal2-top: $(TOPMETAL2_DIR)/top.passed

# $(call topmetal2_run,GDS,TOP,REPORT)
topmetal2_run = $(LAYOUT_VIEWER) -b -r checks/topmetal2.drc -rd input=$(1) -rd topcell=$(2) \
  -rd report=$(abspath $(3)) -rd threads=$(TOPMETAL2_THREADS)

$(eval $(call analysis_stamp,$(TOPMETAL2_DIR)/top.md5,checks/topmetal2.drc,$(TOPMETAL2_TOP_GDS),$(call topmetal2_run,$(TOPMETAL2_TOP_GDS),irc_top,$(TOPMETAL2_DIR)/top.lyrdb)))
$(TOPMETAL2_DIR)/top.lyrdb: $(TOPMETAL2_DIR)/top.md5
	@rm -f $@
	@$(call run,topmetal2-top,$(TOPMETAL2_DIR)/top.log,$(call topmetal2_run,$(TOPMETAL2_TOP_GDS),irc_top,$@))
	@test -s $@ || { echo "topmetal2: the run wrote no $@"; exit 1; }
$(TOPMETAL2_DIR)/top.passed: $(TOPMETAL2_DIR)/top.lyrdb checks/topmetal2.py
	@rm -f $@
	@python3 -B checks/topmetal2.py judge --report $< --out $(TOPMETAL2_DIR)/top.txt \
	  --name "$(TOPMETAL2_TOP_GDS), md5 $$(awk '$$2 == "$(TOPMETAL2_TOP_GDS)" { print $$1 }' $(TOPMETAL2_DIR)/top.md5)"
	@touch $@

# BAD INPUT
# Six pairs of lines from checks/topmetal2_case.py. The target passes only
# when the check fails the three pairs that break the rule, among them the
# grid of release 1.7 (5.5 um straps 2.5 um apart), and none of the three that
# keep it, among them the grid of now (5.0 um straps 3.0 um apart).
TOPMETAL2_BAD := $(TOPMETAL2_DIR)/bad
topmetal2-bad:
	@rm -rf $(TOPMETAL2_BAD) && mkdir -p $(TOPMETAL2_BAD)
	@$(LAYOUT_VIEWER) -zz -r checks/topmetal2_case.py -rd out=$(TOPMETAL2_BAD)/case.gds
	@$(call run,topmetal2-bad,$(TOPMETAL2_BAD)/run.log,$(call topmetal2_run,$(TOPMETAL2_BAD)/case.gds,topmetal2_case,$(TOPMETAL2_BAD)/case.lyrdb))
	@status=0; python3 -B checks/topmetal2.py judge --report $(TOPMETAL2_BAD)/case.lyrdb --name topmetal2_case \
	  --out $(TOPMETAL2_BAD)/case.txt > $(TOPMETAL2_BAD)/judge.log 2>&1 || status=$$?; \
	  line=$$(head -n 1 $(TOPMETAL2_BAD)/case.txt 2>/dev/null); \
	  columns=$$(python3 -B checks/topmetal2.py columns --report $(TOPMETAL2_BAD)/case.lyrdb); \
	  if [ $$status = 1 ] && [[ "$$line" == FAIL* ]] && [ "$$columns" = "0 100 500" ]; then \
	    echo "PASS TopMetal2 spacing check on a bad input: it fails the pairs at x = 0, 100 and 500 um and no other"; \
	    echo "$$line"; \
	  else \
	    cat $(TOPMETAL2_BAD)/judge.log; \
	    echo "FAIL TopMetal2 spacing check on a bad input: exit status $$status, pairs failed in columns '$$columns'"; exit 1; \
	  fi
