# SIGN-OFF, CHECKS AND VIEWS OF ECO 2
# ECO 2 is made in metal alone on the spare cells of ECO 1's routed top, and
# is judged as ECO 1 is, with ECO 1's routed top as its frozen start.
ECO2 ?= $(BUILD)/eco2
ECO2_FROM ?= $(ECO)
ECO2_PATCH ?= eco/irc_top_eco2.patch
ECO2_SRC ?= $(ECO2)/src
ECO2_RTL ?= $(addprefix $(ECO2_SRC)/,$(TOP_RTL))
ECO2_VIEWS ?= $(ECO_VIEWS)
ECO2_SIGNED := $(BUILD)/signoff/irc_top_eco2

# FROZEN TABLE AND GOALS
# Written from the plan: no exception, no cell added, removed, resized or
# moved, and a bound on the rerouted nets. The sign-off configuration includes
# a committed copy, which has to equal the one of the layout at hand.
ECO2_FROZEN := signoff/irc_top_eco2.frozen.toml
$(ECO2)/frozen.toml: $(ECO2)/plan.txt checks/eco2_frozen.py
	@python3 -B checks/eco2_frozen.py --plan $< --start $(ECO2_FROM)/final.def --out $@
.PHONY: eco2-frozen
eco2-frozen: $(ECO2)/frozen.toml
	cp $< $(ECO2_FROZEN)
$(ECO2)/frozen.checked: $(ECO2)/frozen.toml $(ECO2_FROZEN)
	@cmp -s $^ || { echo "$(ECO2_FROZEN) differs from $<: make eco2-frozen"; exit 1; }
	@touch $@

# DESIGN FILES
# Every RTL file that either patch touches must be read from the patched
# copy in designs/irc_top_eco2.json, or sign-off would judge the release's.
$(ECO2)/design.checked: designs/irc_top_eco2.json $(ECO_PATCH) $(ECO2_PATCH)
	@files=$$(sed -n 's|^+++ [^/]*/\([^[:space:]]*\).*|\1|p' $(ECO_PATCH) $(ECO2_PATCH) | grep '^rtl/' | sort -u); \
	  test -n "$$files" || { echo "no RTL file in $(ECO_PATCH) $(ECO2_PATCH)"; exit 1; }; \
	  for file in $$files; do \
	    grep -q "\"$(ECO2_SRC)/$$file\"" $< || { echo "$< reads $$file from the release, not from $(ECO2_SRC)"; exit 1; }; \
	  done
	@touch $@

# SIGN-OFF OF ECO 2
.PHONY: signoff-eco2
signoff-eco2: $(ECO2)/synth.v $(ECO2)/final.def $(ECO2)/final.gds $(ECO2_RTL) $(ECO2)/frozen.checked \
  $(ECO2)/design.checked $(TOP)/sources.checked
	@mkdir -p $(BUILD)/signoff
	@$(call run,signoff-eco2,$(BUILD)/signoff/irc_top_eco2.log,$(call signoff_run,signoff/irc_top_eco2.toml,$(ECO2_SIGNED)))
	@tail -n 3 $(BUILD)/signoff/irc_top_eco2.log

# OWN CHECKS OF ECO 2
# As eco-checks, on ECO 2's layout and RTL and its sign-off results. ECO 2's
# new registers are spare flops, which sit on no chain and keep their spare_
# names, so the chains are ECO 1's and scan shift is measured against ECO 1's
# chain report. A chain that the rewiring broke or lengthened fails there.
ECO2_CHECKS := $(ECO2)/checks
ECO2_SIM_RTL := $(PART_RTL) $(filter-out $(addprefix $(ECO2_SRC)/,$(PART_RTL)),$(ECO2_RTL))

.PHONY: eco2-checks
eco2-checks: $(ECO2)/final.def $(ECO)/chains.txt $(ECO2_RTL)
	$(MAKE) --no-print-directory reset-check scan-check march-check SIM_CHECKS=$(ECO2_CHECKS) \
	  SIM_TOP_DEF=$(ECO2)/final.def SIM_RTL='$(ECO2_SIM_RTL)' SCAN_TOP_REPORT=$(ECO)/chains.txt
	$(MAKE) --no-print-directory march-check SIM_CHECKS=$(ECO2)/checks_ahb SIM_TOP_DEF=$(ECO2)/final.def \
	  MARCH_CHECK_ARGS=+start=ahb MARCH_START='started and read over AHB-Lite'
	$(MAKE) --no-print-directory flat-timing clock-report ir-check ANALYSIS_DIR=$(ECO2_CHECKS) SIGNED_TOP=$(ECO2_SIGNED) \
	  IR_RUN_PICTURES=$(ECO2_CHECKS)/pictures

# HAND-OFF VIEWS OF ECO 2
# make views also writes them in build/views/eco2, each checked as the
# release's are, with ECO 2's sign-off results.
.PHONY: views-eco2
ifneq ($(ECO_VIEWS_PASS),1)
views: views-eco2
endif
views-eco2: $(ECO2)/final.odb $(ECO2)/final.def $(ECO2)/final.gds
	$(MAKE) --no-print-directory views ECO_VIEWS_PASS=1 VIEWS=$(VIEWS)/eco2 VIEWS_TOP_DB=$(ECO2)/final.odb \
	  VIEWS_TOP_DEF=$(ECO2)/final.def VIEWS_TOP_GDS=$(ECO2)/final.gds VIEWS_TOP_SIGNED=$(ECO2_SIGNED)

# PICTURES
# The densest area of the rewired cells with the used spares, the unused
# ones and the partitions marked, a view of the whole die with the spare
# groups, and a small copy of the first for the run records, which make eco2
# also draws.
eco2: runs/irc_top_eco2.png
eco2_image_command = MODE=spares START=$(ECO2_FROM)/final.def DEF=$(ECO2)/final.def IMAGE=$(ECO2)/image/eco2.png \
  DIE_IMAGE=$(ECO2)/image/eco2_die.png PART_VIEWS=$(ECO2_VIEWS) $(call draw,flow/eco/image.tcl)
$(ECO2)/image/eco2.png: $(ECO2)/final.def $(ECO2_FROM)/final.def $(ECO2_VIEWS)/irc_part.lef flow/eco/image.tcl flow/views.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	@$(call run,eco2-image,$(@D)/image.log,$(eco2_image_command))
runs/irc_top_eco2.png: $(ECO2)/image/eco2.png flow/shrink.py
	@$(call run,shrink,$(ECO2)/image/shrink.log,$(call shrink,$<,$@))

# MASKS
# Every layer of two merged GDS files, flattened from the top cell and
# compared by XOR: ECO 2 against ECO 1, whose base layers must be equal, and
# ECO 1 against the release, for information. The GDS files are read as they
# stand, and a missing or unreadable one fails.
MASKS_THREADS ?= 4
MASKS_RELEASE_GDS ?= $(TOP)/final.gds
MASKS_ECO1_GDS ?= $(ECO)/final.gds
MASKS_ECO2_GDS ?= $(ECO2)/final.gds
MASKS_ECO1_REPORT ?= $(ECO)/masks.txt
MASKS_ECO2_REPORT ?= $(ECO2)/masks.txt
masks_compare = $(PYTHON_EXE) -B checks/masks.py compare --old $(1) --new $(2) --top irc_top \
  --layers $(PLATFORM)/sg13g2.lyp --map $(PLATFORM)/sg13g2.map --threads $(MASKS_THREADS) --out $(3)

.PHONY: masks-eco1 masks-eco2 masks-eco2-bad
masks-eco1: $(MASKS_ECO1_REPORT)
	@sed -n '/^LAYERS THAT DIFFER/,/^$$/p' $<
masks-eco2: $(MASKS_ECO2_REPORT)
	@sed -n '/^LAYERS THAT DIFFER/,/^$$/p' $<

$(eval $(call analysis_stamp,$(MASKS_ECO1_REPORT:.txt=.md5),checks/masks.py,$(MASKS_RELEASE_GDS) $(MASKS_ECO1_GDS),$(call masks_compare,$(MASKS_RELEASE_GDS),$(MASKS_ECO1_GDS),$(MASKS_ECO1_REPORT))))
$(MASKS_ECO1_REPORT): $(MASKS_ECO1_REPORT:.txt=.md5)
	@mkdir -p $(@D)/masks
	@$(call run,masks-eco1,$(@D)/masks/compare.log,$(call masks_compare,$(MASKS_RELEASE_GDS),$(MASKS_ECO1_GDS),$@))
$(eval $(call analysis_stamp,$(MASKS_ECO2_REPORT:.txt=.md5),checks/masks.py,$(MASKS_ECO1_GDS) $(MASKS_ECO2_GDS),$(call masks_compare,$(MASKS_ECO1_GDS),$(MASKS_ECO2_GDS),$(MASKS_ECO2_REPORT))))
$(MASKS_ECO2_REPORT): $(MASKS_ECO2_REPORT:.txt=.md5)
	@mkdir -p $(@D)/masks
	@$(call run,masks-eco2,$(@D)/masks/compare.log,$(call masks_compare,$(MASKS_ECO1_GDS),$(MASKS_ECO2_GDS),$@))

# BAD INPUT
# ECO 1's GDS with one rectangle more on Metal4. The target passes only when
# the comparison names Metal4 and no other layer.
MASKS_BAD := $(ECO2)/masks_bad
MASKS_BAD_BOX ?= 4500,2200,4530,2230
masks-eco2-bad:
	@rm -rf $(MASKS_BAD) && mkdir -p $(MASKS_BAD)
	@$(PYTHON_EXE) -B checks/masks.py plant --gds $(MASKS_ECO1_GDS) --top irc_top --layer 50/0 --box $(MASKS_BAD_BOX) \
	  --out $(MASKS_BAD)/planted.gds
	@$(call run,masks-bad,$(MASKS_BAD)/masks.log,$(call masks_compare,$(MASKS_ECO1_GDS),$(MASKS_BAD)/planted.gds,$(MASKS_BAD)/masks.txt))
	@rows=$$(sed -n '/^LAYERS THAT DIFFER/,/^$$/p' $(MASKS_BAD)/masks.txt | sed '1,2d;/^$$/d'); \
	  if [ "$$(printf '%s\n' "$$rows" | wc -l)" = 1 ] && [[ "$$rows" == "Metal4.drawing"*" 50/0 "* ]]; then \
	    echo "PASS mask comparison on a bad input: the planted rectangle shows on Metal4 alone"; echo "$$rows"; \
	  else \
	    echo "$$rows"; echo "FAIL mask comparison on a bad input: Metal4 alone should differ"; exit 1; \
	  fi
