# ECO 2 IN METAL ON SPARE CELLS
# The RTL change of ECO2_PATCH, on top of ECO 1's, goes into ECO 1's routed
# top by the spare cells alone. No cell is added, removed, moved or resized.
# Spare inputs leave their tie nets, the changed pins move, and only the nets
# whose pins change are routed again, every other net's wiring held.
# ECO2_FROM and ECO2_PART default to this build's ECO 1 and partition.
ECO2_PATCH ?= eco/irc_top_eco2.patch
ECO2_FROM ?= $(ECO)
ECO2_PART ?= $(ECO_PART)
ECO2 := $(BUILD)/eco2
ECO2_VIEWS := $(ECO2_PART)/views
ECO2_SRC := $(ECO2)/src
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(TOP_RTL))
ECO2_FROM_RTL := $(addprefix $(ECO2_FROM)/src/,$(TOP_RTL))
ECO2_LEFS := $(PLATFORM)/lef/sg13g2_stdcell.lef $(ECO2_VIEWS)/irc_part.lef
ECO2_CORNER_VIEWS := $(ECO2_VIEWS)/irc_part.lef $(ECO2_VIEWS)/irc_part_slow.lib $(ECO2_VIEWS)/irc_part_fast.lib
ECO2_LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO2_FLOW := flow/eco2/setup.tcl flow/eco/setup.tcl $(TOP_CLOSING_FLOW)
# Layer ranges for the nets routed again, tried in turn until one routes
# clean. Metal4 and above stay as ECO 1 left them where the first serves.
ECO2_LAYERS ?= Metal1-Metal3 Metal1-Metal4 Metal1-Metal5 Metal1-TopMetal1
# The logic cells of the spare mix, buffers included, which synthesis may map
# onto. The delay cell and the flop come in only by the plan.
ECO2_SPARE_CELLS := $(filter-out sg13g2_dlygate% sg13g2_sdf%,$(shell sed -n '/^set spare_mix {/,/^}/p' flow/spares.tcl | grep -o 'sg13g2_[a-z0-9_]*'))
include tools/eco2.mk

.PHONY: eco2 eco2-plan eco2-rewire eco2-route eco2-repair eco2-final eco2-gds eco2-equivalence
eco2: $(ECO2)/eco2_figures.txt $(ECO2)/equivalence/passed
eco2-plan: $(ECO2)/plan.txt
eco2-rewire: $(ECO2)/rewire/rewire.odb
eco2-route: $(ECO2)/route/route.odb
eco2-repair: $(ECO2)/repair/repair.odb
eco2-final: $(ECO2)/final.def
eco2-gds: $(ECO2)/final.gds
eco2-equivalence: $(ECO2)/equivalence/passed

# PATCHED SOURCES
# ECO 1's patched copy of the RTL, the bench and the cases, with the change.
ECO2_FROM_BENCH := $(filter-out $(ECO2_FROM)/src/tb/sram,$(wildcard $(ECO2_FROM)/src/tb/* $(ECO2_FROM)/src/tb/sram/* $(ECO2_FROM)/src/tests/cases/*))
eco2_rtl_command = cp -r $(ECO2_FROM)/src/. $(ECO2_SRC)/ && \
  patch -d $(ECO2_SRC) -p1 --batch --forward --no-backup-if-mismatch < $(ECO2_PATCH)
$(eval $(call stamp,$(ECO2)/rtl.md5,$(ECO2_FROM_RTL) $(ECO2_FROM_BENCH) $(ECO2_PATCH),$(eco2_rtl_command)))
$(ECO2_RTL) &: $(ECO2)/rtl.md5
	rm -rf $(ECO2_SRC) $(ECO2)/rtl && mkdir -p $(ECO2_SRC) $(ECO2)/rtl
	@$(call run,eco2-rtl,$(ECO2)/rtl/patch.log,$(eco2_rtl_command))

# ECO 2 in metal closes at 115 MHz and not at 140: its crossing from the
# partitions' fail flags to the new register misses by 0.25 ns on the spare
# repeaters of the 140 MHz top (release 1.6, open). Its stages are timed
# against the 115 MHz constraints, so that the 115 MHz sign-off stands.
ECO2_SDC := constraints/irc_top/func.sdc

# SYNTHESIS
# As the top's, for the sign-off's files.synth of the patched top, and again
# onto the cells of the spare mix alone, whose netlist gives the new cones.
eco2_synth_command = $(call synthesize,irc_top,$(ECO2),$(ECO2_SDC),irc_part,rst_n hresetn trst_n,$(SYNTHESIS_ALLOW_TOP),$(ECO2_RTL))
$(eval $(call stamp,$(ECO2)/synth.md5,$(ECO2_RTL) $(TOP_SDC_ALL) tools/synth.tcl flow/views.tcl tools/tools.mk,$(eco2_synth_command)))
$(ECO2)/synth.v $(ECO2)/synth_cells.txt &: $(ECO2)/synth.md5
	rm -rf $(ECO2)/synth && mkdir -p $(ECO2)/synth
	@$(call run,eco2-synth,$(ECO2)/synth/synth.log,$(eco2_synth_command))
	@cat $(ECO2)/synth_cells.txt

eco2_spare_command = $(call synthesize_spares,irc_top,$(ECO2),$(ECO2_SDC),irc_part,rst_n hresetn trst_n,$(SYNTHESIS_ALLOW_TOP),$(ECO2_SPARE_CELLS),$(ECO2_RTL))
$(eval $(call stamp,$(ECO2)/spare.md5,$(ECO2_RTL) $(TOP_SDC_ALL) flow/spares.tcl tools/synth_spares.tcl flow/views.tcl tools/tools.mk tools/eco2.mk,$(eco2_spare_command)))
$(ECO2)/spare.v: $(ECO2)/spare.md5
	rm -rf $(ECO2)/spare && mkdir -p $(ECO2)/spare
	@$(call run,eco2-spare,$(ECO2)/spare/synth.log,$(eco2_spare_command))

# PLAN
# The changed and new registers, their new cones in spare cells back to the
# nets of the routed netlist that compute the same, the spare taken for each
# gate, and the nets to route again.
eco2_plan_command = python3 -B flow/eco2/plan.py --old $(ECO2_FROM)/synth.v --new $(ECO2)/synth.v --spare $(ECO2)/spare.v \
  --routed $(ECO2_FROM)/final.v --def $(ECO2_FROM)/final.def --lef $(ECO2_LEFS) --liberty $(ECO2_LIBERTY) \
  --report $(ECO2)/plan.txt --tcl $(ECO2)/plan/plan.tcl
$(eval $(call stamp,$(ECO2)/plan.md5,$(ECO2_FROM)/synth.v $(ECO2)/synth.v $(ECO2)/spare.v $(ECO2_FROM)/final.v $(ECO2_FROM)/final.def \
  $(ECO2_LEFS) $(ECO2_LIBERTY) flow/eco2/plan.py flow/eco/plan.py flow/eco/netlist.py,$(eco2_plan_command)))
$(ECO2)/plan.txt $(ECO2)/plan/plan.tcl $(ECO2)/plan/used.txt &: $(ECO2)/plan.md5
	rm -rf $(ECO2)/plan && mkdir -p $(ECO2)/plan
	@$(call run,eco2-plan,$(ECO2)/plan/plan.log,$(eco2_plan_command))
	@sed -n '/^endpoints/,/^$$/p' $(ECO2)/plan.txt

# REWIRE
# The plan's pins moved in ECO 1's routed database, every cell in place.
eco2_rewire_command = DESIGN=irc_top STAGE_DIR=$(ECO2)/rewire THREADS=$(TOP_THREADS) DB=$(ECO2_FROM)/final.odb \
  PLAN=$(ECO2)/plan/plan.tcl PART_VIEWS=$(ECO2_VIEWS) $(call pnr,flow/eco2/rewire.tcl)
$(eval $(call stamp,$(ECO2)/rewire.md5,$(ECO2_FROM)/final.odb $(ECO2)/plan/plan.tcl $(ECO2_VIEWS)/irc_part.lef \
  flow/eco2/rewire.tcl $(ECO2_FLOW),$(eco2_rewire_command)))
$(ECO2)/rewire/rewire.odb $(ECO2)/rewire/touched.txt $(ECO2)/rewire/cells.txt &: $(ECO2)/rewire.md5
	rm -rf $(@D) && mkdir -p $(@D)
	@$(call run,eco2-rewire,$(@D)/rewire.log,$(eco2_rewire_command))

# ROUTE
# The touched nets alone, every other net's wiring held as it is, on the
# first range of ECO2_LAYERS that routes clean.
eco2_route_command = DESIGN=irc_top STAGE_DIR=$(ECO2)/route THREADS=$(TOP_THREADS) DB=$(ECO2)/rewire/rewire.odb \
  TOUCHED=$(ECO2)/rewire/touched.txt SDC=$(ECO2_SDC) PART_VIEWS=$(ECO2_VIEWS) \
  LAYERS='$(ECO2_LAYERS)' $(call pnr_closing,flow/eco2/route.tcl,$(PNR_ALLOW_ECO_ROUTE))
$(eval $(call stamp,$(ECO2)/route.md5,$(ECO2)/rewire/rewire.odb $(ECO2)/rewire/touched.txt \
  $(ECO2_CORNER_VIEWS) $(TOP_SDC_ALL) flow/eco2/route.tcl flow/eco2/held.tcl $(ECO2_FLOW),$(eco2_route_command)))
$(ECO2)/route/route.odb $(ECO2)/route/rerouted.txt &: $(ECO2)/route.md5
	rm -rf $(@D) && mkdir -p $(@D)
	@$(call run,eco2-route,$(@D)/route.log,$(eco2_route_command))
	@head -n 1 $(@D)/route.txt

# REPAIR
# Setup and hold on the extracted wires, with the margins of the released
# top's route, mended only by free spare buffers and delay cells wired into
# the nets, each round routed again as above.
eco2_repair_command = DESIGN=irc_top STAGE_DIR=$(ECO2)/repair THREADS=$(TOP_THREADS) DB=$(ECO2)/route/route.odb \
  TOUCHED=$(ECO2)/route/rerouted.txt SDC=$(ECO2_SDC) PART_VIEWS=$(ECO2_VIEWS) LAYERS='$(ECO2_LAYERS)' \
  $(call pnr_closing,flow/eco2/repair.tcl,$(PNR_ALLOW_ECO2_REPAIR))
$(eval $(call stamp,$(ECO2)/repair.md5,$(ECO2)/route/route.odb $(ECO2)/route/rerouted.txt $(ECO2_CORNER_VIEWS) $(TOP_SDC_ALL) \
  flow/eco2/repair.tcl flow/eco2/held.tcl $(ECO2_FLOW),$(eco2_repair_command)))
$(ECO2)/repair/repair.odb $(ECO2)/repair/rerouted.txt $(ECO2)/repair/spares.txt &: $(ECO2)/repair.md5
	rm -rf $(@D) && mkdir -p $(@D)
	@$(call run,eco2-repair,$(@D)/repair.log,$(eco2_repair_command))

# CHECKS AND RESULTS
# Routing rules, antennas, the chains traced, the cells against ECO 1's, then
# the database, DEF, netlist, timing on extracted wires, the spares used and
# the nets routed again.
eco2_final_command = DESIGN=irc_top STAGE_DIR=$(ECO2)/final THREADS=$(TOP_THREADS) DB=$(ECO2)/repair/repair.odb \
  CELLS=$(ECO2)/rewire/cells.txt USED=$(ECO2)/plan/used.txt REPAIRED=$(ECO2)/repair/spares.txt \
  TOUCHED=$(ECO2)/repair/rerouted.txt SDC=$(ECO2_SDC) PART_VIEWS=$(ECO2_VIEWS) $(call pnr_closing,flow/eco2/final.tcl,$(PNR_ALLOW_TOP_ROUTE))
$(eval $(call stamp,$(ECO2)/final.md5,$(ECO2)/repair/repair.odb $(ECO2)/repair/rerouted.txt $(ECO2)/repair/spares.txt \
  $(ECO2)/rewire/cells.txt $(ECO2)/plan/used.txt $(ECO2_CORNER_VIEWS) $(TOP_SDC_ALL) flow/eco2/final.tcl $(ECO2_FLOW),$(eco2_final_command)))
$(ECO2)/final.odb $(ECO2)/final.def $(ECO2)/final.v $(ECO2)/eco_timing.txt $(ECO2)/used_spares.txt $(ECO2)/touched.txt &: $(ECO2)/final.md5
	rm -rf $(ECO2)/final && mkdir -p $(ECO2)/final
	@$(call run,eco2-final,$(ECO2)/final/final.log,$(eco2_final_command))

# GDS
ECO2_STREAM_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(abspath $(ECO2_VIEWS)/irc_part.lef)
eco2_gds_command = $(call stream_blocks,$(ECO2)/final.def,$(ECO2)/final.gds,irc_top,$(ECO2_STREAM_LEFS),$(TOP_STREAM_CELLS),$(abspath $(ECO2_PART)/final.gds))
$(eval $(call stamp,$(ECO2)/gds.md5,$(ECO2)/final.def $(ECO2_PART)/final.gds $(ECO2_VIEWS)/irc_part.lef flow/top/gds.py tools/tools.mk,$(eco2_gds_command)))
$(ECO2)/final.gds: $(ECO2)/gds.md5
	rm -rf $(ECO2)/gds && mkdir -p $(ECO2)/gds
	@$(call run,eco2-gds,$(ECO2)/gds/gds.log,$(eco2_gds_command))
	@tail -n 1 $(ECO2)/gds/gds.log

# FIGURES
# Cells and wiring of both DEFs compared layer by layer, and timing against
# ECO 1's.
ECO2_STAGES := rtl synth spare plan rewire route repair final gds
eco2_figures_command = python3 -B flow/eco2/figures.py --before $(ECO2_FROM)/final.def --after $(ECO2)/final.def \
  --tech-lef $(PLATFORM)/lef/sg13g2_tech.lef --before-timing $(ECO2_FROM)/eco_timing.txt --after-timing $(ECO2)/eco_timing.txt \
  --plan $(ECO2)/plan.txt --touched $(ECO2)/touched.txt --runtimes $(foreach stage,$(ECO2_STAGES),$(ECO2)/$(stage)/runtime.txt) \
  --out $(ECO2)/eco2_figures.txt
$(ECO2)/eco2_figures.txt: $(ECO2_FROM)/final.def $(ECO2)/final.def $(ECO2)/final.gds $(ECO2)/eco_timing.txt $(ECO2)/plan.txt \
  $(ECO2)/touched.txt flow/eco2/figures.py
	rm -rf $(ECO2)/figures && mkdir -p $(ECO2)/figures
	@$(call run,eco2-figures,$(ECO2)/figures/figures.log,$(eco2_figures_command))
	@cat $@

# EQUIVALENCE
# The final netlist against the patched RTL, as ECO 1's check runs, in the
# real folder with the inputs one folder below, scan enable held low and the
# scan outputs taken off both sides.
$(eval $(call stamp,$(ECO2)/equivalence.md5,$(ECO2)/final.odb $(ECO2)/synth.v $(ECO2_RTL) \
  flow/eco/strip.tcl flow/views.tcl tools/tools.mk tools/eco.mk flow/eco2.mk))
$(ECO2)/equivalence/passed: $(ECO2)/equivalence.md5
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp -r $(ECO2)/synth/stages $(@D)/in/stages
	@$(call run,eco2-reference,$(@D)/reference.log,$(call eco_reference,irc_top,$(@D)/in/ref.v,scan_out,irc_part,$(ECO2_RTL)))
	@$(call run,eco2-netlist,$(@D)/netlist.log,DB=$(ECO2)/final.odb NETLIST=$(@D)/in/net.v REMOVED='scan_out*' $(call pnr,flow/eco/strip.tcl))
	@cd $$(realpath $(@D)) && $(call eco_equivalence_job,irc_top,'clk'$(comma) 'hclk'$(comma) 'tck',scan_en: 0) > job.yaml
	@cd $$(realpath $(@D)) && $(call run,eco2-equivalence,check.out,$(call equivalence,job.yaml))
	@$(call equivalence_verdict,$(@D)/check.out) | tee $@

# CHECKS SEEN TO FAIL
# The figures must fail on a copy of the final DEF with one cell moved and on
# a list of the routed nets that lacks a new one, and the equivalence check
# on ECO 1's routed netlist against the patched RTL. Each passes here only if
# its check fails.
ECO2_BAD := $(ECO2)/bad
ECO2_BAD_FIGURES = python3 -B flow/eco2/figures.py --before $(ECO2_FROM)/final.def --tech-lef $(PLATFORM)/lef/sg13g2_tech.lef
.PHONY: eco2-bad
eco2-bad: $(ECO2)/final.def $(ECO2)/touched.txt $(ECO2)/equivalence/passed flow/eco2/figures.py
	rm -rf $(ECO2_BAD) && mkdir -p $(ECO2_BAD)/equivalence/in
	@awk '!moved && /^ *- spare_/ && /\+ PLACED \( / { sub(/\+ PLACED \( [0-9]+ /, "+ PLACED ( 0 "); moved = 1 } { print }' \
	  $(ECO2)/final.def > $(ECO2_BAD)/moved.def
	@if $(ECO2_BAD_FIGURES) --after $(ECO2_BAD)/moved.def --touched $(ECO2)/touched.txt --out $(ECO2_BAD)/moved.txt \
	  > $(ECO2_BAD)/moved.log 2>&1; then echo "figures passed a moved cell"; exit 1; fi
	@grep -q "cells moved" $(ECO2_BAD)/moved.log && echo "figures fail on a moved cell: pass"
	@awk '!dropped && /^eco2_/ { dropped = 1; next } { print }' $(ECO2)/touched.txt > $(ECO2_BAD)/touched.txt
	@if $(ECO2_BAD_FIGURES) --after $(ECO2)/final.def --touched $(ECO2_BAD)/touched.txt --out $(ECO2_BAD)/short.txt \
	  > $(ECO2_BAD)/short.log 2>&1; then echo "figures passed a net that the ECO did not route"; exit 1; fi
	@grep -q "nets changed that the ECO did not route" $(ECO2_BAD)/short.log && echo "figures fail on a net routed outside the list: pass"
	cp -r $(ECO2)/equivalence/in/stages $(ECO2)/equivalence/in/ref.v $(ECO2)/equivalence/in/ref.findings $(ECO2_BAD)/equivalence/in/
	cp $(ECO2)/equivalence/in/ref.v.boxes $(ECO2_BAD)/equivalence/in/
	@$(call run,eco2-bad-netlist,$(ECO2_BAD)/equivalence/netlist.log,DB=$(ECO2_FROM)/final.odb NETLIST=$(ECO2_BAD)/equivalence/in/net.v REMOVED='scan_out*' $(call pnr,flow/eco/strip.tcl))
	@cd $$(realpath $(ECO2_BAD)/equivalence) && $(call eco_equivalence_job,irc_top,'clk'$(comma) 'hclk'$(comma) 'tck',scan_en: 0) > job.yaml
	@cd $$(realpath $(ECO2_BAD)/equivalence) && if $(call equivalence,job.yaml) > check.out 2>&1; then \
	  echo "ECO 1's netlist passed against the patched RTL"; exit 1; fi
	@$(call equivalence_verdict,$(ECO2_BAD)/equivalence/check.out)
	@grep -q "NOT-EQUIVALENT" $(ECO2_BAD)/equivalence/check.out && echo "equivalence fails on ECO 1's netlist: pass"
