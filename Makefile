SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

BUILD ?= build
THREADS ?= 4
ROUTE_THREADS := 8
PLACE_DENSITY ?= 0.60
PART := $(BUILD)/irc_part
TOP := $(BUILD)/irc_top

# SOURCES
PART_RTL := $(addprefix rtl/,irc_pkg.sv irc_sync.sv irc_clock_gate.sv irc_sram_sp.sv irc_sram_tp.sv \
  irc_load_est.sv irc_moment_acc.sv irc_gain_upd.sv irc_solver.sv irc_gain_apply.sv irc_part.sv)
TOP_RTL := $(addprefix rtl/,irc_pkg.sv irc_sync.sv irc_clock_gate.sv irc_reset_sync.sv irc_ahb_regs.sv \
  irc_sequencer.sv irc_edge_xchg.sv irc_mbist.sv irc_tap.sv irc_part.sv irc_top.sv)
PART_SDC := constraints/irc_part/func.sdc
PART_SDC_ALL := $(wildcard constraints/irc_part/*.sdc)
TOP_SDC := constraints/irc_top/func.sdc
TOP_SDC_ALL := $(wildcard constraints/irc_top/*.sdc)
FLOW_COMMON := flow/setup.tcl flow/views.tcl tools/tools.mk

.PHONY: all ci synth-part synth-top place-part equivalence-part early-part route-part gds-part signoff-part views clean FORCE
all: synth-part synth-top place-part equivalence-part route-part gds-part
ci:
	bash checks/ci.sh

synth-part: $(PART)/synth.v
synth-top: $(TOP)/synth.v
place-part: $(PART)/placed.def $(PART)/place.png
equivalence-part: $(PART)/equivalence/passed
early-part: $(PART)/placed.def
route-part: $(PART)/final.def $(PART)/chains.txt $(PART)/final.png runs/irc_part_route.png
gds-part: $(PART)/final.gds

clean:
	rm -rf $(PART) $(TOP)

# CONTENT STAMPS
# A stage depends on the stamp of its inputs, which holds their md5 sums and
# the stage's command, and is rewritten only when these change. A file whose
# date moves but whose content stays does not redo the stage.
# $(call stamp,STAMP,INPUTS,COMMAND)
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(2); echo '$(subst ','"'"',$(3))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call run,NAME,LOG,COMMAND): runs a step into its log and tells its time,
# or shows the end of the log and stops.
run = start=$$(date +%s%N); \
  if $(3) > $(2) 2>&1; then \
    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
    printf '%-12s %d.%03d s\n' $(1) $$((ms / 1000)) $$((ms % 1000)) | tee -a $(dir $(2))runtime.txt; \
  else tail -n 40 $(2); echo "$(1) failed, see $(2)"; exit 1; fi

# PARTITION SYNTHESIS
synth_part_command = $(call synthesize,irc_part,$(PART),$(PART_SDC),,rst_n,$(SYNTHESIS_ALLOW_PART),$(PART_RTL))
$(eval $(call stamp,$(PART)/synth.md5,$(PART_RTL) $(PART_SDC_ALL) tools/synth.tcl flow/views.tcl tools/tools.mk,$(synth_part_command)))
$(PART)/synth.v $(PART)/synth_cells.txt &: $(PART)/synth.md5
	rm -rf $(PART)/synth && mkdir -p $(PART)/synth
	@$(call run,synth-part,$(PART)/synth/synth.log,$(synth_part_command))
	@cat $(PART)/synth_cells.txt

# TOP SYNTHESIS
# The partition stays a black box, hardened once and placed four times.
synth_top_command = $(call synthesize,irc_top,$(TOP),$(TOP_SDC),irc_part,rst_n hresetn trst_n,$(SYNTHESIS_ALLOW_TOP),$(TOP_RTL))
$(eval $(call stamp,$(TOP)/synth.md5,$(TOP_RTL) $(TOP_SDC_ALL) tools/synth.tcl flow/views.tcl tools/tools.mk,$(synth_top_command)))
$(TOP)/synth.v $(TOP)/synth_cells.txt &: $(TOP)/synth.md5
	rm -rf $(TOP)/synth && mkdir -p $(TOP)/synth
	@$(call run,synth-top,$(TOP)/synth/synth.log,$(synth_top_command))
	@cat $(TOP)/synth_cells.txt

# PARTITION FLOORPLAN
floorplan_command = DESIGN=irc_part STAGE_DIR=$(PART)/floorplan THREADS=$(THREADS) \
  NETLIST=$(PART)/synth.v SDC=$(PART_SDC) $(call pnr,flow/floorplan.tcl)
$(eval $(call stamp,$(PART)/floorplan.md5,$(PART)/synth.v $(PART_SDC_ALL) flow/floorplan.tcl flow/irc_part_pins.txt $(FLOW_COMMON),$(floorplan_command)))
$(PART)/floorplan/floorplan.odb: $(PART)/floorplan.md5
	rm -rf $(@D) && mkdir -p $(@D)
	@$(call run,floorplan,$(@D)/floorplan.log,$(floorplan_command))
	@cat $(@D)/floorplan.txt

# SCAN FLOP SWAP
scan_command = DESIGN=irc_part STAGE_DIR=$(PART)/scan THREADS=$(THREADS) \
  DB=$(PART)/floorplan/floorplan.odb $(call pnr,flow/scan.tcl)
$(eval $(call stamp,$(PART)/scan.md5,$(PART)/floorplan/floorplan.odb flow/scan.tcl $(FLOW_COMMON),$(scan_command)))
$(PART)/scan/scan.odb: $(PART)/scan.md5
	rm -rf $(@D) && mkdir -p $(@D)
	@$(call run,scan,$(@D)/scan.log,$(scan_command))
	@cat $(@D)/scan.txt

# POWER GRID
part_grid_command = DESIGN=irc_part STAGE_DIR=$(PART)/grid THREADS=$(THREADS) \
  DB=$(PART)/scan/scan.odb $(call pnr,flow/grid.tcl)
$(eval $(call stamp,$(PART)/grid.md5,$(PART)/scan/scan.odb flow/grid.tcl $(FLOW_COMMON),$(part_grid_command)))
$(PART)/grid/grid.odb: $(PART)/grid.md5
	rm -rf $(@D) && mkdir -p $(@D)
	@$(call run,grid,$(@D)/grid.log,$(part_grid_command))

# PLACEMENT
place_command = DESIGN=irc_part STAGE_DIR=$(PART)/place THREADS=$(THREADS) \
  DB=$(PART)/grid/grid.odb SDC=$(PART_SDC) PLACE_DENSITY=$(PLACE_DENSITY) $(call pnr_placement,flow/place.tcl)
$(eval $(call stamp,$(PART)/place.md5,$(PART)/grid/grid.odb $(PART_SDC_ALL) flow/place.tcl flow/spares.tcl $(FLOW_COMMON),$(place_command)))
$(PART)/place/place.odb $(PART)/place/place.v $(PART)/placed.def $(PART)/place_timing.txt &: $(PART)/place.md5
	rm -rf $(PART)/place && mkdir -p $(PART)/place
	@$(call run,place,$(PART)/place/place.log,$(place_command))
	@cat $(PART)/place_timing.txt

# PICTURE
image_command = DEF=$(PART)/placed.def IMAGE=$(PART)/place.png $(call draw,flow/image.tcl)
$(eval $(call stamp,$(PART)/image.md5,$(PART)/placed.def flow/image.tcl flow/views.tcl tools/tools.mk,$(image_command)))
$(PART)/place.png: $(PART)/image.md5
	rm -rf $(PART)/image && mkdir -p $(PART)/image
	@$(call run,image,$(PART)/image/image.log,$(image_command))

# SCAN CHAINS
# Stitched by place after the first placement, then legalized again.
stitch_command = DESIGN=irc_part STAGE_DIR=$(PART)/stitch THREADS=$(ROUTE_THREADS) \
  DB=$(PART)/place/place.odb SDC=$(PART_SDC) $(call pnr,flow/stitch.tcl)
$(eval $(call stamp,$(PART)/stitch.md5,$(PART)/place/place.odb $(PART_SDC_ALL) flow/stitch.tcl $(FLOW_COMMON),$(stitch_command)))
$(PART)/stitch/stitch.odb $(PART)/stitch/stitch.txt &: $(PART)/stitch.md5
	rm -rf $(@D) && mkdir -p $(@D)
	@$(call run,stitch,$(@D)/stitch.log,$(stitch_command))
	@head -n 8 $(@D)/stitch.txt

# CLOCK TREE
# Tree, SRAM clock pins on their capture registers' leaves, double width and
# spacing above the leaves, port buffers, setup and hold repair.
CLOSING_FLOW := flow/closing.tcl flow/gate_copies.tcl $(FLOW_COMMON)
clock_command = DESIGN=irc_part STAGE_DIR=$(PART)/clock THREADS=$(ROUTE_THREADS) \
  DB=$(PART)/stitch/stitch.odb SDC=$(PART_SDC) $(call pnr_closing,flow/clock.tcl,$(PNR_ALLOW_CLOCK))
$(eval $(call stamp,$(PART)/clock.md5,$(PART)/stitch/stitch.odb $(PART_SDC_ALL) flow/clock.tcl $(CLOSING_FLOW),$(clock_command)))
$(PART)/clock/clock.odb $(PART)/clock_timing.txt &: $(PART)/clock.md5
	rm -rf $(PART)/clock && mkdir -p $(PART)/clock
	@$(call run,clock,$(PART)/clock/clock.log,$(clock_command))
	@cat $(PART)/clock_timing.txt

# ROUTING
# Global route, repair, antennas, detailed route, fill and the final checks.
route_command = DESIGN=irc_part STAGE_DIR=$(PART)/route THREADS=$(ROUTE_THREADS) \
  DB=$(PART)/clock/clock.odb SDC=$(PART_SDC) $(call pnr_closing,flow/route.tcl,$(PNR_ALLOW_ROUTE))
$(eval $(call stamp,$(PART)/route.md5,$(PART)/clock/clock.odb $(PART_SDC_ALL) flow/route.tcl $(CLOSING_FLOW),$(route_command)))
$(PART)/final.odb $(PART)/final.def $(PART)/route_timing.txt &: $(PART)/route.md5
	rm -rf $(PART)/route && mkdir -p $(PART)/route
	@$(call run,route,$(PART)/route/route.log,$(route_command))
	@cat $(PART)/route_timing.txt

# CHAINS IN THE ROUTED NETLIST
# Traced from each scan_in to its scan_out through what repair added, against
# the stitching's listing.
chains_command = DESIGN=irc_part STAGE_DIR=$(PART)/chains THREADS=$(ROUTE_THREADS) \
  DB=$(PART)/final.odb CHAINS=$(PART)/stitch/chains.txt $(call pnr,flow/chains.tcl)
$(eval $(call stamp,$(PART)/chains.md5,$(PART)/final.odb $(PART)/stitch/stitch.odb flow/chains.tcl $(FLOW_COMMON),$(chains_command)))
$(PART)/chains.txt: $(PART)/chains.md5
	rm -rf $(PART)/chains && mkdir -p $(PART)/chains
	@$(call run,chains,$(PART)/chains/chains.log,$(chains_command))

# GDS
gds_command = $(call stream,$(PART)/final.def,$(PART)/final.gds,irc_part)
$(eval $(call stamp,$(PART)/gds.md5,$(PART)/final.def flow/gds.py tools/tools.mk,$(gds_command)))
$(PART)/final.gds: $(PART)/gds.md5
	rm -rf $(PART)/gds && mkdir -p $(PART)/gds
	@$(call run,gds,$(PART)/gds/gds.log,$(gds_command))

# PICTURES OF THE ROUTED PARTITION
# A full one in the build and a small copy for the run records.
final_image_command = DEF=$(PART)/final.def IMAGE=$(PART)/final.png $(call draw,flow/image.tcl)
$(eval $(call stamp,$(PART)/final_image.md5,$(PART)/final.def flow/image.tcl flow/views.tcl tools/tools.mk,$(final_image_command)))
$(PART)/final.png: $(PART)/final_image.md5
	rm -rf $(PART)/final_image && mkdir -p $(PART)/final_image
	@$(call run,image,$(PART)/final_image/image.log,$(final_image_command))
runs/irc_part_route.png: $(PART)/final.png flow/shrink.py
	@$(call run,shrink,$(PART)/final_image/shrink.log,$(call shrink,$<,$@))

# SIGN-OFF
# The whole run, one at a time on this machine. The top's configuration reads
# its result from this folder.
# The partition's timing models are written from its parasitics there, so a
# new partition layout runs it again before the top's flow goes on.
PART_SIGNED := $(BUILD)/signoff/irc_part
part_signed_corner = $(patsubst $(1):%,%,$(filter $(1):%,slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C))
PART_SIGNED_SPEF := $(foreach corner,slow typ fast,$(PART_SIGNED)/parasitics/$(call part_signed_corner,$(corner)).spef)
signoff-part: $(PART_SIGNED)/report.json
$(PART_SIGNED)/report.json $(PART_SIGNED_SPEF) &: $(PART)/synth.v $(PART)/final.def $(PART)/final.gds $(BUILD)/bench/src/tb/irc_tb.sv
	@mkdir -p $(BUILD)/signoff
	@$(call run,signoff-part,$(BUILD)/signoff/irc_part.log,$(call signoff_run,signoff/irc_part.toml,$(PART_SIGNED)))
	@tail -n 3 $(BUILD)/signoff/irc_part.log

# EQUIVALENCE OF THE STITCHED NETLIST
# The check runs in the real folder, not through the build link, with its
# inputs one folder below. Scan enable is held low and the scan outputs, which
# the chains drive, are taken off both sides.
$(eval $(call stamp,$(PART)/equivalence.md5,$(PART)/stitch/stitch.odb $(PART)/synth.v $(PART_RTL) \
  tools/strip_ports.tcl flow/views.tcl tools/tools.mk Makefile))
$(PART)/equivalence/passed: $(PART)/equivalence.md5
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp -r $(PART)/synth/stages $(@D)/in/stages
	@$(call run,reference,$(@D)/reference.log,$(call reference,irc_part,$(@D)/in/ref.v,scan_out,$(PART_RTL)))
	@$(call run,netlist,$(@D)/netlist.log,$(call strip_ports,$(PART)/stitch/stitch.odb,$(@D)/in/net.v,scan_out*))
	@cd $$(realpath $(@D)) && $(call equivalence_job,irc_part,'clk',scan_en: 0) > job.yaml
	@cd $$(realpath $(@D)) && $(call run,equivalence,check.out,$(call equivalence,job.yaml))
	@$(call equivalence_verdict,$(@D)/check.out) | tee $@
include flow/top.mk
include checks/bench.mk
include checks/analysis.mk
include checks/spares.mk
include checks/xchg_latency.mk
include checks/checks.mk
include checks/sram_model.mk
include flow/views.mk
include checks/antenna.mk
include checks/topmetal2.mk
include checks/reset_handshake.mk
include checks/power.mk
include checks/lockstep.mk
include checks/survivors.mk
include checks/endpoints.mk
include checks/defects.mk

# WHOLE SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command's whole run at
# each level, then the project's own checks. gating-lockstep compares the
# partition with release 1.4's RTL, from which release 1.6's accumulator
# departs on purpose, so it stays outside (checks/lockstep.mk).
.PHONY: signoff
signoff: signoff-part views-part signoff-top sim-checks floorplan-check flat-timing clock-report ir-check \
  xchg-latency xchg-latency-bad spares-check spares-check-bad reset-handshake reset-handshake-bad \
  reset-handshake-gates reset-handshake-gates-bad power-table power-table-bad frame-power \
  survivors survivors-bad endpoints-bad defects defects-bad topmetal2-top topmetal2-bad
