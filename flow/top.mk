PART_VIEWS := $(PART)/views
PART_VIEW_NAMES := abstract slow typ fast
PART_VIEW_FILES := $(PART_VIEWS)/irc_part.lef $(foreach corner,slow typ fast,$(PART_VIEWS)/irc_part_$(corner).lib)
TOP_VIEW_FILES := $(PART_VIEWS)/irc_part.lef $(PART_VIEWS)/irc_part_slow.lib
TOP_FLOW := flow/top/setup.tcl $(FLOW_COMMON)
TOP_PLACE_DENSITY ?= $(PLACE_DENSITY)

.PHONY: views-part place-top
views-part: $(PART_VIEW_FILES)
place-top: $(TOP)/placed.def $(TOP)/place.png

# PARTITION VIEWS
# One session a view, the abstract alone and each corner's timing model with
# only that corner's libraries loaded
view_output = $(if $(filter abstract,$(1)),$(PART_VIEWS)/irc_part.lef,$(PART_VIEWS)/irc_part_$(1).lib)
view_command = DESIGN=irc_part STAGE_DIR=$(PART_VIEWS)/$(1) THREADS=$(THREADS) VIEW=$(1) \
  DB=$(PART)/place/place.odb SDC=$(PART_SDC) PART_VIEWS=$(PART_VIEWS) $(call pnr,flow/top/views.tcl)

define part_view
$(call stamp,$(PART_VIEWS)/$(1).md5,$(PART)/place/place.odb $(PART_SDC_ALL) flow/top/views.tcl $(TOP_FLOW),$(call view_command,$(1)))
$(call view_output,$(1)): $(PART_VIEWS)/$(1).md5
	rm -rf $(PART_VIEWS)/$(1) && mkdir -p $(PART_VIEWS)/$(1)
	@$$(call run,view-$(1),$(PART_VIEWS)/$(1)/views.log,$(call view_command,$(1)))
endef
$(foreach view,$(PART_VIEW_NAMES),$(eval $(call part_view,$(view))))

# TOP FLOORPLAN
# The floorplan and the placement link the top against the partition's timing
# model, whose scan outputs have no arcs until the partition's chains are
# stitched. They run as the partition's placement does, and the stages' own
# checks list those outputs.
top_floorplan_command = DESIGN=irc_top STAGE_DIR=$(TOP)/floorplan THREADS=$(THREADS) \
  NETLIST=$(TOP)/synth.v SDC=$(TOP_SDC) PART_VIEWS=$(PART_VIEWS) $(call pnr_placement,flow/top/floorplan.tcl)
$(eval $(call stamp,$(TOP)/floorplan.md5,$(TOP)/synth.v $(TOP_VIEW_FILES) $(TOP_SDC_ALL) flow/top/floorplan.tcl $(TOP_FLOW),$(top_floorplan_command)))
$(TOP)/floorplan/floorplan.odb: $(TOP)/floorplan.md5
	rm -rf $(@D) && mkdir -p $(@D)
	@$(call run,floorplan,$(@D)/floorplan.log,$(top_floorplan_command))
	@cat $(@D)/floorplan.txt

# TOP POWER GRID
top_grid_command = DESIGN=irc_top STAGE_DIR=$(TOP)/grid THREADS=$(THREADS) \
  DB=$(TOP)/floorplan/floorplan.odb PART_VIEWS=$(PART_VIEWS) $(call pnr,flow/top/grid.tcl)
$(eval $(call stamp,$(TOP)/grid.md5,$(TOP)/floorplan/floorplan.odb $(PART_VIEWS)/irc_part.lef flow/top/grid.tcl $(TOP_FLOW),$(top_grid_command)))
$(TOP)/grid/grid.odb $(TOP)/power_sources.toml &: $(TOP)/grid.md5
	rm -rf $(TOP)/grid && mkdir -p $(TOP)/grid
	@$(call run,grid,$(TOP)/grid/grid.log,$(top_grid_command))
	@cat $(TOP)/grid/grid.txt

# TOP PLACEMENT
top_place_command = DESIGN=irc_top STAGE_DIR=$(TOP)/place THREADS=$(THREADS) DB=$(TOP)/grid/grid.odb \
  SDC=$(TOP_SDC) PLACE_DENSITY=$(TOP_PLACE_DENSITY) PART_VIEWS=$(PART_VIEWS) $(call pnr_placement,flow/top/place.tcl)
$(eval $(call stamp,$(TOP)/place.md5,$(TOP)/grid/grid.odb $(TOP_VIEW_FILES) $(TOP_SDC_ALL) flow/top/place.tcl flow/top/scan_swap.tcl $(TOP_FLOW),$(top_place_command)))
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
