# SPARE CELLS
# The spare gates of each level as its routed layout holds them: place, tie
# cell, clock and outputs of each, and how far each master lies from the
# level's registers. The layouts are read as they stand, as for the analysis
# checks. Both levels run every time, a few seconds each, so that each writes
# its report even when the other fails. A missing layout fails its level, and
# so spares-check fails until the top is routed.
SPARES_DIR := $(BUILD)/spares
SPARES_PART_DEF ?= $(PART)/final.def
SPARES_TOP_DEF ?= $(TOP)/final.def
SPARES_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
SPARES_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# $(call spares_command,LEVEL,DEF,REPORT)
spares_command = python3 checks/spares.py check --def $(2) --level $(1) --lef $(SPARES_LEF) --lib $(SPARES_LIB) \
  --mix flow/spares.tcl --out $(3)

# $(call spares_level,LEVEL,DEF): the report without its list of spares, or
# the end of the log when the level fails
spares_level = if $(call spares_command,$(1),$(2),$(SPARES_DIR)/$(1).txt) > $(SPARES_DIR)/$(1).log 2>&1; then \
    sed '/^spares:$$/,$$d' $(SPARES_DIR)/$(1).txt; \
  else \
    tail -n 40 $(SPARES_DIR)/$(1).log; failed=$$((failed + 1)); \
  fi

.PHONY: spares-check spares-check-bad
spares-check: $(SPARES_PART_DEF) $(SPARES_TOP_DEF)
	@mkdir -p $(SPARES_DIR) && rm -f $(SPARES_DIR)/irc_part.txt $(SPARES_DIR)/irc_top.txt
	@failed=0; \
	  $(call spares_level,irc_part,$(SPARES_PART_DEF)); \
	  $(call spares_level,irc_top,$(SPARES_TOP_DEF)); \
	  echo; \
	  for level in irc_part irc_top; do \
	    head -n 1 $(SPARES_DIR)/$$level.txt 2>/dev/null || echo "FAIL spares $$level: no report, see $(SPARES_DIR)/$$level.log"; \
	  done; \
	  [ $$failed = 0 ]

# BAD INPUT
# Two copies of the partition's layout with one input of a spare gate taken
# off its tie net, left open in one and moved onto a neighbour's tie net in
# the other. The target passes only when the check fails on each copy with a
# verdict that names that input, and shows the verdicts.
SPARES_BAD := $(SPARES_DIR)/bad
SPARES_BAD_SPARE ?= spare_0_0
SPARES_BAD_PIN ?= A
SPARES_BAD_NET ?= spare_0_1_low
SPARES_BAD_OPEN = "FAIL spares irc_part: $(SPARES_BAD_SPARE) ("*") input $(SPARES_BAD_PIN) is open"*
SPARES_BAD_MOVED = "FAIL spares irc_part: $(SPARES_BAD_SPARE) ("*") input $(SPARES_BAD_PIN) is on net $(SPARES_BAD_NET),\
 not on its tie net $(SPARES_BAD_SPARE)_low"*

# $(call spares_rejects,CASE,VERDICT): VERDICT is a bash pattern
spares_rejects = status=0; $(call spares_command,irc_part,$(SPARES_BAD)/$(1).def,$(SPARES_BAD)/$(1).txt) \
  > $(SPARES_BAD)/$(1).log 2>&1 || status=$$?; \
  line=$$(tail -n 1 $(SPARES_BAD)/$(1).log); \
  if [ $$status = 1 ] && [[ "$$line" == $(2) ]]; then \
    echo "PASS spares on a bad input, $(1): the check rejects the copy with"; \
    echo "$$line"; \
  else \
    tail -n 20 $(SPARES_BAD)/$(1).log; \
    echo "FAIL spares on a bad input, $(1): exit status $$status, no FAIL line on $(SPARES_BAD_SPARE) $(SPARES_BAD_PIN)"; exit 1; \
  fi

spares-check-bad: $(SPARES_PART_DEF)
	@rm -rf $(SPARES_BAD) && mkdir -p $(SPARES_BAD)
	@python3 checks/spares.py untie --def $(SPARES_PART_DEF) --spare $(SPARES_BAD_SPARE) --pin $(SPARES_BAD_PIN) \
	  --out $(SPARES_BAD)/open.def
	@python3 checks/spares.py untie --def $(SPARES_PART_DEF) --spare $(SPARES_BAD_SPARE) --pin $(SPARES_BAD_PIN) \
	  --net $(SPARES_BAD_NET) --out $(SPARES_BAD)/moved.def
	@$(call spares_rejects,open,$(SPARES_BAD_OPEN))
	@$(call spares_rejects,moved,$(SPARES_BAD_MOVED))
