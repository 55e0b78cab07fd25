PART_VIEWS := $(PART)/views
PART_VIEW_NAMES := abstract slow typ fast
PART_VIEW_FILES := $(PART_VIEWS)/irc_part.lef $(foreach corner,slow typ fast,$(PART_VIEWS)/irc_part_$(corner).lib)
TOP_VIEW_FILES := $(PART_VIEWS)/irc_part.lef $(PART_VIEWS)/irc_part_slow.lib
TOP_FLOW := flow/top/setup.tcl $(FLOW_COMMON)
TOP_CLOSING_FLOW := flow/top/closing.tcl flow/gate_copies.tcl $(TOP_FLOW)
TOP_CORNER_VIEWS := $(PART_VIEWS)/irc_part.lef $(PART_VIEWS)/irc_part_slow.lib $(PART_VIEWS)/irc_part_fast.lib
TOP_PLACE_DENSITY ?= $(PLACE_DENSITY)
# Place and route of the top runs on four threads, whatever THREADS says.
# The partition's registers' mean clock arrival behind its clock pin at the
# slow corner, on the sign-off extraction, written with the slow view.
PART_CLOCK_INSERTION := $(PART_VIEWS)/clock_insertion.txt
TOP_THREADS := 4

.PHONY: views-part place-top clock-top route-top gds-top signoff-top sources-top
views-part: $(PART_VIEW_FILES)
place-top: $(TOP)/placed.def $(TOP)/place.png
clock-top: $(TOP)/clock_timing.txt
route-top: $(TOP)/final.def $(TOP)/final.png runs/irc_top_route.png $(TOP)/sources.checked
gds-top: $(TOP)/final.gds runs/irc_top_gds.png

# PARTITION VIEWS
# One session a view, the abstract alone and each corner's timing model with
# only that corner's libraries loaded, all from the routed partition
view_output = $(if $(filter abstract,$(1)),$(PART_VIEWS)/irc_part.lef,$(PART_VIEWS)/irc_part_$(1).lib \
  $(if $(filter slow,$(1)),$(PART_CLOCK_INSERTION)))
# The timing models read the partition's parasitics from its sign-off run.
part_signed_spef = $(if $(filter abstract,$(1)),,$(PART_SIGNED)/parasitics/$(call part_signed_corner,$(1)).spef)
view_command = DESIGN=irc_part STAGE_DIR=$(PART_VIEWS)/$(1) THREADS=$(THREADS) VIEW=$(1) \
  DB=$(PART)/final.odb SDC=$(PART_SDC) PART_VIEWS=$(PART_VIEWS) PART_SPEF=$(call part_signed_spef,$(1)) \
  $(call pnr,flow/top/views.tcl)

define part_view
$(call stamp,$(PART_VIEWS)/$(1).md5,$(PART)/final.odb $(call part_signed_spef,$(1)) $(PART_SDC_ALL) flow/top/views.tcl $(TOP_FLOW),$(call view_command,$(1)))
$(call view_output,$(1)) &: $(PART_VIEWS)/$(1).md5
	rm -rf $(PART_VIEWS)/$(1) && mkdir -p $(PART_VIEWS)/$(1)
	@$$(call run,view-$(1),$(PART_VIEWS)/$(1)/views.log,$(call view_command,$(1)))
endef
$(foreach view,$(PART_VIEW_NAMES),$(eval $(call part_view,$(view))))

# TOP FLOORPLAN
# The floorplan and the placement link the top against the partition's timing
# model, whose scan outputs have no arcs until the partition's chains are
# stitched. They run as the partition's placement does, and the stages' own
# checks list those outputs.
top_floorplan_command = DESIGN=irc_top STAGE_DIR=$(TOP)/floorplan THREADS=$(TOP_THREADS) \
  NETLIST=$(TOP)/synth.v SDC=$(TOP_SDC) PART_VIEWS=$(PART_VIEWS) $(call pnr_placement,flow/top/floorplan.tcl)
$(eval $(call stamp,$(TOP)/floorplan.md5,$(TOP)/synth.v $(TOP_VIEW_FILES) $(TOP_SDC_ALL) flow/top/floorplan.tcl $(TOP_FLOW),$(top_floorplan_command)))
$(TOP)/floorplan/floorplan.odb: $(TOP)/floorplan.md5
	rm -rf $(@D) && mkdir -p $(@D)
	@$(call run,floorplan,$(@D)/floorplan.log,$(top_floorplan_command))
	@cat $(@D)/floorplan.txt

# TOP POWER GRID
top_grid_command = DESIGN=irc_top STAGE_DIR=$(TOP)/grid THREADS=$(TOP_THREADS) \
  DB=$(TOP)/floorplan/floorplan.odb PART_VIEWS=$(PART_VIEWS) $(call pnr,flow/top/grid.tcl)
$(eval $(call stamp,$(TOP)/grid.md5,$(TOP)/floorplan/floorplan.odb $(PART_VIEWS)/irc_part.lef flow/top/grid.tcl $(TOP_FLOW),$(top_grid_command)))
$(TOP)/grid/grid.odb $(TOP)/power_sources.toml &: $(TOP)/grid.md5
	rm -rf $(TOP)/grid && mkdir -p $(TOP)/grid
	@$(call run,grid,$(TOP)/grid/grid.log,$(top_grid_command))
	@cat $(TOP)/grid/grid.txt

# TAPS FOR SIGN-OFF
# The sign-off configuration includes a committed copy of the grid's tap list,
# which has to equal the list of the layout at hand.
sources-top: $(TOP)/power_sources.toml
	cp $< signoff/irc_top.sources.toml
$(TOP)/sources.checked: $(TOP)/power_sources.toml signoff/irc_top.sources.toml
	@cmp -s $^ || { echo "signoff/irc_top.sources.toml differs from $<: make sources-top"; exit 1; }
	@touch $@

# TOP PLACEMENT
top_place_command = DESIGN=irc_top STAGE_DIR=$(TOP)/place THREADS=$(TOP_THREADS) DB=$(TOP)/grid/grid.odb \
  SDC=$(TOP_SDC) PLACE_DENSITY=$(TOP_PLACE_DENSITY) PART_VIEWS=$(PART_VIEWS) $(call pnr_placement,flow/top/place.tcl)
$(eval $(call stamp,$(TOP)/place.md5,$(TOP)/grid/grid.odb $(TOP_VIEW_FILES) $(TOP_SDC_ALL) flow/top/place.tcl flow/top/scan_swap.tcl flow/top/scan_stitch.tcl flow/spares.tcl $(TOP_FLOW),$(top_place_command)))
$(TOP)/place/place.odb $(TOP)/place/place.v $(TOP)/placed.def $(TOP)/place_timing.txt &: $(TOP)/place.md5
	rm -rf $(TOP)/place && mkdir -p $(TOP)/place
	@$(call run,place,$(TOP)/place/place.log,$(top_place_command))
	@cat $(TOP)/place_timing.txt

# TOP PICTURE
top_image_command = DEF=$(TOP)/placed.def IMAGE=$(TOP)/place.png PART_VIEWS=$(PART_VIEWS) $(call draw,flow/top/image.tcl)
$(eval $(call stamp,$(TOP)/image.md5,$(TOP)/placed.def $(PART_VIEWS)/irc_part.lef flow/top/image.tcl flow/views.tcl tools/tools.mk,$(top_image_command)))
$(TOP)/place.png: $(TOP)/image.md5
	rm -rf $(TOP)/image && mkdir -p $(TOP)/image
	@$(call run,image,$(TOP)/image/image.log,$(top_image_command))

# TOP CLOCK TREES
# Trees, double width and spacing above the leaves, the constraints again
# behind the trees, setup and hold repair, at the slow and fast corners.
top_clock_command = DESIGN=irc_top STAGE_DIR=$(TOP)/clock THREADS=$(TOP_THREADS) DB=$(TOP)/place/place.odb \
  SDC=$(TOP_SDC) PART_VIEWS=$(PART_VIEWS) $(call pnr_closing,flow/top/clock.tcl,$(PNR_ALLOW_TOP_CLOCK))
$(eval $(call stamp,$(TOP)/clock.md5,$(TOP)/place/place.odb $(TOP_CORNER_VIEWS) $(TOP_SDC_ALL) flow/top/clock.tcl $(TOP_CLOSING_FLOW),$(top_clock_command)))
$(TOP)/clock/clock.odb $(TOP)/clock_timing.txt &: $(TOP)/clock.md5
	rm -rf $(TOP)/clock && mkdir -p $(TOP)/clock
	@$(call run,clock,$(TOP)/clock/clock.log,$(top_clock_command))
	@cat $(TOP)/clock_timing.txt

# TOP ROUTING
# Diodes at the partitions' pins, global route, repair, antennas, detailed
# route, fill and the final checks, then timing on the extracted wires.
top_route_command = DESIGN=irc_top STAGE_DIR=$(TOP)/route THREADS=$(TOP_THREADS) DB=$(TOP)/clock/clock.odb \
  SDC=$(TOP_SDC) PART_VIEWS=$(PART_VIEWS) PART_CLOCK_INSERTION=$$(cat $(PART_CLOCK_INSERTION)) \
  $(call pnr_closing,flow/top/route.tcl,$(PNR_ALLOW_TOP_ROUTE))
$(eval $(call stamp,$(TOP)/route.md5,$(TOP)/clock/clock.odb $(TOP_CORNER_VIEWS) $(PART_CLOCK_INSERTION) $(TOP_SDC_ALL) flow/top/route.tcl $(TOP_CLOSING_FLOW),$(top_route_command)))
$(TOP)/final.odb $(TOP)/final.def $(TOP)/route_timing.txt &: $(TOP)/route.md5
	rm -rf $(TOP)/route && mkdir -p $(TOP)/route
	@$(call run,route,$(TOP)/route/route.log,$(top_route_command))
	@cat $(TOP)/route_timing.txt

# PICTURES OF THE ROUTED TOP
# A full one in the build and a small copy for the run records.
top_final_image_command = DEF=$(TOP)/final.def IMAGE=$(TOP)/final.png PART_VIEWS=$(PART_VIEWS) \
  LAYERS="Metal2 Metal3 Metal4 Metal5" $(call draw,flow/top/image.tcl)
$(eval $(call stamp,$(TOP)/final_image.md5,$(TOP)/final.def $(PART_VIEWS)/irc_part.lef flow/top/image.tcl flow/views.tcl tools/tools.mk,$(top_final_image_command)))
$(TOP)/final.png: $(TOP)/final_image.md5
	rm -rf $(TOP)/final_image && mkdir -p $(TOP)/final_image
	@$(call run,image,$(TOP)/final_image/image.log,$(top_final_image_command))
runs/irc_top_route.png: $(TOP)/final.png flow/shrink.py
	@$(call run,shrink,$(TOP)/final_image/shrink.log,$(call shrink,$<,$@))

# TOP GDS
# The routed DEF with the kit's cells and the partition's own GDS in place of
# its abstract, every file named by its full path.
TOP_STREAM_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(abspath $(PART_VIEWS)/irc_part.lef)
TOP_STREAM_CELLS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
TOP_STREAM_BLOCKS := $(abspath $(PART)/final.gds)
top_gds_command = $(call stream_blocks,$(TOP)/final.def,$(TOP)/final.gds,irc_top,$(TOP_STREAM_LEFS),$(TOP_STREAM_CELLS),$(TOP_STREAM_BLOCKS))
$(eval $(call stamp,$(TOP)/gds.md5,$(TOP)/final.def $(PART)/final.gds $(PART_VIEWS)/irc_part.lef flow/top/gds.py tools/tools.mk,$(top_gds_command)))
$(TOP)/final.gds: $(TOP)/gds.md5
	rm -rf $(TOP)/gds && mkdir -p $(TOP)/gds
	@$(call run,gds,$(TOP)/gds/gds.log,$(top_gds_command))
	@tail -n 1 $(TOP)/gds/gds.log

# PICTURE OF THE MERGED GDS
# Every level drawn, the partitions' macros and cells too, for the README.
top_gds_image_command = $(LAYOUT_VIEWER) -zz -r flow/top/gds_image.py -rd gds=$(TOP)/final.gds \
  -rd out=$(TOP)/gds_image/final_gds.png -rd lyp=$(KIT)/../libs.tech/klayout/tech/sg13g2.lyp
$(eval $(call stamp,$(TOP)/gds_image.md5,$(TOP)/final.gds flow/top/gds_image.py,$(top_gds_image_command)))
$(TOP)/gds_image/final_gds.png: $(TOP)/gds_image.md5
	rm -rf $(@D) && mkdir -p $(@D)
	@$(call run,gds-image,$(@D)/image.log,$(top_gds_image_command))
runs/irc_top_gds.png: $(TOP)/gds_image/final_gds.png flow/shrink.py
	@$(call run,shrink,$(TOP)/gds_image/shrink.log,$(call shrink,$<,$@))

# SIGN-OFF
# The whole run, one at a time on this machine. It reads the partition's own
# run from build/signoff/irc_part for the check of the levels.
signoff-top: $(TOP)/synth.v $(TOP)/final.def $(TOP)/final.gds $(TOP)/sources.checked $(BUILD)/bench/src/tb/irc_tb.sv
	@mkdir -p $(BUILD)/signoff
	@$(call run,signoff-top,$(BUILD)/signoff/irc_top.log,$(call signoff_run,signoff/irc_top.toml,$(BUILD)/signoff/irc_top))
	@tail -n 3 $(BUILD)/signoff/irc_top.log
