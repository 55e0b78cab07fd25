# THE 140 MHz GRADE
# The same layouts and netlists signed off at 140 MHz, and our own checks at
# the grade on ECO 2's top, which is handed off: the March test with its
# stuck-cell runs through the TAP and over AHB-Lite, flat timing, clock
# figures, IR, power by unit and kind, and the frame average at 120 Hz. The
# grade's sign-off runs take a lock of their own, so that with make -j 2 they
# go beside the 115 MHz ones.
SIGNOFF_LOCK_140 ?= $(BUILD)/signoff_140.lock
signoff_run_140 = mkdir -p $(dir $(SIGNOFF_LOCK_140)) && flock $(SIGNOFF_LOCK_140) $(SIGNOFF) run $(1) --out $(2) $(SIGNOFF_ARGS)
PART_SIGNED_140 := $(BUILD)/signoff/irc_part_140
TOP_SIGNED_140 := $(BUILD)/signoff/irc_top_140
ECO_SIGNED_140 := $(BUILD)/signoff/irc_top_eco_140
ECO2_SIGNED_140 := $(BUILD)/signoff/irc_top_eco2_140
CHECKS_140 := $(BUILD)/checks_140
PERIOD_140 := 7.143

.PHONY: signoff-140 signoff-part-140 signoff-top-140 signoff-eco-140 signoff-eco2-140 checks-140
signoff-140: signoff-part-140 signoff-top-140 signoff-eco-140 signoff-eco2-140 checks-140

signoff-part-140: $(PART_SIGNED_140)/report.json
$(PART_SIGNED_140)/report.json: $(PART)/synth.v $(PART)/final.def $(PART)/final.gds
	@mkdir -p $(BUILD)/signoff
	@$(call run,signoff-part-140,$(BUILD)/signoff/irc_part_140.log,$(call signoff_run_140,signoff/irc_part_140.toml,$(PART_SIGNED_140)))
	@tail -n 3 $(BUILD)/signoff/irc_part_140.log

signoff-top-140: $(PART_SIGNED_140)/report.json $(TOP)/synth.v $(TOP)/final.def $(TOP)/final.gds $(TOP)/sources.checked
	@$(call run,signoff-top-140,$(BUILD)/signoff/irc_top_140.log,$(call signoff_run_140,signoff/irc_top_140.toml,$(TOP_SIGNED_140)))
	@tail -n 3 $(BUILD)/signoff/irc_top_140.log

signoff-eco-140: $(PART_SIGNED_140)/report.json $(ECO)/synth.v $(ECO)/final.def $(ECO)/final.gds $(ECO_RTL) \
  $(ECO)/frozen.checked $(TOP)/sources.checked
	@$(call run,signoff-eco-140,$(BUILD)/signoff/irc_top_eco_140.log,$(call signoff_run_140,signoff/irc_top_eco_140.toml,$(ECO_SIGNED_140)))
	@tail -n 3 $(BUILD)/signoff/irc_top_eco_140.log

signoff-eco2-140: $(PART_SIGNED_140)/report.json $(ECO2)/synth.v $(ECO2)/final.def $(ECO2)/final.gds $(ECO2_RTL) \
  $(ECO2)/frozen.checked $(ECO2)/design.checked $(TOP)/sources.checked
	@$(call run,signoff-eco2-140,$(BUILD)/signoff/irc_top_eco2_140.log,$(call signoff_run_140,signoff/irc_top_eco2_140.toml,$(ECO2_SIGNED_140)))
	@tail -n 3 $(BUILD)/signoff/irc_top_eco2_140.log

# OWN CHECKS AT 140 MHz, on ECO 2's top and the partition's runs at the grade
checks-140: signoff-part-140 signoff-top-140 signoff-eco-140 signoff-eco2-140 $(ECO2)/final.def $(ECO)/chains.txt $(ECO2_RTL)
	$(MAKE) --no-print-directory march-check SIM_CHECKS=$(CHECKS_140)/march_tap SIM_TOP_DEF=$(ECO2)/final.def \
	  SIM_RTL='$(ECO2_SIM_RTL)' MARCH_CHECK_ARGS=+period_ns=$(PERIOD_140)
	$(MAKE) --no-print-directory march-check SIM_CHECKS=$(CHECKS_140)/march_ahb SIM_TOP_DEF=$(ECO2)/final.def \
	  SIM_RTL='$(ECO2_SIM_RTL)' MARCH_CHECK_ARGS='+start=ahb +period_ns=$(PERIOD_140)' \
	  MARCH_START='started and read over AHB-Lite'
	$(MAKE) --no-print-directory flat-timing clock-report ir-check power-table frame-power ANALYSIS_DIR=$(CHECKS_140) \
	  SDC_GRADE=_140 IR_CLOCK_NS=$(PERIOD_140) FRAME_RATE=120 SIGNED_PART=$(PART_SIGNED_140) \
	  SIGNED_TOP=$(ECO2_SIGNED_140) POWER_SIGNED_TOPS='$(TOP_SIGNED_140) $(ECO_SIGNED_140) $(ECO2_SIGNED_140)' \
	  IR_RUN_PICTURES=$(CHECKS_140)/pictures
