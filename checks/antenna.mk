# STRICT ANTENNA READING OF THE TOP
# The kit's antenna deck, copied at run time with the diode credit taken away
# where only a higher metal joins the diode (runs/antenna.rst), on the merged
# GDS of the top. A cumulative metal ratio up to ANTENNA_ALLOWANCE, against
# the kit's 200, stands and is listed; any other item fails, as does a run
# that ends early. The GDS files are read as they stand, so the check never
# runs the layout again behind it. A run takes 20 to 30 minutes and over 3 GB.
ANTENNA_DIR := $(BUILD)/checks/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK := $(ANTENNA_DIR)/strict.drc
ANTENNA_ALLOWANCE := 220
ANTENNA_THREADS ?= 2
ANTENNA_NICE ?= nice -n 10
ANTENNA_TOP_GDS ?= $(TOP)/final.gds

.PHONY: antenna-top antenna-bad
antenna-top: $(ANTENNA_DIR)/top.passed

# STRICT DECK
# Each of the four edits must take, or the copy would read as the kit's.
$(ANTENNA_DECK): $(ANTENNA_DECKS)/antenna.drc checks/antenna.mk
	@mkdir -p $(@D)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	@grep -q "put('has_diode', 0)" $@.new && grep -q '{ "d" => diode, var =>' $@.new && \
	  grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $@.new && grep -q "^script_dir = '$(ANTENNA_DECKS)'" $@.new || \
	  { echo "antenna: the strict edits do not apply to $<"; rm -f $@.new; exit 1; }
	@mv $@.new $@

# $(call antenna_check,NAME,GDS,TOP): the run into NAME.lyrdb, its verdict in
# NAME.txt with the md5 of the GDS as the stamp read it, and a stamp that only
# a pass writes
antenna_run = $(ANTENNA_NICE) $(LAYOUT_VIEWER) -b -r $(ANTENNA_DECK) -rd input=$(1) -rd topcell=$(2) \
  -rd report=$(abspath $(3)) -rd threads=$(ANTENNA_THREADS)
define antenna_check
$(call analysis_stamp,$(ANTENNA_DIR)/$(1).md5,$(ANTENNA_DECK),$(2),$(call antenna_run,$(2),$(3),$(ANTENNA_DIR)/$(1).lyrdb))
$(ANTENNA_DIR)/$(1).lyrdb: $(ANTENNA_DIR)/$(1).md5
	@rm -f $$@
	@$$(call run,antenna-$(1),$(ANTENNA_DIR)/$(1).log,$(call antenna_run,$(2),$(3),$(ANTENNA_DIR)/$(1).lyrdb))
	@test -s $$@ || { echo "antenna: the run wrote no $$@"; exit 1; }
$(ANTENNA_DIR)/$(1).passed: $(ANTENNA_DIR)/$(1).lyrdb checks/antenna.py
	@rm -f $$@
	@python3 -B checks/antenna.py judge --report $$< --allowance $(ANTENNA_ALLOWANCE) --out $(ANTENNA_DIR)/$(1).txt \
	  --name "$(2), md5 $$$$(awk '$$$$2 == "$(2)" { print $$$$1 }' $(ANTENNA_DIR)/$(1).md5)"
	@touch $$@
endef
$(eval $(call antenna_check,top,$(ANTENNA_TOP_GDS),irc_top))

# BAD INPUT
# Two inverters of the kit whose inputs hang on long Metal1 wires, at ratios
# of about 210 and 500. The target passes only when the check stands the
# first, fails the second and nothing else.
ANTENNA_BAD := $(ANTENNA_DIR)/bad
antenna-bad: $(ANTENNA_DECK)
	@rm -rf $(ANTENNA_BAD) && mkdir -p $(ANTENNA_BAD)
	@$(PYTHON_EXE) -B checks/antenna.py case --cells $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds --top antenna_case \
	  --out $(ANTENNA_BAD)/case.gds
	@$(call run,antenna-bad,$(ANTENNA_BAD)/run.log,$(call antenna_run,$(ANTENNA_BAD)/case.gds,antenna_case,$(ANTENNA_BAD)/case.lyrdb))
	@status=0; python3 -B checks/antenna.py judge --report $(ANTENNA_BAD)/case.lyrdb --name antenna_case \
	  --allowance $(ANTENNA_ALLOWANCE) --out $(ANTENNA_BAD)/case.txt > $(ANTENNA_BAD)/judge.log 2>&1 || status=$$?; \
	  line=$$(head -n 1 $(ANTENNA_BAD)/case.txt 2>/dev/null); \
	  if [ $$status = 1 ] && [[ "$$line" == FAIL*": 28 items, 14 standing up to a ratio of 220, 14 failing" ]] && \
	     ! grep -E '^Ant\.b_\S+ +(2[0-1][0-9]|220)\.' <(sed -n '/^FAILING/,$$p' $(ANTENNA_BAD)/case.txt) >/dev/null; then \
	    echo "PASS strict antenna reading on a bad input: the check rejects the ratio of 500 and stands the one of 210"; \
	    echo "$$line"; \
	  else \
	    cat $(ANTENNA_BAD)/judge.log; \
	    echo "FAIL strict antenna reading on a bad input: exit status $$status, $$line"; exit 1; \
	  fi
