# HAND-OFF VIEWS
# Chip integration takes the GDS, an abstract, timing models at three
# corners, netlists, parasitics and constraints of each level, and each is
# checked against the layout or the timing it stands for. The flow's and the
# sign-off's results are read as they stand, as the analysis checks read them,
# so that no layout is rebuilt behind the views, and a missing one fails its
# stamp.
# The variables may name copies of these results.
VIEWS := $(BUILD)/views
VIEWS_WORK := $(VIEWS)/work
VIEWS_CHECKS := $(VIEWS)/checks
VIEWS_PART := $(VIEWS)/irc_part
VIEWS_TOP := $(VIEWS)/irc_top
# Each session runs on two threads, so make -j 2 at most keeps the views to four.
VIEWS_THREADS := 2

VIEWS_PART_DEF ?= $(PART)/final.def
VIEWS_PART_GDS ?= $(PART)/final.gds
VIEWS_PART_MODELS ?= $(PART_VIEWS)
VIEWS_PART_SIGNED ?= $(BUILD)/signoff/irc_part
VIEWS_TOP_DB ?= $(TOP)/final.odb
VIEWS_TOP_DEF ?= $(TOP)/final.def
VIEWS_TOP_GDS ?= $(TOP)/final.gds
VIEWS_TOP_TAPS ?= $(TOP)/power_sources.toml
VIEWS_TOP_SIGNED ?= $(BUILD)/signoff/irc_top

VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift bist
# A model passes an arc within 20 ps of its level's timing, or one that it
# makes pessimistic by at most 2% of the core clock's period.
VIEWS_TOLERANCE_PS := 20
VIEWS_PESSIMISM_PS := 174

views_part_netlist := $(VIEWS_PART_SIGNED)/layout/final.v
views_top_netlist := $(VIEWS_TOP_SIGNED)/layout/final.v
views_spef = $(1)/parasitics/$(call signed_corner,$(2)).spef
views_part_lef := $(VIEWS_PART_MODELS)/irc_part.lef
views_part_model = $(VIEWS_PART_MODELS)/irc_part_$(1).lib
VIEWS_TCL := flow/handoff/setup.tcl flow/top/setup.tcl $(FLOW_COMMON)
VIEWS_KIT_LEFS := $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach name,$(SRAM_NAMES),$(KIT)/sg13g2_sram/lef/$(name).lef)
NETLIST_TOOL := yosys
views_script = python3 flow/handoff/views.py $(1)

# CHECKS
# Each writes a report whose first line is PASS or FAIL, and is done again
# when its views, its script or the layout that it reads change. A check that
# cannot read its inputs stops make.
# $(call views_check,NAME,INPUTS,FLOW_RESULTS,COMMAND)
define views_check
$(call analysis_stamp,$(VIEWS_CHECKS)/$(1).md5,$(2),$(3),$(4))
$(VIEWS_CHECKS)/$(1).txt: $(VIEWS_CHECKS)/$(1).md5
	@$$(call run,$(1),$(VIEWS_CHECKS)/$(1).log,$(4))
endef
views_report = $(VIEWS_CHECKS)/$(1).txt

# COPIES
# $(call views_copy,NAME,SOURCE,VIEW)
define views_copy
$(call analysis_stamp,$(VIEWS_WORK)/$(1).md5,,$(2),cp $(2) $(3))
$(3): $(VIEWS_WORK)/$(1).md5
	@mkdir -p $$(@D)
	cp $(2) $$@
endef
$(eval $(call views_copy,part_gds,$(VIEWS_PART_GDS),$(VIEWS_PART)/irc_part.gds))
$(eval $(call views_copy,top_gds,$(VIEWS_TOP_GDS),$(VIEWS_TOP)/irc_top.gds))
$(eval $(call views_copy,part_lef,$(views_part_lef),$(VIEWS_PART)/irc_part.lef))
$(eval $(call views_copy,part_netlist,$(views_part_netlist),$(VIEWS_PART)/irc_part.v))
$(eval $(call views_copy,top_netlist,$(views_top_netlist),$(VIEWS_TOP)/irc_top.v))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_copy,part_$(corner)_lib,$(call views_part_model,$(corner)),$(VIEWS_PART)/irc_part_$(corner).lib)))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_copy,part_$(corner)_spef,$(call views_spef,$(VIEWS_PART_SIGNED),$(corner)),$(VIEWS_PART)/irc_part_$(corner).spef)))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_copy,top_$(corner)_spef,$(call views_spef,$(VIEWS_TOP_SIGNED),$(corner)),$(VIEWS_TOP)/irc_top_$(corner).spef)))

# TOP ABSTRACT
# From the routed top, with the supply pins on the taps.
views_abstract_command = DESIGN=irc_top STAGE_DIR=$(VIEWS_WORK)/abstract THREADS=$(VIEWS_THREADS) \
  PART_VIEWS=$(VIEWS_PART_MODELS) DB=$(VIEWS_TOP_DB) TAPS=$(VIEWS_TOP_TAPS) LEF=$(VIEWS_TOP)/irc_top.lef \
  $(call pnr,flow/handoff/abstract.tcl)
$(eval $(call analysis_stamp,$(VIEWS_WORK)/abstract.md5,flow/handoff/abstract.tcl $(VIEWS_TCL),$(VIEWS_TOP_DB) \
  $(VIEWS_TOP_TAPS),$(views_abstract_command)))
$(VIEWS_TOP)/irc_top.lef: $(VIEWS_WORK)/abstract.md5
	rm -rf $(VIEWS_WORK)/abstract && mkdir -p $(VIEWS_WORK)/abstract $(@D)
	@$(call run,abstract,$(VIEWS_WORK)/abstract/abstract.log,$(views_abstract_command))

# TOP TIMING MODELS
# One session a corner, each with only that corner's libraries and the
# partition's model of that corner, on the sign-off's netlist and parasitics.
views_model_command = DESIGN=irc_top STAGE_DIR=$(VIEWS_WORK)/model_$(1) THREADS=$(VIEWS_THREADS) \
  PART_VIEWS=$(VIEWS_PART_MODELS) CORNER=$(1) NETLIST=$(views_top_netlist) SPEF_DIR=$(VIEWS_TOP_SIGNED)/parasitics \
  SDC=$(TOP_SDC) LIB=$(VIEWS_TOP)/irc_top_$(1).lib $(call timer,flow/handoff/model.tcl)

define views_model
$(call analysis_stamp,$(VIEWS_WORK)/model_$(1).md5,flow/handoff/model.tcl $(VIEWS_TCL) $(TOP_SDC_ALL),$(views_top_netlist) \
  $(call views_spef,$(VIEWS_TOP_SIGNED),$(1)) $(call views_part_model,$(1)),$(call views_model_command,$(1)))
$(VIEWS_TOP)/irc_top_$(1).lib: $(VIEWS_WORK)/model_$(1).md5
	rm -rf $(VIEWS_WORK)/model_$(1) && mkdir -p $(VIEWS_WORK)/model_$(1) $$(@D)
	@$$(call run,model-$(1),$(VIEWS_WORK)/model_$(1)/model.log,$(call views_model_command,$(1)))
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(corner))))

# FLAT NETLIST
views_flat_command = DESIGN=irc_top STAGE_DIR=$(VIEWS_WORK)/flat LIBERTY='$(SLOW_LIBS)' PART_NETLIST=$(views_part_netlist) \
  TOP_NETLIST=$(views_top_netlist) FLAT=$(VIEWS_TOP)/irc_top_flat.v $(NETLIST_TOOL) -q -c flow/handoff/flatten.tcl
$(eval $(call analysis_stamp,$(VIEWS_WORK)/flat.md5,flow/handoff/flatten.tcl,$(views_part_netlist) $(views_top_netlist),$(views_flat_command)))
$(VIEWS_TOP)/irc_top_flat.v: $(VIEWS_WORK)/flat.md5
	rm -rf $(VIEWS_WORK)/flat && mkdir -p $(VIEWS_WORK)/flat $(@D)
	@$(call run,flat,$(VIEWS_WORK)/flat/flat.log,$(views_flat_command))

# CONSTRAINTS
# Each mode's file with the common file in its place and each budget's
# register named, read with every corner as the sign-off reads it, then the
# resolved file read alone in a second session.
views_level_design = $(if $(filter part,$(1)),irc_part,irc_top)
views_level_folder = $(if $(filter part,$(1)),$(VIEWS_PART),$(VIEWS_TOP))
views_level_signed = $(if $(filter part,$(1)),$(VIEWS_PART_SIGNED),$(VIEWS_TOP_SIGNED))
views_sdc_command = DESIGN=$(call views_level_design,$(1)) STAGE_DIR=$(VIEWS_WORK)/sdc_$(1)_$(2)_$(3) \
  THREADS=$(VIEWS_THREADS) PART_VIEWS=$(VIEWS_PART_MODELS) NETLIST=$(call views_level_signed,$(1))/layout/final.v \
  SPEF_DIR=$(call views_level_signed,$(1))/parasitics SDC=constraints/$(call views_level_design,$(1))/$(2).sdc ROLE=$(3) \
  RESOLVED=$(call views_level_folder,$(1))/$(call views_level_design,$(1))_$(2).sdc $(call timer,flow/handoff/constraints.tcl)
views_sdc_results = $(call views_level_signed,$(1))/layout/final.v $(foreach corner,$(VIEWS_CORNERS),\
  $(call views_spef,$(call views_level_signed,$(1)),$(corner)) $(if $(filter top,$(1)),$(call views_part_model,$(corner))))
views_sdc_sources = $(if $(filter part,$(1)),$(PART_SDC_ALL),$(TOP_SDC_ALL))

define views_sdc
$(call analysis_stamp,$(VIEWS_WORK)/sdc_$(1)_$(2).md5,flow/handoff/constraints.tcl $(VIEWS_TCL) $(call views_sdc_sources,$(1)),\
  $(call views_sdc_results,$(1)),$(call views_sdc_command,$(1),$(2),resolve))
$(call views_level_folder,$(1))/$(call views_level_design,$(1))_$(2).sdc: $(VIEWS_WORK)/sdc_$(1)_$(2).md5
	rm -rf $(VIEWS_WORK)/sdc_$(1)_$(2)_resolve && mkdir -p $(VIEWS_WORK)/sdc_$(1)_$(2)_resolve $$(@D)
	@$$(call run,sdc-$(1)-$(2),$(VIEWS_WORK)/sdc_$(1)_$(2)_resolve/constraints.log,$(call views_sdc_command,$(1),$(2),resolve))
$(call analysis_stamp,$(VIEWS_WORK)/sdc_$(1)_$(2)_check.md5,$(call views_level_folder,$(1))/$(call views_level_design,$(1))_$(2).sdc \
  flow/handoff/constraints.tcl $(VIEWS_TCL),$(call views_sdc_results,$(1)),$(call views_sdc_command,$(1),$(2),check))
$(VIEWS_WORK)/sdc_$(1)_$(2)_check/timed.sdc: $(VIEWS_WORK)/sdc_$(1)_$(2)_check.md5
	rm -rf $$(@D) && mkdir -p $$(@D)
	@$$(call run,sdc-$(1)-$(2)-again,$$(@D)/constraints.log,$(call views_sdc_command,$(1),$(2),check))
$(call views_check,$(1)_$(2)_sdc,$(VIEWS_WORK)/sdc_$(1)_$(2)_check/timed.sdc \
  $(call views_level_folder,$(1))/$(call views_level_design,$(1))_$(2).sdc flow/handoff/views.py,\
  $(VIEWS_WORK)/sdc_$(1)_$(2)_resolve/timed.sdc,\
  $(call views_script,constraints --sdc $(call views_level_folder,$(1))/$(call views_level_design,$(1))_$(2).sdc \
  --timed $(VIEWS_WORK)/sdc_$(1)_$(2)_resolve/timed.sdc --again $(VIEWS_WORK)/sdc_$(1)_$(2)_check/timed.sdc \
  --out $(call views_report,$(1)_$(2)_sdc)))
endef
$(foreach level,part top,$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc,$(level),$(mode)))))

# PORT TIMING
# The worst slack at each port, of the level as signed off, of the top flat,
# and of each level's model alone, at each corner.
views_ports_command = DESIGN=$(call views_level_design,$(1)) STAGE_DIR=$(VIEWS_WORK)/ports_$(1)_$(2)_$(3) \
  THREADS=$(VIEWS_THREADS) PART_VIEWS=$(VIEWS_PART_MODELS) CORNER=$(3) LINK=$(2) \
  NETLIST=$(call views_level_signed,$(1))/layout/final.v SPEF_DIR=$(call views_level_signed,$(1))/parasitics \
  PART_NETLIST=$(views_part_netlist) PART_SPEF_DIR=$(VIEWS_PART_SIGNED)/parasitics \
  SDC=constraints/$(call views_level_design,$(1))/func.sdc \
  MODEL=$(call views_level_folder,$(1))/$(call views_level_design,$(1))_$(3).lib $(call timer,flow/handoff/ports.tcl)
views_ports_results = $(call views_level_signed,$(1))/layout/final.v $(call views_spef,$(call views_level_signed,$(1)),$(3)) \
  $(if $(filter top,$(1)),$(call views_part_model,$(3))) \
  $(if $(filter flat,$(2)),$(views_part_netlist) $(call views_spef,$(VIEWS_PART_SIGNED),$(3)))

define views_ports
$(call analysis_stamp,$(VIEWS_WORK)/ports_$(1)_$(2)_$(3).md5,flow/handoff/ports.tcl $(VIEWS_TCL) $(call views_sdc_sources,$(1)) \
  $(if $(filter model,$(2)),$(call views_level_folder,$(1))/$(call views_level_design,$(1))_$(3).lib),\
  $(call views_ports_results,$(1),$(2),$(3)),$(call views_ports_command,$(1),$(2),$(3)))
$(VIEWS_WORK)/ports_$(1)_$(2)_$(3)/ports.txt: $(VIEWS_WORK)/ports_$(1)_$(2)_$(3).md5
	rm -rf $$(@D) && mkdir -p $$(@D)
	@$$(call run,ports-$(1)-$(2)-$(3),$$(@D)/ports.log,$(call views_ports_command,$(1),$(2),$(3)))
endef
$(foreach corner,$(VIEWS_CORNERS),$(foreach link,level model,$(eval $(call views_ports,part,$(link),$(corner)))))
$(foreach corner,$(VIEWS_CORNERS),$(foreach link,level flat model,$(eval $(call views_ports,top,$(link),$(corner)))))

views_ports_files = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/ports_$(1)_$(2)_$(corner)/ports.txt)
views_libs = $(foreach corner,$(VIEWS_CORNERS),$(call views_level_folder,$(1))/$(call views_level_design,$(1))_$(corner).lib)

# CHECKS OF EACH VIEW
views_gds_command = $(LAYOUT_VIEWER) -zz -r flow/handoff/layout.py -rd gds=$(2) -rd def=$(3) -rd top=$(1) \
  $(if $(4),-rd 'blocks=$(4)') -rd report=$(call views_report,$(5))
$(eval $(call views_check,part_gds,$(VIEWS_PART)/irc_part.gds flow/handoff/layout.py,$(VIEWS_PART_DEF),\
  $(call views_gds_command,irc_part,$(VIEWS_PART)/irc_part.gds,$(VIEWS_PART_DEF),,part_gds)))
$(eval $(call views_check,top_gds,$(VIEWS_TOP)/irc_top.gds flow/handoff/layout.py,$(VIEWS_TOP_DEF) $(VIEWS_PART_DEF),\
  $(call views_gds_command,irc_top,$(VIEWS_TOP)/irc_top.gds,$(VIEWS_TOP_DEF),irc_part=$(VIEWS_PART_DEF),top_gds)))

$(eval $(call views_check,part_lef,$(VIEWS_PART)/irc_part.lef flow/handoff/views.py,$(VIEWS_PART_DEF),\
  $(call views_script,lef --design irc_part --lef $(VIEWS_PART)/irc_part.lef --def $(VIEWS_PART_DEF) \
  --out $(call views_report,part_lef))))
$(eval $(call views_check,top_lef,$(VIEWS_TOP)/irc_top.lef flow/handoff/views.py,$(VIEWS_TOP_DEF) $(VIEWS_TOP_TAPS),\
  $(call views_script,lef --design irc_top --lef $(VIEWS_TOP)/irc_top.lef --def $(VIEWS_TOP_DEF) \
  --taps $(VIEWS_TOP_TAPS) --out $(call views_report,top_lef))))

$(eval $(call views_check,part_netlist,$(VIEWS_PART)/irc_part.v flow/handoff/views.py,$(VIEWS_PART_DEF),\
  $(call views_script,netlist --design irc_part --netlist $(VIEWS_PART)/irc_part.v --def $(VIEWS_PART_DEF) \
  --lefs $(VIEWS_KIT_LEFS) --out $(call views_report,part_netlist))))
$(eval $(call views_check,top_netlist,$(VIEWS_TOP)/irc_top.v $(VIEWS_PART)/irc_part.v $(VIEWS_PART)/irc_part.lef \
  flow/handoff/views.py,$(VIEWS_TOP_DEF),\
  $(call views_script,netlist --design irc_top --netlist $(VIEWS_TOP)/irc_top.v --blocks $(VIEWS_PART)/irc_part.v \
  --def $(VIEWS_TOP_DEF) --lefs $(VIEWS_KIT_LEFS) $(VIEWS_PART)/irc_part.lef --out $(call views_report,top_netlist))))
$(eval $(call views_check,top_flat,$(VIEWS_TOP)/irc_top_flat.v $(VIEWS_TOP)/irc_top.v $(VIEWS_PART)/irc_part.v \
  flow/handoff/views.py,,$(call views_script,flat --design irc_top --block irc_part --flat $(VIEWS_TOP)/irc_top_flat.v \
  --top $(VIEWS_TOP)/irc_top.v --part $(VIEWS_PART)/irc_part.v --out $(call views_report,top_flat))))

views_part_spefs := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PART)/irc_part_$(corner).spef)
views_top_spefs := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/irc_top_$(corner).spef)
$(eval $(call views_check,part_spef,$(views_part_spefs) $(VIEWS_PART)/irc_part.v flow/handoff/views.py,,\
  $(call views_script,spef --design irc_part --netlist $(VIEWS_PART)/irc_part.v --lefs $(VIEWS_KIT_LEFS) \
  --spef $(views_part_spefs) --out $(call views_report,part_spef))))
$(eval $(call views_check,top_spef,$(views_top_spefs) $(VIEWS_TOP)/irc_top.v $(VIEWS_PART)/irc_part.v flow/handoff/views.py,,\
  $(call views_script,spef --design irc_top --netlist $(VIEWS_TOP)/irc_top.v --blocks $(VIEWS_PART)/irc_part.v \
  --lefs $(VIEWS_KIT_LEFS) --spef $(views_top_spefs) --out $(call views_report,top_spef))))

views_lib = $(call views_level_folder,$(1))/$(call views_level_design,$(1))_$(2).lib
views_level_def = $(if $(filter part,$(1)),$(VIEWS_PART_DEF),$(VIEWS_TOP_DEF))
$(foreach level,part top,$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_check,$(level)_$(corner)_lib,\
  $(call views_lib,$(level),$(corner)) flow/handoff/views.py,$(call views_level_def,$(level)),\
  $(call views_script,liberty --design $(call views_level_design,$(level)) --lib $(call views_lib,$(level),$(corner)) \
  --corner $(corner) --def $(call views_level_def,$(level)) --out $(call views_report,$(level)_$(corner)_lib))))))

views_models_command = $(call views_script,models --design $(call views_level_design,$(1)) --against $(2) \
  --reference $(call views_ports_files,$(1),$(3)) --model $(call views_ports_files,$(1),model) \
  $(if $(4),--other $(call views_ports_files,$(1),$(4))) --lib $(call views_libs,$(1)) \
  --tolerance $(VIEWS_TOLERANCE_PS) --pessimism $(VIEWS_PESSIMISM_PS) --out $(call views_report,$(1)_models))
# The partition's models against its own netlist, and the top's against the
# flat die, with the top-level timing through the partition's models beside.
$(eval $(call views_check,part_models,$(call views_ports_files,part,level) $(call views_ports_files,part,model) \
  $(call views_libs,part) flow/handoff/views.py,,$(call views_models_command,part,partition,level,)))
$(eval $(call views_check,top_models,$(call views_ports_files,top,level) $(call views_ports_files,top,model) \
  $(call views_ports_files,top,flat) $(call views_libs,top) flow/handoff/views.py,,$(call views_models_command,top,flat,flat,level)))

# MANIFEST
# Every view with its size, md5 and the verdict of its checks. make views
# fails when any of them failed.
views_manifest = \
  $(VIEWS_PART)/irc_part.gds $(VIEWS_CHECKS)/part_gds.txt \
  $(VIEWS_PART)/irc_part.lef $(VIEWS_CHECKS)/part_lef.txt \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PART)/irc_part_$(corner).lib \
    $(VIEWS_CHECKS)/part_$(corner)_lib.txt$(comma)$(VIEWS_CHECKS)/part_models.txt) \
  $(VIEWS_PART)/irc_part.v $(VIEWS_CHECKS)/part_netlist.txt \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PART)/irc_part_$(corner).spef $(VIEWS_CHECKS)/part_spef.txt) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_PART)/irc_part_$(mode).sdc $(VIEWS_CHECKS)/part_$(mode)_sdc.txt) \
  $(VIEWS_TOP)/irc_top.gds $(VIEWS_CHECKS)/top_gds.txt \
  $(VIEWS_TOP)/irc_top.lef $(VIEWS_CHECKS)/top_lef.txt \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/irc_top_$(corner).lib \
    $(VIEWS_CHECKS)/top_$(corner)_lib.txt$(comma)$(VIEWS_CHECKS)/top_models.txt) \
  $(VIEWS_TOP)/irc_top.v $(VIEWS_CHECKS)/top_netlist.txt \
  $(VIEWS_TOP)/irc_top_flat.v $(VIEWS_CHECKS)/top_flat.txt \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/irc_top_$(corner).spef $(VIEWS_CHECKS)/top_spef.txt) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_TOP)/irc_top_$(mode).sdc $(VIEWS_CHECKS)/top_$(mode)_sdc.txt)

views: $(subst $(comma), ,$(views_manifest))
	@$(call views_script,manifest --out $(VIEWS)/manifest.txt $(views_manifest))
