# ANALYSIS CHECKS
# Our own checks on the signed-off layouts, where sign-off judges nothing:
# flat timing across the hierarchy, clock figures per level, and power, IR
# drop and current density under three load cases. Each reads the final
# netlist, DEF and parasitics that sign-off writes for each level. The layout
# and parasitics variables may name other files, such as a placed layout with
# no parasitics at all, which the reports then say.
ANALYSIS_DIR := $(BUILD)/checks
ANALYSIS_THREADS ?= 2
SIGNED_PART ?= $(BUILD)/signoff/irc_part
SIGNED_TOP ?= $(BUILD)/signoff/irc_top
SIGNED_PART_NETLIST ?= $(SIGNED_PART)/layout/final.v
SIGNED_TOP_NETLIST ?= $(SIGNED_TOP)/layout/final.v
SIGNED_PART_DEF ?= $(SIGNED_PART)/layout/final.def
SIGNED_TOP_DEF ?= $(SIGNED_TOP)/layout/final.def
ANALYSIS_ABSTRACT ?= $(PART_VIEWS)/irc_part.lef
ANALYSIS_TAPS ?= $(TOP)/power_sources.toml
SIGNED_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
signed_corner = $(patsubst $(1):%,%,$(filter $(1):%,$(SIGNED_CORNERS)))
SIGNED_PART_SPEF ?= $(SIGNED_PART)/parasitics
SIGNED_TOP_SPEF ?= $(SIGNED_TOP)/parasitics
signed_spef = $(if $(2),$(2)/$(call signed_corner,$(1)).spef)
ANALYSIS_COMMON := flow/top/setup.tcl $(FLOW_COMMON) checks/analysis.mk
# The speed grade's constraints of a mode: SDC_GRADE=_140 takes the 140 MHz
# files of the functional and memory test modes; scan shift has one file.
SDC_GRADE ?=
grade_sdc = constraints/$(1)/$(2)$(if $(filter shift,$(2)),,$(SDC_GRADE)).sdc

# $(call analysis_stamp,STAMP,INPUTS,FLOW_RESULTS,COMMAND): as stamp, with the
# flow's own results read as they stand. As prerequisites they would let make
# run the flow again behind a check. A missing one fails the stamp.
define analysis_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(2) $(3); echo '$(subst ','"'"',$(4))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
FLAT_TIMING_MODES := func shift bist
ANALYSIS_CORNERS := slow fast

.PHONY: flat-timing clock-report ir-check
flat-timing: $(ANALYSIS_DIR)/flat_timing/passed
clock-report: $(ANALYSIS_DIR)/clock_report/passed
ir-check: $(ANALYSIS_DIR)/ir/passed

# FLAT TIMING
# One session for each mode and corner, the partition's netlist and
# parasitics under each of its four instances.
flat_timing_command = DESIGN=irc_top STAGE_DIR=$(ANALYSIS_DIR)/flat_timing/$(1)_$(2) THREADS=$(ANALYSIS_THREADS) \
  PART_VIEWS=$(PART_VIEWS) MODE=$(1) CORNER=$(2) PART_NETLIST=$(SIGNED_PART_NETLIST) TOP_NETLIST=$(SIGNED_TOP_NETLIST) \
  PART_SPEF=$(call signed_spef,$(2),$(SIGNED_PART_SPEF)) TOP_SPEF=$(call signed_spef,$(2),$(SIGNED_TOP_SPEF)) \
  SDC=$(call grade_sdc,irc_top,$(1)) $(call timer,checks/flat_timing.tcl)
flat_timing_inputs = $(SIGNED_PART_NETLIST) $(SIGNED_TOP_NETLIST) $(call signed_spef,$(2),$(SIGNED_PART_SPEF)) \
  $(call signed_spef,$(2),$(SIGNED_TOP_SPEF)) $(TOP_SDC_ALL) checks/flat_timing.tcl $(ANALYSIS_COMMON)

define flat_timing_session
$(call stamp,$(ANALYSIS_DIR)/flat_timing/$(1)_$(2).md5,$(call flat_timing_inputs,$(1),$(2)),$(call flat_timing_command,$(1),$(2)))
$(ANALYSIS_DIR)/flat_timing/$(1)_$(2)/figures.txt: $(ANALYSIS_DIR)/flat_timing/$(1)_$(2).md5
	rm -rf $$(@D) && mkdir -p $$(@D)
	@$$(call run,$(1)-$(2),$$(@D)/timing.log,$(call flat_timing_command,$(1),$(2)))
endef
$(foreach mode,$(FLAT_TIMING_MODES),$(foreach corner,$(ANALYSIS_CORNERS),$(eval $(call flat_timing_session,$(mode),$(corner)))))

FLAT_TIMING_FIGURES := $(foreach mode,$(FLAT_TIMING_MODES),$(foreach corner,$(ANALYSIS_CORNERS),$(ANALYSIS_DIR)/flat_timing/$(mode)_$(corner)/figures.txt))
$(ANALYSIS_DIR)/flat_timing/passed: $(FLAT_TIMING_FIGURES) checks/analysis.py
	$(call analysis,timing --out $(ANALYSIS_DIR)/flat_timing.txt $(FLAT_TIMING_FIGURES))
	@echo passed > $@

# CLOCK REPORT
# One session for each level and corner: the partition and the top from their
# DEF and parasitics, and the flat view from both netlists.
CLOCK_REPORT_LEVELS := part top flat
clock_report_inputs = $(if $(filter part,$(1)),$(SIGNED_PART_DEF) $(call signed_spef,$(2),$(SIGNED_PART_SPEF)) $(PART_SDC_ALL),\
  $(if $(filter top,$(1)),$(SIGNED_TOP_DEF),$(SIGNED_PART_NETLIST) $(SIGNED_TOP_NETLIST) $(call signed_spef,$(2),$(SIGNED_PART_SPEF))) \
  $(call signed_spef,$(2),$(SIGNED_TOP_SPEF)) $(TOP_SDC_ALL))
clock_report_command = DESIGN=$(if $(filter part,$(1)),irc_part,irc_top) STAGE_DIR=$(ANALYSIS_DIR)/clock_report/$(1)_$(2) \
  THREADS=$(ANALYSIS_THREADS) PART_VIEWS=$(PART_VIEWS) LEVEL=$(1) CORNER=$(2) \
  DEF=$(if $(filter part,$(1)),$(SIGNED_PART_DEF),$(SIGNED_TOP_DEF)) PART_ABSTRACT=$(ANALYSIS_ABSTRACT) \
  PART_NETLIST=$(SIGNED_PART_NETLIST) TOP_NETLIST=$(SIGNED_TOP_NETLIST) PART_SPEF=$(call signed_spef,$(2),$(SIGNED_PART_SPEF)) \
  SPEF=$(call signed_spef,$(2),$(if $(filter part,$(1)),$(SIGNED_PART_SPEF),$(SIGNED_TOP_SPEF))) \
  SDC=$(call grade_sdc,$(if $(filter part,$(1)),irc_part,irc_top),func) $(call timer,checks/clock_report.tcl)

define clock_report_session
$(call analysis_stamp,$(ANALYSIS_DIR)/clock_report/$(1)_$(2).md5,$(call clock_report_inputs,$(1),$(2)) checks/clock_report.tcl $(ANALYSIS_COMMON),$(if $(filter top,$(1)),$(ANALYSIS_ABSTRACT)),$(call clock_report_command,$(1),$(2)))
$(ANALYSIS_DIR)/clock_report/$(1)_$(2)/figures.txt: $(ANALYSIS_DIR)/clock_report/$(1)_$(2).md5
	rm -rf $$(@D) && mkdir -p $$(@D)
	@$$(call run,$(1)-$(2),$$(@D)/clocks.log,$(call clock_report_command,$(1),$(2)))
endef
$(foreach level,$(CLOCK_REPORT_LEVELS),$(foreach corner,$(ANALYSIS_CORNERS),$(eval $(call clock_report_session,$(level),$(corner)))))

CLOCK_REPORT_FIGURES := $(foreach level,$(CLOCK_REPORT_LEVELS),$(foreach corner,$(ANALYSIS_CORNERS),$(ANALYSIS_DIR)/clock_report/$(level)_$(corner)/figures.txt))
$(ANALYSIS_DIR)/clock_report/passed: $(CLOCK_REPORT_FIGURES) checks/analysis.py
	$(call analysis,clocks --out $(ANALYSIS_DIR)/clock_report.txt $(CLOCK_REPORT_FIGURES))
	@echo passed > $@

# IR CHECK
# Each load case's power per instance at the typical corner: the functional
# workload from the sign-off's power check, scan shift and the memory test
# from openroad with the activities that power_case.tcl sets. The peak case
# of each level, at 1.25 times its power, then loads that level's grid, fed at
# the partition's supply pins and at the top's taps. Every case, at 1.25 times
# its own power, also loads the flat die, fed at the taps alone.
IR_CHECK := $(ANALYSIS_DIR)/ir
IR_SUPPLY_VOLTS := 1.20
IR_PEAK_SCALE := 1.25
# Static drop in percent of the supply at 1.25 times the peak: the share of
# each level, the two shares added, and the flat die
IR_PART_LIMIT := 0.75
IR_TOP_LIMIT := 1.25
IR_SUM_LIMIT := 2.0
IR_FLAT_LIMIT := 2.0
IR_TAP_SIZE := 4.0
IR_RUN_PICTURES ?= runs
IR_CLOCK_NS := 8.695
IR_LOADS := workload shift memtest
ir_load_mode = $(if $(filter workload,$(1)),func,$(if $(filter shift,$(1)),shift,bist))

# WORKLOAD ACTIVITY
# The workload run prints the span of the solver's sweeps. A second run ends
# with that span and writes its activity, so it ends on the time limit and
# counts as done once the activity file is written, which analysis.py then
# checks against the span.
IR_WORKLOAD := $(IR_CHECK)/workload
IR_WORKLOAD_SOURCES := tb/irc_tb.f $(wildcard tb/*.sv) $(sort $(PART_RTL) $(TOP_RTL)) tools/tools.mk
ir_bench_command = $(call workload_activity,$(IR_CLOCK_NS),$(ANALYSIS_THREADS),)
$(eval $(call stamp,$(IR_WORKLOAD).md5,$(IR_WORKLOAD_SOURCES),$(ir_bench_command)))
$(IR_WORKLOAD)/bench.log: $(IR_WORKLOAD).md5
	rm -rf $(@D) && mkdir -p $(@D)
	@$(call run,workload,$@,$(ir_bench_command))

$(IR_WORKLOAD)/part_activity.txt $(IR_WORKLOAD)/top_activity.txt &: $(IR_WORKLOAD)/bench.log checks/analysis.py \
  rtl/irc_sram_sp.sv rtl/irc_sram_tp.sv
	$(call analysis,window --log $< --out $(@D)/window.txt)
	read start end < $(@D)/window.txt && rm -f $(@D)/sweeps.saif && \
	  { $(call workload_activity,$(IR_CLOCK_NS),$(ANALYSIS_THREADS),$(call workload_window,$(@D)/sweeps.saif,irc_tb.dut,$$start,$$end)) \
	  > $(@D)/sweeps.log 2>&1 || test -s $(@D)/sweeps.saif; }
	$(call analysis,activity --saif $(@D)/sweeps.saif --window $(@D)/window.txt --period $(IR_CLOCK_NS) \
	  --wrappers rtl/irc_sram_sp.sv rtl/irc_sram_tp.sv --part $(@D)/part_activity.txt --top $(@D)/top_activity.txt)

# POWER OF EACH LOAD CASE
ir_power_command = DESIGN=$(if $(filter part,$(1)),irc_part,irc_top) STAGE_DIR=$(IR_CHECK)/$(1)_$(2) \
  THREADS=$(ANALYSIS_THREADS) PART_VIEWS=$(PART_VIEWS) LEVEL=$(1) LOAD=$(2) PART_ABSTRACT=$(ANALYSIS_ABSTRACT) \
  DEF=$(if $(filter part,$(1)),$(SIGNED_PART_DEF),$(SIGNED_TOP_DEF)) \
  SPEF=$(call signed_spef,typ,$(if $(filter part,$(1)),$(SIGNED_PART_SPEF),$(SIGNED_TOP_SPEF))) \
  SDC=$(call grade_sdc,$(if $(filter part,$(1)),irc_part,irc_top),$(call ir_load_mode,$(2))) \
  ACTIVITY=$(IR_WORKLOAD)/$(1)_activity.txt $(call power_grid,checks/power_case.tcl)
ir_power_inputs = $(if $(filter part,$(1)),$(SIGNED_PART_DEF) $(call signed_spef,typ,$(SIGNED_PART_SPEF)) $(PART_SDC_ALL),\
  $(SIGNED_TOP_DEF) $(call signed_spef,typ,$(SIGNED_TOP_SPEF)) $(TOP_SDC_ALL)) \
  $(if $(filter workload,$(2)),$(IR_WORKLOAD)/$(1)_activity.txt) checks/power_case.tcl $(ANALYSIS_COMMON)
ir_power_table = $(IR_CHECK)/$(1)_$(2)/$(if $(filter memtest,$(2)),idle,$(2))_instances.txt

define ir_power_case
$(call analysis_stamp,$(IR_CHECK)/$(1)_$(2).md5,$(call ir_power_inputs,$(1),$(2)),$(if $(filter top,$(1)),$(ANALYSIS_ABSTRACT)),$(call ir_power_command,$(1),$(2)))
$(call ir_power_table,$(1),$(2)): $(IR_CHECK)/$(1)_$(2).md5
	rm -rf $$(@D) && mkdir -p $$(@D)
	@$$(call run,$(1)-$(2),$$(@D)/power.log,$(call ir_power_command,$(1),$(2)))
endef
$(foreach level,part top,$(foreach load,$(IR_LOADS),$(eval $(call ir_power_case,$(level),$(load)))))

IR_POWER_TABLES := $(foreach level,part top,$(foreach load,$(IR_LOADS),$(call ir_power_table,$(level),$(load))))
IR_SIGNED_POWER := $(wildcard $(addsuffix /report.json,$(SIGNED_PART) $(SIGNED_TOP)))
ir_loads_command = $(call analysis,loads --part-signed $(SIGNED_PART) --top-signed $(SIGNED_TOP) \
  --part-workload $(IR_CHECK)/part_workload --top-workload $(IR_CHECK)/top_workload \
  --part-shift $(IR_CHECK)/part_shift --top-shift $(IR_CHECK)/top_shift \
  --part-memtest $(IR_CHECK)/part_memtest --top-memtest $(IR_CHECK)/top_memtest --scale $(IR_PEAK_SCALE) --out $(IR_CHECK))
$(eval $(call stamp,$(IR_CHECK)/loads.md5,$(IR_POWER_TABLES) $(IR_SIGNED_POWER) checks/analysis.py,$(ir_loads_command)))
$(IR_CHECK)/loads.json $(IR_CHECK)/part_loads.tsv $(IR_CHECK)/top_loads.tsv $(foreach load,$(IR_LOADS),$(IR_CHECK)/flat_$(load).tsv) &: \
  $(IR_CHECK)/loads.md5
	@$(call run,loads,$(IR_CHECK)/loads.log,$(ir_loads_command))

ir_taps_command = $(call analysis,sources --taps $(ANALYSIS_TAPS) --size $(IR_TAP_SIZE) --voltage $(IR_SUPPLY_VOLTS) --out $(IR_CHECK)/taps)
$(eval $(call analysis_stamp,$(IR_CHECK)/taps.md5,checks/analysis.py,$(ANALYSIS_TAPS),$(ir_taps_command)))
$(IR_CHECK)/taps/VDD.vsrc $(IR_CHECK)/taps/VSS.vsrc &: $(IR_CHECK)/taps.md5
	$(ir_taps_command)

# SUPPLY GRIDS
ir_grid_command = DESIGN=$(if $(filter part,$(1)),irc_part,irc_top) STAGE_DIR=$(IR_CHECK)/$(1) THREADS=$(ANALYSIS_THREADS) \
  PART_VIEWS=$(PART_VIEWS) LEVEL=$(1) VOLTAGE=$(IR_SUPPLY_VOLTS) PART_ABSTRACT=$(ANALYSIS_ABSTRACT) \
  DEF=$(if $(filter part,$(1)),$(SIGNED_PART_DEF),$(SIGNED_TOP_DEF)) LOADS=$(IR_CHECK)/$(1)_loads.tsv \
  SOURCES=$(if $(filter top,$(1)),$(IR_CHECK)/taps) $(call power_grid,checks/ir_grid.tcl)
ir_grid_inputs = $(IR_CHECK)/$(1)_loads.tsv $(if $(filter part,$(1)),$(SIGNED_PART_DEF),$(SIGNED_TOP_DEF) $(IR_CHECK)/taps/VDD.vsrc \
  $(IR_CHECK)/taps/VSS.vsrc) checks/ir_grid.tcl $(ANALYSIS_COMMON)

define ir_supply_grid
$(call analysis_stamp,$(IR_CHECK)/$(1).md5,$(call ir_grid_inputs,$(1)),$(if $(filter top,$(1)),$(ANALYSIS_ABSTRACT)),$(call ir_grid_command,$(1)))
$(IR_CHECK)/$(1)/VSS_shapes.txt: $(IR_CHECK)/$(1).md5
	rm -rf $$(@D) && mkdir -p $$(@D)
	@$$(call run,grid-$(1),$$(@D)/grid.log,$(call ir_grid_command,$(1)))
endef
$(foreach level,part top,$(eval $(call ir_supply_grid,$(level))))

# FLAT DIE
# The top's layout with the partition's cells, macros and supply wires under
# each of its instances, the partition's vias renamed and its signal nets left
# out. One session builds its grid and solves it for each load case.
IR_FLAT := $(IR_CHECK)/flat
IR_FLAT_TABLES := $(foreach load,$(IR_LOADS),$(IR_CHECK)/flat_$(load).tsv)
ir_flatten_command = python3 checks/flat_grid.py --top-def $(SIGNED_TOP_DEF) --part-def $(SIGNED_PART_DEF) \
  --lefs $(STREAM_LEFS) --out $(IR_FLAT)/layout/flat.def --figures $(IR_FLAT)/layout/flat.txt
$(eval $(call stamp,$(IR_FLAT)/layout.md5,$(SIGNED_TOP_DEF) $(SIGNED_PART_DEF) checks/flat_grid.py,$(ir_flatten_command)))
$(IR_FLAT)/layout/flat.def $(IR_FLAT)/layout/flat.txt &: $(IR_FLAT)/layout.md5
	rm -rf $(IR_FLAT)/layout && mkdir -p $(IR_FLAT)/layout
	@$(call run,flatten,$(IR_FLAT)/layout/flatten.log,$(ir_flatten_command))

ir_flat_command = DESIGN=irc_top STAGE_DIR=$(IR_FLAT)/grid THREADS=$(ANALYSIS_THREADS) VOLTAGE=$(IR_SUPPLY_VOLTS) \
  DEF=$(IR_FLAT)/layout/flat.def CASES='$(IR_LOADS)' TABLES=$(IR_CHECK) SOURCES=$(IR_CHECK)/taps \
  $(call power_grid,checks/flat_ir.tcl)
IR_FLAT_FIGURES := $(foreach load,$(IR_LOADS),$(IR_FLAT)/grid/$(load)/figures.txt)
$(eval $(call stamp,$(IR_FLAT)/grid.md5,$(IR_FLAT)/layout/flat.def $(IR_FLAT_TABLES) $(IR_CHECK)/taps/VDD.vsrc \
  $(IR_CHECK)/taps/VSS.vsrc checks/flat_ir.tcl $(FLOW_COMMON) checks/analysis.mk,$(ir_flat_command)))
$(IR_FLAT_FIGURES) &: $(IR_FLAT)/grid.md5
	rm -rf $(IR_FLAT)/grid && mkdir -p $(IR_FLAT)/grid
	@$(call run,flat-grid,$(IR_FLAT)/grid/grid.log,$(ir_flat_command))

# REPORT
# Rerun when a limit on the command line changes, as well as on new results.
IR_RESULTS := $(IR_CHECK)/loads.json $(IR_CHECK)/part/VSS_shapes.txt $(IR_CHECK)/top/VSS_shapes.txt \
  $(IR_FLAT)/layout/flat.txt $(IR_FLAT_FIGURES) checks/analysis.py
ir_report_command = $(call analysis,ir --loads $(IR_CHECK)/loads.json --lef $(PLATFORM)/lef/sg13g2_tech.lef \
  --voltage $(IR_SUPPLY_VOLTS) --part-limit $(IR_PART_LIMIT) --top-limit $(IR_TOP_LIMIT) --sum-limit $(IR_SUM_LIMIT) \
  --flat-limit $(IR_FLAT_LIMIT) --part $(IR_CHECK)/part --top $(IR_CHECK)/top --flat $(IR_FLAT) --flat-cases $(IR_LOADS) \
  --part-def $(SIGNED_PART_DEF) --top-def $(SIGNED_TOP_DEF) --out $(ANALYSIS_DIR)/ir_check.txt --runs $(IR_RUN_PICTURES))
$(eval $(call stamp,$(IR_CHECK)/report.md5,$(IR_RESULTS),$(ir_report_command)))
$(IR_CHECK)/passed: $(IR_CHECK)/report.md5 $(IR_RESULTS)
	rm -f $@
	$(ir_report_command)
	@echo passed > $@
