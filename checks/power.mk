# POWER BY UNIT AND KIND
# Each sign-off run's power per instance and each load case of the IR check,
# summed by unit and by kind of cell, at the typical corner. The sign-off
# runs, the load cases and the layouts are read as they stand, as the
# analysis checks read theirs, and a missing one fails the stamp. A table
# whose sum strays from its report's own total fails the check.
POWER_DIR := $(ANALYSIS_DIR)/power
POWER_LIB := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_CLOCK_PORTS := clk hclk tck
POWER_SIGNED_TOPS ?= $(SIGNED_TOP)
# Largest difference between the sum of a table and its report's total
POWER_TOLERANCE := 0.005
power_python = python3 checks/power_table.py $(1)

signed_power_files = $(addprefix $(1)/,power/instances.tsv report.json layout/final.def)
POWER_CASE_FILES := $(addprefix $(IR_CHECK)/,part_shift/shift_instances.txt part_shift/power.log \
  part_memtest/idle_instances.txt part_memtest/read_instances.txt part_memtest/write_instances.txt part_memtest/power.log \
  top_shift/shift_instances.txt top_shift/power.log top_memtest/idle_instances.txt top_memtest/power.log)
POWER_TABLE_RESULTS := $(call signed_power_files,$(SIGNED_PART)) $(foreach top,$(POWER_SIGNED_TOPS),$(call signed_power_files,$(top))) \
  $(POWER_CASE_FILES) $(SIGNED_PART_DEF) $(SIGNED_TOP_DEF)
power_table_command = $(call power_python,tables --lib $(POWER_LIB) --clock-ports $(POWER_CLOCK_PORTS) \
  --signed-part $(SIGNED_PART) --signed-tops $(POWER_SIGNED_TOPS) --cases $(IR_CHECK) --part-def $(SIGNED_PART_DEF) \
  --top-def $(SIGNED_TOP_DEF) --tolerance $(POWER_TOLERANCE) --out $(POWER_DIR)/power_table.rst)

.PHONY: power-table power-table-bad frame-power
power-table: $(POWER_DIR)/table.passed
	@tail -n 1 $(POWER_DIR)/table.log

$(eval $(call analysis_stamp,$(POWER_DIR)/table.md5,checks/power_table.py checks/analysis.py checks/power.mk $(POWER_LIB),$(POWER_TABLE_RESULTS),$(power_table_command)))
$(POWER_DIR)/table.passed: $(POWER_DIR)/table.md5
	@rm -f $@ $(POWER_DIR)/power_table.rst
	@$(call run,power-table,$(POWER_DIR)/table.log,$(power_table_command))
	@echo passed > $@

# BAD INPUT
# The partition's sign-off table cut off in its twelfth line, beside the
# run's real report and layout. The target passes only when the check stops
# on that line.
POWER_BAD := $(POWER_DIR)/bad
POWER_BAD_TABLE := tests/cases/power_truncated.tsv

power-table-bad: $(POWER_BAD_TABLE)
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)/irc_part/power $(POWER_BAD)/irc_part/layout
	@cp $(POWER_BAD_TABLE) $(POWER_BAD)/irc_part/power/instances.tsv
	@for file in report.json layout/final.def; do \
	  test -f $(SIGNED_PART)/$$file || { echo "FAIL power table on a bad input: $(SIGNED_PART)/$$file is missing"; exit 1; }; \
	  ln -s $(abspath $(SIGNED_PART))/$$file $(POWER_BAD)/irc_part/$$file; \
	done
	@status=0; $(call power_python,tables --lib $(POWER_LIB) --clock-ports $(POWER_CLOCK_PORTS) \
	  --signed-part $(POWER_BAD)/irc_part --tolerance $(POWER_TOLERANCE) --out $(POWER_BAD)/power_table.rst) \
	  > $(POWER_BAD)/check.log 2>&1 || status=$$?; \
	  line=$$(tail -n 1 $(POWER_BAD)/check.log); \
	  if [ $$status = 1 ] && [[ "$$line" == "FAIL power table: "*"instances.tsv, line 12: unparsed"* ]]; then \
	    echo "PASS power table on a bad input: the check rejects the cut table with"; \
	    echo "$$line"; \
	  else \
	    tail -n 20 $(POWER_BAD)/check.log; \
	    echo "FAIL power table on a bad input: exit status $$status, no FAIL line on line 12"; exit 1; \
	  fi

# FRAME AVERAGE
# The bench's workload on the routed netlists of the whole die, the top's
# with the partition's in its four instances, in the simulator with the kit's
# cell and SRAM models. A probe bound to the top's ports prints the clock
# period, each frame_sync and each line's first and last beat. One full run
# gives the figures, from which the idle, streaming and solving windows are
# placed, and one run for each window writes its activity and ends at its
# end. Each window's activity then gives the power of both levels at the
# typical corner with the signed-off parasitics. The netlists are read as
# they stand. Every run and session takes two threads, so make -j2 keeps to
# four.
#
# The bench's files come first in the list. A timescale directive carries on
# into the files that follow it, and the cell models' 10 ps precision would
# round the bench's clock to 8.70 ns.
POWER_FRAME := $(POWER_DIR)/frame
POWER_PROBE := $(POWER_DIR)/probe.sv
POWER_FILES := $(POWER_FRAME)/bench.f
POWER_BENCH := $(filter tb/%,$(file < tb/irc_tb.f))
POWER_NETLISTS := $(SIM_TOP_NETLIST) $(SIM_PART_NETLIST)
POWER_WINDOWS := idle stream solve
POWER_LEVELS := part top
# The idle window starts this many cycles after the first frame_sync, once
# the frame command has rotated the roles.
POWER_SETTLE := 16
# Share of a level's nets that a window's activity has to cover
POWER_LEAST_ANNOTATED := 0.99

# The product's frame: 60 Hz at 2,250 lines, the CTA-861 timing of 3840 x
# 2160, with 2,160 active lines of 480 beats on each stripe. The longest solve
# is 4 x 128 sweeps of about 300 cycles and eight walks of about 49,000 cycles
# together.
FRAME_RATE ?= 60
FRAME_LINES := 2250
FRAME_ACTIVE_LINES := 2160
LINE_BEATS := 480
SOLVE_SWEEP_CYCLES := 153600
SOLVE_WALK_CYCLES := 49000

define POWER_PROBE_TEXT
module power_probe (input wire clk, input wire frame_sync, input wire [3:0] tvalid);
  logic in_line = 1'b0;
  logic timed = 1'b0;
  int beats = 0;
  realtime previous = 0;
  realtime first = 0;
  realtime last = 0;

  always @(posedge frame_sync) $$display("PROBE frame_sync %0.3f", $$realtime);

  always @(posedge clk) begin
    if (previous > 0 && !timed) begin
      $$display("PROBE clock_period %0.3f", $$realtime - previous);
      timed = 1'b1;
    end
    previous = $$realtime;
    if (|tvalid) begin
      if (!in_line) first = $$realtime;
      in_line = 1'b1;
      beats++;
      last = $$realtime;
    end else if (in_line) begin
      $$display("PROBE line %0.3f %0.3f %0d", first, last, beats);
      in_line = 1'b0;
      beats = 0;
    end
  end
endmodule

bind irc_top power_probe u_power_probe (.clk(clk), .frame_sync(frame_sync),
  .tvalid({sin3_tvalid, sin2_tvalid, sin1_tvalid, sin0_tvalid}));
endef

# The folder is made in the same expansion as the file, since make expands the
# whole recipe before it runs the first line.
$(POWER_PROBE): checks/power.mk
	$(shell mkdir -p $(@D))$(file > $@,$(POWER_PROBE_TEXT))
	@echo "probe written to $@"

power_bench_args := +test=workload +period_ns=$(IR_CLOCK_NS)
power_bench_command = $(call simulate_check,$(POWER_FILES),irc_tb,$(power_bench_args))
# $(call power_window_command,SAIF,FROM_PS,TO_PS)
power_window_command = $(call simulate_check,$(POWER_FILES),irc_tb,$(power_bench_args) \
  $(call workload_window,$(1),irc_tb.dut,$(2),$(3)))

$(eval $(call analysis_stamp,$(POWER_FRAME)/bench.md5,$(POWER_BENCH) $(POWER_PROBE) checks/power.mk,$(POWER_NETLISTS),$(power_bench_command)))
$(POWER_FRAME)/run/bench.log: $(POWER_FRAME)/bench.md5
	rm -rf $(@D) && mkdir -p $(@D)
	@$(call file_list,$(POWER_FILES),$(POWER_BENCH) $(POWER_NETLISTS) $(SIM_MODELS) $(POWER_PROBE))
	@$(call run,bench,$@,$(power_bench_command))

$(POWER_FRAME)/windows.txt: $(POWER_FRAME)/run/bench.log checks/power_table.py
	@$(call power_python,windows --log $< --period $(IR_CLOCK_NS) --settle $(POWER_SETTLE) --out $@)

# The window's run ends on its time limit, so it counts as done once its
# activity is written, which the activity command then checks against the
# window and the run's log. The activity ends at the last event before the
# limit, so each window ends on a clock edge. Its bounds are not named start,
# which the run macro takes for its clock.
PARTS := u_part0 u_part1 u_part2 u_part3
POWER_SCOPES := top= $(foreach part,$(PARTS),$(part)=$(part))
POWER_WINDOW_SAIFS := $(foreach window,$(POWER_WINDOWS),$(POWER_FRAME)/$(window)/run/activity.saif)
POWER_WINDOW_FIGURES := $(foreach window,$(POWER_WINDOWS),$(POWER_FRAME)/$(window)/figures.txt)
$(foreach window,$(POWER_WINDOWS),$(eval $(call analysis_stamp,$(POWER_FRAME)/$(window).md5,$(POWER_FRAME)/windows.txt \
  $(POWER_BENCH) $(POWER_PROBE) checks/power.mk,$(POWER_NETLISTS),$(call power_window_command,$(window).saif,FROM,TO))))
$(POWER_WINDOW_SAIFS): $(POWER_FRAME)/%/run/activity.saif: $(POWER_FRAME)/%.md5
	rm -rf $(@D) && mkdir -p $(@D)
	@read from to cycles < <(awk -v name=$* '$$1 == "window" && $$2 == name { print $$3, $$4, $$5 }' $(POWER_FRAME)/windows.txt) || \
	  { echo "no $* window in $(POWER_FRAME)/windows.txt"; exit 1; }; \
	  echo "window $*: $$from to $$to ps, $$cycles cycles" && \
	  $(call run,$*,$(@D)/run.log,{ $(call power_window_command,$@,$$from,$$to) || test -s $@; })

$(POWER_WINDOW_FIGURES): $(POWER_FRAME)/%/figures.txt: $(POWER_FRAME)/%/run/activity.saif checks/power_table.py checks/analysis.py
	rm -rf $(@D)/activity
	@$(call power_python,activity --saif $< --windows $(POWER_FRAME)/windows.txt --window $* \
	  --log $(<D)/run.log --scopes $(POWER_SCOPES) --out $(@D)/activity) > $(@D)/activity.log || \
	  { cat $(@D)/activity.log; exit 1; }
	@mv $(@D)/activity/figures.txt $@

# POWER OF EACH WINDOW
power_tables = $(if $(filter part,$(2)),$(foreach part,$(PARTS),$(part) $(POWER_FRAME)/$(1)/activity/$(part).txt),\
  top $(POWER_FRAME)/$(1)/activity/top.txt)
power_session_command = DESIGN=$(if $(filter part,$(2)),irc_part,irc_top) STAGE_DIR=$(POWER_FRAME)/$(1)/$(2) \
  THREADS=$(ANALYSIS_THREADS) PART_VIEWS=$(PART_VIEWS) LEVEL=$(2) PART_ABSTRACT=$(ANALYSIS_ABSTRACT) \
  DEF=$(if $(filter part,$(2)),$(SIGNED_PART_DEF),$(SIGNED_TOP_DEF)) \
  SPEF=$(call signed_spef,typ,$(if $(filter part,$(2)),$(SIGNED_PART_SPEF),$(SIGNED_TOP_SPEF))) \
  SDC=$(call grade_sdc,$(if $(filter part,$(2)),irc_part,irc_top),func) LEAST_ANNOTATED=$(POWER_LEAST_ANNOTATED) \
  TABLES='$(call power_tables,$(1),$(2))' $(call power_grid,checks/power_window.tcl)
power_session_inputs = $(if $(filter part,$(1)),$(SIGNED_PART_DEF) $(call signed_spef,typ,$(SIGNED_PART_SPEF)) $(PART_SDC_ALL),\
  $(SIGNED_TOP_DEF) $(call signed_spef,typ,$(SIGNED_TOP_SPEF)) $(TOP_SDC_ALL) $(ANALYSIS_ABSTRACT))
power_session_total = $(POWER_FRAME)/$(1)/$(2)/$(if $(filter part,$(2)),u_part3,top)_total.txt

define power_session
$(call analysis_stamp,$(POWER_FRAME)/$(1)_$(2).md5,checks/power_window.tcl $(ANALYSIS_COMMON),$(call power_session_inputs,$(2)),$(call power_session_command,$(1),$(2)))
$(call power_session_total,$(1),$(2)): $(POWER_FRAME)/$(1)_$(2).md5 $(POWER_FRAME)/$(1)/figures.txt
	rm -rf $$(@D) && mkdir -p $$(@D)
	@$$(call run,$(1)-$(2),$$(@D)/power.log,$(call power_session_command,$(1),$(2)))
endef
$(foreach window,$(POWER_WINDOWS),$(foreach level,$(POWER_LEVELS),$(eval $(call power_session,$(window),$(level)))))

# FRAME REPORT
POWER_SESSION_TOTALS := $(foreach window,$(POWER_WINDOWS),$(foreach level,$(POWER_LEVELS),$(call power_session_total,$(window),$(level))))
frame_power_command = $(call power_python,frame --windows $(POWER_FRAME)/windows.txt --power $(POWER_FRAME) \
  --lib $(POWER_LIB) --clock-ports $(POWER_CLOCK_PORTS) --part-def $(SIGNED_PART_DEF) --top-def $(SIGNED_TOP_DEF) \
  --period $(IR_CLOCK_NS) --frame-rate $(FRAME_RATE) --lines $(FRAME_LINES) --active-lines $(FRAME_ACTIVE_LINES) \
  --line-beats $(LINE_BEATS) --sweep-cycles $(SOLVE_SWEEP_CYCLES) --walk-cycles $(SOLVE_WALK_CYCLES) \
  --tolerance $(POWER_TOLERANCE) \
  --out $(POWER_DIR)/frame_power.rst)

frame-power: $(POWER_DIR)/frame.passed
	@tail -n 1 $(POWER_DIR)/frame.log

$(POWER_DIR)/frame.passed: $(POWER_SESSION_TOTALS) $(POWER_WINDOW_FIGURES) checks/power_table.py checks/analysis.py
	@rm -f $@ $(POWER_DIR)/frame_power.rst
	@$(call run,frame-power,$(POWER_DIR)/frame.log,$(frame_power_command))
	@echo passed > $@
