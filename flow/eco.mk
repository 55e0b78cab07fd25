# FUNCTIONAL ECO ON THE ROUTED TOP
# The RTL change of ECO_PATCH is synthesized as the top is, and the fan-in
# cones of the registers that it changes are brought into the routed top of
# ECO_FROM, whose other cells and wires stay. ECO_FROM and ECO_PART default to
# this build's top and partition. The partition is not changed.
ECO_PATCH ?= eco/irc_top.patch
ECO_FROM ?= $(TOP)
ECO_PART ?= $(PART)
ECO := $(BUILD)/eco
ECO_VIEWS := $(ECO_PART)/views
ECO_SRC := $(ECO)/src
ECO_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
# The bench and the expected cases that the patch changes, with the rest of
# their folders, for the ECO's sign-off (designs/irc_top_eco.json)
ECO_BENCH_SOURCES := $(wildcard tb/*.sv tb/*.f tb/*.rst tb/sram/*.sv tests/cases/*)
ECO_LEFS := $(PLATFORM)/lef/sg13g2_stdcell.lef $(ECO_VIEWS)/irc_part.lef
ECO_CORNER_VIEWS := $(ECO_VIEWS)/irc_part.lef $(ECO_VIEWS)/irc_part_slow.lib $(ECO_VIEWS)/irc_part_fast.lib
ECO_FLOW := flow/eco/setup.tcl $(TOP_CLOSING_FLOW)
include tools/eco.mk

.PHONY: eco eco-plan eco-patch eco-place eco-route eco-repair eco-final eco-gds
eco: $(ECO)/eco_figures.txt $(ECO)/equivalence/passed runs/irc_top_eco.png
eco-plan: $(ECO)/plan.txt
eco-patch: $(ECO)/patch/patch.odb
eco-place: $(ECO)/place/place.odb
eco-route: $(ECO)/route/route.odb
eco-repair: $(ECO)/repair/repair.odb
eco-final: $(ECO)/final.def
eco-gds: $(ECO)/final.gds

# PATCHED SOURCES
# A copy of the top's RTL, the bench and the expected cases with the change
# applied. The released files stay as they are.
eco_rtl_command = cp --parents $(TOP_RTL) $(ECO_BENCH_SOURCES) $(ECO_SRC)/ && \
  patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch < $(ECO_PATCH)
$(eval $(call stamp,$(ECO)/rtl.md5,$(TOP_RTL) $(ECO_BENCH_SOURCES) $(ECO_PATCH),$(eco_rtl_command)))
$(ECO_RTL) &: $(ECO)/rtl.md5
	rm -rf $(ECO_SRC) $(ECO)/rtl && mkdir -p $(ECO_SRC) $(ECO)/rtl
	@$(call run,eco-rtl,$(ECO)/rtl/patch.log,$(eco_rtl_command))

# SYNTHESIS OF THE PATCHED RTL
# As the top's synthesis, with the partition as a black box. Its netlist is
# the sign-off's files.synth for the patched top. The sign-off configuration
# takes the scan chains as inserted at layout, so this netlist has none, as
# the released top's has none.
eco_synth_command = $(call synthesize,irc_top,$(ECO),$(TOP_SDC),irc_part,rst_n hresetn trst_n,$(SYNTHESIS_ALLOW_TOP),$(ECO_RTL))
$(eval $(call stamp,$(ECO)/synth.md5,$(ECO_RTL) $(TOP_SDC_ALL) tools/synth.tcl flow/views.tcl tools/tools.mk tools/eco.mk,$(eco_synth_command)))
$(ECO)/synth.v $(ECO)/synth_cells.txt &: $(ECO)/synth.md5
	rm -rf $(ECO)/synth && mkdir -p $(ECO)/synth
	@$(call run,eco-synth,$(ECO)/synth/synth.log,$(eco_synth_command))
	@cat $(ECO)/synth_cells.txt

# NETLIST OF THE RELEASED LAYOUT
# With the buffers, inverters and delay cells of the flow and its repairs,
# whose nets the plan may take.
eco_routed_command = $(call export_netlist,$(ECO_FROM)/final.def,$(ECO)/routed/routed.v,$(ECO_VIEWS)/irc_part.lef)
$(eval $(call stamp,$(ECO)/routed.md5,$(ECO_FROM)/final.def $(ECO_VIEWS)/irc_part.lef checks/netlist.tcl flow/views.tcl tools/tools.mk tools/eco.mk,$(eco_routed_command)))
$(ECO)/routed/routed.v: $(ECO)/routed.md5
	rm -rf $(@D) && mkdir -p $(@D)
	@$(call run,eco-routed,$(@D)/routed.log,$(eco_routed_command))

# PLAN
# The registers whose fan-in cones differ from the released netlist's, the
# new ones, the gates of their new cones and the routed cells that go.
ECO_LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
eco_plan_command = python3 -B flow/eco/plan.py --old $(ECO_FROM)/synth.v --new $(ECO)/synth.v --routed $(ECO)/routed/routed.v \
  --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --report $(ECO)/plan.txt --tcl $(ECO)/plan/plan.tcl
$(eval $(call stamp,$(ECO)/plan.md5,$(ECO_FROM)/synth.v $(ECO)/synth.v $(ECO)/routed/routed.v $(ECO_LEFS) $(ECO_LIBERTY) \
  flow/eco/plan.py flow/eco/netlist.py,$(eco_plan_command)))
$(ECO)/plan.txt $(ECO)/plan/plan.tcl &: $(ECO)/plan.md5
	rm -rf $(ECO)/plan && mkdir -p $(ECO)/plan
	@$(call run,eco-plan,$(ECO)/plan/plan.log,$(eco_plan_command))
	@head -n 20 $(ECO)/plan.txt

# PATCH
# In the released routed top the changed pins leave their old cones, whose
# dead gates go, the new cones and registers come in with estimated places,
# the leaves join the routed nets of their registers, ports and block pins,
# and the new scan flops join the chains.
eco_patch_command = DESIGN=irc_top STAGE_DIR=$(ECO)/patch THREADS=$(TOP_THREADS) DB=$(ECO_FROM)/final.odb \
  PLAN=$(ECO)/plan/plan.tcl PART_VIEWS=$(ECO_VIEWS) $(call pnr,flow/eco/patch.tcl)
$(eval $(call stamp,$(ECO)/patch.md5,$(ECO_FROM)/final.odb $(ECO)/plan/plan.tcl $(ECO_VIEWS)/irc_part.lef \
  flow/eco/patch.tcl flow/top/scan_stitch.tcl $(ECO_FLOW),$(eco_patch_command)))
$(ECO)/patch/patch.odb $(ECO)/patch/patch.txt $(ECO)/patch/added.txt $(ECO)/patch/touched.txt &: $(ECO)/patch.md5
	rm -rf $(@D) && mkdir -p $(@D)
	@$(call run,eco-patch,$(@D)/patch.log,$(eco_patch_command))
	@head -n 12 $(@D)/patch.txt

# PLACEMENT
# Fillers out, the new cells legalized with every other cell locked.
eco_place_command = DESIGN=irc_top STAGE_DIR=$(ECO)/place THREADS=$(TOP_THREADS) DB=$(ECO)/patch/patch.odb \
  ADDED=$(ECO)/patch/added.txt SDC=$(TOP_SDC) PART_VIEWS=$(ECO_VIEWS) $(call pnr_closing,flow/eco/place.tcl,$(PNR_ALLOW_TOP_CLOCK))
$(eval $(call stamp,$(ECO)/place.md5,$(ECO)/patch/patch.odb $(ECO)/patch/added.txt $(ECO_CORNER_VIEWS) $(TOP_SDC_ALL) \
  flow/eco/place.tcl $(ECO_FLOW),$(eco_place_command)))
$(ECO)/place/place.odb $(ECO)/place/added.txt &: $(ECO)/place.md5
	rm -rf $(@D) && mkdir -p $(@D)
	@$(call run,eco-place,$(@D)/place.log,$(eco_place_command))

# ROUTE
# The nets whose pins changed and those of the new cells lose their wires and
# are routed again, globally in one incremental session, then in detail.
eco_route_command = DESIGN=irc_top STAGE_DIR=$(ECO)/route THREADS=$(TOP_THREADS) DB=$(ECO)/place/place.odb \
  ADDED=$(ECO)/place/added.txt TOUCHED=$(ECO)/patch/touched.txt SDC=$(TOP_SDC) PART_VIEWS=$(ECO_VIEWS) \
  $(call pnr_closing,flow/eco/route.tcl,$(PNR_ALLOW_ECO_ROUTE))
$(eval $(call stamp,$(ECO)/route.md5,$(ECO)/place/place.odb $(ECO)/place/added.txt $(ECO)/patch/touched.txt $(ECO_CORNER_VIEWS) $(TOP_SDC_ALL) \
  flow/eco/route.tcl $(ECO_FLOW),$(eco_route_command)))
$(ECO)/route/route.odb: $(ECO)/route.md5
	rm -rf $(@D) && mkdir -p $(@D)
	@$(call run,eco-route,$(@D)/route.log,$(eco_route_command))

# REPAIR
# Limits, setup and hold on the extracted wires, with the margins of the
# released top's route, and the changed nets routed again.
eco_repair_command = DESIGN=irc_top STAGE_DIR=$(ECO)/repair THREADS=$(TOP_THREADS) DB=$(ECO)/route/route.odb \
  ADDED=$(ECO)/place/added.txt SDC=$(TOP_SDC) PART_VIEWS=$(ECO_VIEWS) \
  $(call pnr_closing,flow/eco/repair.tcl,$(PNR_ALLOW_TOP_ROUTE))
$(eval $(call stamp,$(ECO)/repair.md5,$(ECO)/route/route.odb $(ECO)/place/added.txt $(ECO_CORNER_VIEWS) $(TOP_SDC_ALL) \
  flow/eco/repair.tcl $(ECO_FLOW),$(eco_repair_command)))
$(ECO)/repair/repair.odb $(ECO)/repair/added.txt &: $(ECO)/repair.md5
	rm -rf $(@D) && mkdir -p $(@D)
	@$(call run,eco-repair,$(@D)/repair.log,$(eco_repair_command))

# ANTENNAS, FILL AND CHECKS
# Antenna repair and the route again while faults remain, fill, the checks of
# the released top's route and the chains traced again, then the database,
# DEF and netlist, and timing on the extracted wires.
eco_final_command = DESIGN=irc_top STAGE_DIR=$(ECO)/final THREADS=$(TOP_THREADS) DB=$(ECO)/repair/repair.odb \
  ADDED=$(ECO)/repair/added.txt SDC=$(TOP_SDC) PART_VIEWS=$(ECO_VIEWS) \
  $(call pnr_closing,flow/eco/final.tcl,$(PNR_ALLOW_TOP_ROUTE))
$(eval $(call stamp,$(ECO)/final.md5,$(ECO)/repair/repair.odb $(ECO)/repair/added.txt $(ECO_CORNER_VIEWS) $(TOP_SDC_ALL) \
  flow/eco/final.tcl $(ECO_FLOW),$(eco_final_command)))
$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v $(ECO)/eco_timing.txt &: $(ECO)/final.md5
	rm -rf $(ECO)/final && mkdir -p $(ECO)/final
	@$(call run,eco-final,$(ECO)/final/final.log,$(eco_final_command))

# GDS
# The patched DEF merged with the kit's cells and the partition's own GDS, as
# the top's GDS is.
ECO_STREAM_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(abspath $(ECO_VIEWS)/irc_part.lef)
eco_gds_command = $(call stream_blocks,$(ECO)/final.def,$(ECO)/final.gds,irc_top,$(ECO_STREAM_LEFS),$(TOP_STREAM_CELLS),$(abspath $(ECO_PART)/final.gds))
$(eval $(call stamp,$(ECO)/gds.md5,$(ECO)/final.def $(ECO_PART)/final.gds $(ECO_VIEWS)/irc_part.lef flow/top/gds.py tools/tools.mk,$(eco_gds_command)))
$(ECO)/final.gds: $(ECO)/gds.md5
	rm -rf $(ECO)/gds && mkdir -p $(ECO)/gds
	@$(call run,eco-gds,$(ECO)/gds/gds.log,$(eco_gds_command))
	@tail -n 1 $(ECO)/gds/gds.log

# PICTURE
# The densest area of the added cells and of those rewired against the
# released layout, highlighted among the others, a view of the whole die, and
# a small copy of the first for the run records.
eco_image_command = START=$(ECO_FROM)/final.def DEF=$(ECO)/final.def IMAGE=$(ECO)/image/eco.png \
  DIE_IMAGE=$(ECO)/image/eco_die.png PART_VIEWS=$(ECO_VIEWS) $(call draw,flow/eco/image.tcl)
$(ECO)/image/eco.png: $(ECO)/final.def $(ECO_VIEWS)/irc_part.lef flow/eco/image.tcl flow/views.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	@$(call run,eco-image,$(@D)/image.log,$(eco_image_command))
runs/irc_top_eco.png: $(ECO)/image/eco.png flow/shrink.py
	@$(call run,shrink,$(ECO)/image/shrink.log,$(call shrink,$<,$@))

# FIGURES
# Cells added, removed, resized and moved and nets rerouted against the
# released DEF, timing against the released top's, and the stages' run time.
ECO_STAGES := rtl synth routed plan patch place route repair final gds
eco_figures_command = python3 -B flow/eco/figures.py --released $(ECO_FROM)/final.def --patched $(ECO)/final.def \
  --released-timing $(ECO_FROM)/route_timing.txt --patched-timing $(ECO)/eco_timing.txt --plan $(ECO)/plan.txt \
  --patch $(ECO)/patch/patch.txt --runtimes $(foreach stage,$(ECO_STAGES),$(ECO)/$(stage)/runtime.txt) --out $(ECO)/eco_figures.txt
$(ECO)/eco_figures.txt: $(ECO_FROM)/final.def $(ECO)/final.def $(ECO)/final.gds $(ECO)/eco_timing.txt $(ECO)/plan.txt flow/eco/figures.py
	rm -rf $(ECO)/figures && mkdir -p $(ECO)/figures
	@$(call run,eco-figures,$(ECO)/figures/figures.log,$(eco_figures_command))
	@sed -n '/^cells added/,/^CELLS ADDED BY/p' $@ | head -n -1

# EQUIVALENCE OF THE PATCHED LAYOUT
# The routed netlist with the change against the patched RTL, run as the
# partition's check is, in the real folder with the inputs one folder below,
# scan enable held low and the scan outputs taken off both sides. The
# partitions stay black boxes, compared at their pins.
.PHONY: eco-equivalence
eco-equivalence: $(ECO)/equivalence/passed
$(eval $(call stamp,$(ECO)/equivalence.md5,$(ECO)/final.odb $(ECO)/synth.v $(ECO_RTL) \
  flow/eco/strip.tcl flow/views.tcl tools/tools.mk tools/eco.mk flow/eco.mk))
$(ECO)/equivalence/passed: $(ECO)/equivalence.md5
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp -r $(ECO)/synth/stages $(@D)/in/stages
	@$(call run,eco-reference,$(@D)/reference.log,$(call eco_reference,irc_top,$(@D)/in/ref.v,scan_out,irc_part,$(ECO_RTL)))
	@$(call run,eco-netlist,$(@D)/netlist.log,DB=$(ECO)/final.odb NETLIST=$(@D)/in/net.v REMOVED='scan_out*' $(call pnr,flow/eco/strip.tcl))
	@cd $$(realpath $(@D)) && $(call eco_equivalence_job,irc_top,'clk'$(comma) 'hclk'$(comma) 'tck',scan_en: 0) > job.yaml
	@cd $$(realpath $(@D)) && $(call run,eco-equivalence,check.out,$(call equivalence,job.yaml))
	@$(call equivalence_verdict,$(@D)/check.out) | tee $@

# FROZEN TABLE AND GOALS
# Written from the patch report: the removed cells and the new clock-tree
# cells as exceptions, and the bounds of the figures from the plan. The
# sign-off configuration includes a committed copy, which has to equal the
# one of the layout at hand.
ECO_FROZEN := signoff/irc_top_eco.frozen.toml
$(ECO)/frozen.toml: $(ECO)/patch/patch.txt $(ECO)/patch/added.txt $(ECO)/repair/added.txt flow/eco/frozen.py
	@python3 -B flow/eco/frozen.py --patch $(ECO)/patch/patch.txt --added $(ECO)/patch/added.txt \
	  --all-added $(ECO)/repair/added.txt \
	  --start $(ECO_FROM)/final.def --out $@
.PHONY: eco-frozen
eco-frozen: $(ECO)/frozen.toml
	cp $< $(ECO_FROZEN)
$(ECO)/frozen.checked: $(ECO)/frozen.toml $(ECO_FROZEN)
	@cmp -s $^ || { echo "$(ECO_FROZEN) differs from $<: make eco-frozen"; exit 1; }
	@touch $@

# SIGN-OFF OF THE PATCHED TOP
# Its own configuration, with the released routed top as the frozen start.
ECO_SIGNED := $(BUILD)/signoff/irc_top_eco
.PHONY: signoff-eco
signoff-eco: $(ECO)/synth.v $(ECO)/final.def $(ECO)/final.gds $(ECO_RTL) $(ECO)/frozen.checked $(TOP)/sources.checked
	@mkdir -p $(BUILD)/signoff
	@$(call run,signoff-eco,$(BUILD)/signoff/irc_top_eco.log,$(call signoff_run,signoff/irc_top_eco.toml,$(ECO_SIGNED)))
	@tail -n 3 $(BUILD)/signoff/irc_top_eco.log

# OWN CHECKS OF THE PATCHED TOP
# The released checks on the patched layout: reset from X with the patched
# RTL, scan shift with the chains that the patch stage reports, the memory
# test started and read through the TAP and again over AHB-Lite, each with its
# stuck-cell runs, then flat timing, the clock report and the IR and
# current-density check on the patched top's sign-off results.
ECO_CHECKS := $(ECO)/checks
ECO_SIM_RTL := $(PART_RTL) $(filter-out $(addprefix $(ECO_SRC)/,$(PART_RTL)),$(ECO_RTL))
$(ECO)/chains.txt: $(ECO)/patch/patch.txt
	@awk '$$1 == "chain" { sub(":", "", $$2); print "scan chain", $$2, $$3 }' $< > $@
	@test -s $@ || { echo "no chains in $<"; exit 1; }

.PHONY: eco-checks
eco-checks: $(ECO)/final.def $(ECO)/chains.txt $(ECO_RTL)
	$(MAKE) --no-print-directory reset-check scan-check march-check SIM_CHECKS=$(ECO_CHECKS) \
	  SIM_TOP_DEF=$(ECO)/final.def SIM_RTL='$(ECO_SIM_RTL)' SCAN_TOP_REPORT=$(ECO)/chains.txt
	$(MAKE) --no-print-directory march-check SIM_CHECKS=$(ECO)/checks_ahb SIM_TOP_DEF=$(ECO)/final.def \
	  MARCH_CHECK_ARGS=+start=ahb MARCH_START='started and read over AHB-Lite'
	$(MAKE) --no-print-directory flat-timing clock-report ir-check ANALYSIS_DIR=$(ECO_CHECKS) SIGNED_TOP=$(ECO_SIGNED) \
	  IR_RUN_PICTURES=$(ECO_CHECKS)/pictures

# HAND-OFF VIEWS OF THE PATCHED TOP
# make views also writes them, beside the release's, in build/views/eco, each
# checked as the release's are, with the patched top's sign-off results.
.PHONY: views-eco
ifneq ($(ECO_VIEWS_PASS),1)
views: views-eco
endif
views-eco: $(ECO)/final.odb $(ECO)/final.def $(ECO)/final.gds
	$(MAKE) --no-print-directory views ECO_VIEWS_PASS=1 VIEWS=$(VIEWS)/eco VIEWS_TOP_DB=$(ECO)/final.odb \
	  VIEWS_TOP_DEF=$(ECO)/final.def VIEWS_TOP_GDS=$(ECO)/final.gds VIEWS_TOP_SIGNED=$(ECO_SIGNED)
