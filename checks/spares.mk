# SPARE CELLS
# The spare gates of each level as its routed layout holds them: place, tie
# cell, clock and outputs of each, and how far each master lies from the
# level's registers. The layouts are read as they stand, as for the analysis
# checks. Both levels run every time, a few seconds each, so that each writes
# its report even when the other fails. A missing layout or floorplan report
# fails its level, and so spares-check fails until the top is routed. The top's corridors, from its
# floorplan report, are judged against the repeater pitch of flow/spares.tcl,
# and their table follows the verdicts.
SPARES_DIR := $(BUILD)/spares
SPARES_PART_DEF ?= $(PART)/final.def
SPARES_TOP_DEF ?= $(TOP)/final.def
SPARES_TOP_CORRIDORS ?= $(TOP)/floorplan/floorplan.txt
SPARES_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
SPARES_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SPARES_INPUTS = --lef $(SPARES_LEF) --lib $(SPARES_LIB) --mix flow/spares.tcl

# $(call spares_command,LEVEL,DEF,REPORT,CORRIDORS)
spares_command = python3 checks/spares.py check --def $(2) --level $(1) $(SPARES_INPUTS) \
  $(if $(4),--corridors $(4)) --out $(3)

# $(call spares_level,LEVEL,DEF,CORRIDORS): the report without its list of
# spares, or the end of the log when the level fails
spares_level = if $(call spares_command,$(1),$(2),$(SPARES_DIR)/$(1).txt,$(3)) > $(SPARES_DIR)/$(1).log 2>&1; then \
    sed '/^spares:$$/,$$d' $(SPARES_DIR)/$(1).txt; \
  else \
    tail -n 40 $(SPARES_DIR)/$(1).log; failed=$$((failed + 1)); \
  fi

# $(call spares_corridors,REPORT): the corridor table, the first block after
# the heading's paragraph
spares_corridors = awk 'section == 2 && !NF { exit } section == 2 { print } \
  section == 1 && !NF { section = 2 } /^corridors:$$/ { section = 1 }' $(1)

.PHONY: spares-check spares-check-bad
spares-check: $(SPARES_PART_DEF) $(SPARES_TOP_DEF)
	@mkdir -p $(SPARES_DIR) && rm -f $(SPARES_DIR)/irc_part.txt $(SPARES_DIR)/irc_top.txt
	@failed=0; \
	  $(call spares_level,irc_part,$(SPARES_PART_DEF)); \
	  $(call spares_level,irc_top,$(SPARES_TOP_DEF),$(SPARES_TOP_CORRIDORS)); \
	  echo; \
	  for level in irc_part irc_top; do \
	    head -n 1 $(SPARES_DIR)/$$level.txt 2>/dev/null || echo "FAIL spares $$level: no report, see $(SPARES_DIR)/$$level.log"; \
	  done; \
	  if [ -f $(SPARES_DIR)/irc_top.txt ]; then echo; $(call spares_corridors,$(SPARES_DIR)/irc_top.txt); fi; \
	  [ $$failed = 0 ]

# BAD INPUT
# Two copies of the partition's layout with one input of a spare gate taken
# off its tie net, left open in one and moved onto a neighbour's tie net in
# the other, and a copy of the top's layout with one repeater site taken out.
# The target passes only when the check fails on each copy with a verdict
# that names that input or the site's corridor, and shows the verdicts.
SPARES_BAD := $(SPARES_DIR)/bad
SPARES_BAD_SPARE ?= spare_0_0
SPARES_BAD_PIN ?= A
SPARES_BAD_NET ?= spare_0_1_low
SPARES_BAD_OPEN = "FAIL spares irc_part: $(SPARES_BAD_SPARE) ("*") input $(SPARES_BAD_PIN) is open"*
SPARES_BAD_MOVED = "FAIL spares irc_part: $(SPARES_BAD_SPARE) ("*") input $(SPARES_BAD_PIN) is on net $(SPARES_BAD_NET),\
 not on its tie net $(SPARES_BAD_SPARE)_low"*

# The site is a group number, or auto for the repeater site whose removal
# opens the longest stretch in a corridor that keeps within the pitch while
# the site is there. The removal names the corridor, which the verdict must
# name as well.
SPARES_BAD_SITE ?= auto
SPARES_BAD_GAP = "FAIL spares irc_top: corridor $$corridor: "*" um from "*" without a spare repeater"*"over the pitch of "*

# $(call spares_rejects,LEVEL,CASE,VERDICT,CORRIDORS,WHAT): VERDICT is a bash
# pattern, WHAT what the verdict must name
spares_rejects = status=0; $(call spares_command,$(1),$(SPARES_BAD)/$(2).def,$(SPARES_BAD)/$(2).txt,$(4)) \
  > $(SPARES_BAD)/$(2).log 2>&1 || status=$$?; \
  line=$$(tail -n 1 $(SPARES_BAD)/$(2).log); \
  if [ $$status = 1 ] && [[ "$$line" == $(3) ]]; then \
    echo "PASS spares on a bad input, $(2): the check rejects the copy with"; \
    echo "$$line"; \
  else \
    tail -n 20 $(SPARES_BAD)/$(2).log; \
    echo "FAIL spares on a bad input, $(2): exit status $$status, no FAIL line on $(5)"; exit 1; \
  fi

spares-check-bad: $(SPARES_PART_DEF) $(SPARES_TOP_DEF)
	@rm -rf $(SPARES_BAD) && mkdir -p $(SPARES_BAD)
	@python3 checks/spares.py untie --def $(SPARES_PART_DEF) --spare $(SPARES_BAD_SPARE) --pin $(SPARES_BAD_PIN) \
	  --out $(SPARES_BAD)/open.def
	@python3 checks/spares.py untie --def $(SPARES_PART_DEF) --spare $(SPARES_BAD_SPARE) --pin $(SPARES_BAD_PIN) \
	  --net $(SPARES_BAD_NET) --out $(SPARES_BAD)/moved.def
	@$(call spares_rejects,irc_part,open,$(SPARES_BAD_OPEN),,$(SPARES_BAD_SPARE) $(SPARES_BAD_PIN))
	@$(call spares_rejects,irc_part,moved,$(SPARES_BAD_MOVED),,$(SPARES_BAD_SPARE) $(SPARES_BAD_PIN))
	@python3 checks/spares.py remove --def $(SPARES_TOP_DEF) --group $(SPARES_BAD_SITE) $(SPARES_INPUTS) \
	  --corridors $(SPARES_TOP_CORRIDORS) --out $(SPARES_BAD)/site.def | tee $(SPARES_BAD)/remove.log
	@corridor=$$(sed -n 's/^corridor: //p' $(SPARES_BAD)/remove.log); \
	  if [ -z "$$corridor" ]; then echo "FAIL spares on a bad input, site: the removal names no corridor"; exit 1; fi; \
	  $(call spares_rejects,irc_top,site,$(SPARES_BAD_GAP),$(SPARES_TOP_CORRIDORS),corridor $$corridor)

# REACH AND PITCH
# How far each spare drives a long net within the slew target at the slow
# corner, and the corridor repeaters' pitch that follows (doc/flow.rst, Spare
# cells). Sign-off's extraction read 1.12 times the flow's capacitance on
# ECO 1's long nets.
SPARES_REACH := $(SPARES_DIR)/reach.txt
SPARES_REACH_CELLS := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_a21oi_1 sg13g2_a22oi_1 sg13g2_mux2_1 \
  sg13g2_xor2_1 sg13g2_dlygate4sd3_1 sg13g2_sdfrbp_1 sg13g2_buf_4 sg13g2_buf_8

.PHONY: spares-reach
spares-reach: $(SPARES_REACH)
$(SPARES_REACH): flow/spare_reach.py $(SPARES_LIB) $(PLATFORM)/setRC.tcl
	@mkdir -p $(@D)
	python3 flow/spare_reach.py --lib $(SPARES_LIB) --cells $(SPARES_REACH_CELLS) --repeater sg13g2_buf_4 \
	  --rc $(PLATFORM)/setRC.tcl --layers Metal3 Metal4 Metal5 --scale 1.12 --target 0.6 --corridor 60 --out $@
