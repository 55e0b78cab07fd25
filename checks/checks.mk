# SIMULATION CHECKS
# Reset from X, scan shift and the memory test, each on the netlists of the
# routed layouts. Every run writes its own report, and each check writes one
# file whose first line is PASS or FAIL and fails when it is not PASS. A run
# that ends without its report fails. The ARGS variables pass plusargs to
# every run of a check, such as the faults that the benches can plant.
SIM_CHECKS := $(BUILD)/checks
SIM_PART_DEF ?= $(PART)/final.def
SIM_TOP_DEF ?= $(TOP)/final.def
SIM_PART_ABSTRACT ?= $(PART_VIEWS)/irc_part.lef
SCAN_PART_REPORT ?= $(PART)/stitch/stitch.txt
SCAN_TOP_REPORT ?= $(TOP)/place_timing.txt
RESET_CHECK_ARGS ?=
SCAN_CHECK_ARGS ?=
MARCH_CHECK_ARGS ?=

SIM_RTL := $(PART_RTL) $(filter-out $(PART_RTL),$(TOP_RTL))
SIM_PART_NETLIST := $(SIM_CHECKS)/netlist/irc_part.v
SIM_TOP_NETLIST := $(SIM_CHECKS)/netlist/irc_top.v
SIM_MODELS := $(addprefix $(KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
  $(addprefix $(KIT)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)

.PHONY: reset-check scan-check march-check march-check-ahb sim-checks
sim-checks: reset-check scan-check march-check march-check-ahb

# $(call file_list,LIST,FILES)
file_list = mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1)

# $(call sim_run,NAME,FOLDER,FILES,TOP,ARGUMENTS): one run into FOLDER/NAME.log
# with its report in FOLDER/NAME.txt. A failed run shows the end of its log
# and leaves the verdict to the report.
sim_run = rm -f $(2)/$(1).txt && $(call file_list,$(2)/$(1).f,$(3)) && \
  ( $(call run,$(1),$(2)/$(1).log,$(call simulate_check,$(2)/$(1).f,$(4),+report=$(2)/$(1).txt $(5))) ) || true

# $(call verdict,REPORT,TITLE,PARTS): one line over the runs' reports, then
# the reports. A report that is missing or holds no single PASS or FAIL line
# fails.
verdict = failed=0; body=$$(mktemp); \
  for part in $(3); do \
    lines=$$(grep -E -c '^(PASS|FAIL) ' $$part 2>/dev/null || true); \
    if [ "$$lines" != 1 ] || ! grep -q -E '^PASS ' $$part; then failed=$$((failed + 1)); fi; \
    if [ -f $$part ]; then cat $$part >> $$body; else echo "FAIL $$part: no report" >> $$body; fi; \
  done; \
  { if [ $$failed = 0 ]; then echo "PASS $(2)"; else echo "FAIL $(2): $$failed of $(words $(3)) runs failed"; fi; \
    cat $$body; } > $(1); rm -f $$body; \
  head -n 1 $(1); [ $$failed = 0 ]

# NETLISTS OF THE LAYOUTS
# Written from the DEF that sign-off reads, the top with the partition's
# abstract.
part_netlist_command = $(call export_netlist,$(SIM_PART_DEF),$(SIM_PART_NETLIST),)
top_netlist_command = $(call export_netlist,$(SIM_TOP_DEF),$(SIM_TOP_NETLIST),$(SIM_PART_ABSTRACT))
$(eval $(call stamp,$(SIM_CHECKS)/netlist/irc_part.md5,$(SIM_PART_DEF) checks/netlist.tcl flow/views.tcl tools/tools.mk,$(part_netlist_command)))
$(eval $(call stamp,$(SIM_CHECKS)/netlist/irc_top.md5,$(SIM_TOP_DEF) $(SIM_PART_ABSTRACT) checks/netlist.tcl flow/views.tcl tools/tools.mk,$(top_netlist_command)))
$(SIM_PART_NETLIST): $(SIM_CHECKS)/netlist/irc_part.md5
	@$(call run,netlist-part,$(SIM_CHECKS)/netlist/irc_part.log,$(part_netlist_command))
$(SIM_TOP_NETLIST): $(SIM_CHECKS)/netlist/irc_top.md5
	@$(call run,netlist-top,$(SIM_CHECKS)/netlist/irc_top.log,$(top_netlist_command))

# RESET FROM X
# The RTL and the top's netlist with the four partitions, all resets asserted
# and released, and every output watched for unknown bits.
reset-check: $(SIM_TOP_NETLIST) $(SIM_PART_NETLIST)
	@$(call sim_run,rtl,$(SIM_CHECKS)/reset,$(SIM_RTL) $(SIM_MODELS) checks/reset_x_tb.sv,reset_x_tb,+label=rtl $(RESET_CHECK_ARGS))
	@$(call sim_run,netlist,$(SIM_CHECKS)/reset,$(SIM_TOP_NETLIST) $(SIM_PART_NETLIST) $(SIM_MODELS) checks/reset_x_tb.sv,reset_x_tb,+label=netlist $(RESET_CHECK_ARGS))
	@$(call verdict,$(SIM_CHECKS)/reset_check.txt,reset check: RTL and netlist of irc_top,$(SIM_CHECKS)/reset/rtl.txt $(SIM_CHECKS)/reset/netlist.txt)

# SCAN SHIFT
# Every chain of the partition alone and of the top with its partitions,
# measured against the stitching reports: the partition's gives chains 0 to
# 15, each partition's share of the top's 0 to 63, and the top's own report
# chains 64 to 68. The lengths are read again at every run, since the reports
# may be named on the command line. Chain -1 gives the scan flops of the
# netlists, which the chains together must hold. The spare flops (spare_*),
# held in reset on their tie cells, are on no chain and are not counted.
scan-check: $(SIM_TOP_NETLIST) $(SIM_PART_NETLIST) $(SCAN_PART_REPORT) $(SCAN_TOP_REPORT)
	@mkdir -p $(SIM_CHECKS)/scan
	@awk '$$1 == "chain" { print $$2, $$3 }' $(SCAN_PART_REPORT) > $(SIM_CHECKS)/scan/part_lengths.txt
	@for part in 0 1 2 3; do awk -v part=$$part '$$1 == "chain" { print 16 * part + $$2, $$3 }' $(SCAN_PART_REPORT); done \
	  > $(SIM_CHECKS)/scan/top_lengths.txt
	@awk '$$1 == "scan" && $$2 == "chain" { print $$3, $$4 }' $(SCAN_TOP_REPORT) >> $(SIM_CHECKS)/scan/top_lengths.txt
	@part_flops=$$(grep -E '^ *sg13g2_sdf' $(SIM_PART_NETLIST) | grep -c -v -E '^ *sg13g2_sdf\w* +spare_'); \
	  top_flops=$$(grep -E '^ *sg13g2_sdf' $(SIM_TOP_NETLIST) | grep -c -v -E '^ *sg13g2_sdf\w* +spare_'); \
	  echo "-1 $$part_flops" >> $(SIM_CHECKS)/scan/part_lengths.txt; \
	  echo "-1 $$((4 * part_flops + top_flops))" >> $(SIM_CHECKS)/scan/top_lengths.txt
	@$(call sim_run,part,$(SIM_CHECKS)/scan,$(SIM_PART_NETLIST) $(SIM_MODELS) checks/scan_tb.sv,scan_tb,+lengths=$(SIM_CHECKS)/scan/part_lengths.txt $(SCAN_CHECK_ARGS))
	@$(call sim_run,top,$(SIM_CHECKS)/scan,$(SIM_TOP_NETLIST) $(SIM_PART_NETLIST) $(SIM_MODELS) checks/scan_tb.sv,scan_tb,+define+SCAN_TOP +lengths=$(SIM_CHECKS)/scan/top_lengths.txt $(SCAN_CHECK_ARGS))
	@$(call verdict,$(SIM_CHECKS)/scan_check.txt,scan check: 16 chains of irc_part and 69 of irc_top,$(SIM_CHECKS)/scan/part.txt $(SIM_CHECKS)/scan/top.txt)

# MEMORY TEST
# The top's netlist with the partitions at the real clock periods, started and
# read through the TAP. One run is fault-free and three each hold one stuck
# cell, read through a single-port SRAM and through port A and port B of a
# two-port SRAM, in three partitions. A stuck-cell run passes only with done
# and the fail flag that its EXPECT variable names, and no other.
MARCH_STUCK_1P ?= +stuck=2 +stuck_port=A +stuck_word=300 +stuck_bit=45 +stuck_value=1
MARCH_EXPECT_1P ?= 2
MARCH_STUCK_2P_A ?= +stuck=13 +stuck_port=A +stuck_word=77 +stuck_bit=12 +stuck_value=0
MARCH_EXPECT_2P_A ?= 13
MARCH_STUCK_2P_B ?= +stuck=19 +stuck_port=B +stuck_word=511 +stuck_bit=31 +stuck_value=1
MARCH_EXPECT_2P_B ?= 19
# How the runs start the test and read its result, for the verdict line
MARCH_START ?= through the TAP

# $(call march_run,NAME,ARGUMENTS)
march_run = $(call sim_run,$(1),$(SIM_CHECKS)/march,$(SIM_TOP_NETLIST) $(SIM_PART_NETLIST) $(SIM_MODELS) \
  checks/march_tb.sv,march_tb,+label=$(1) $(2) $(MARCH_CHECK_ARGS))
MARCH_RUNS := netlist stuck_1p stuck_2p_a stuck_2p_b

march-check: $(SIM_TOP_NETLIST) $(SIM_PART_NETLIST)
	@$(call march_run,netlist,)
	@$(call march_run,stuck_1p,$(MARCH_STUCK_1P) +expect_flag=$(MARCH_EXPECT_1P))
	@$(call march_run,stuck_2p_a,$(MARCH_STUCK_2P_A) +expect_flag=$(MARCH_EXPECT_2P_A))
	@$(call march_run,stuck_2p_b,$(MARCH_STUCK_2P_B) +expect_flag=$(MARCH_EXPECT_2P_B))
	@$(call verdict,$(SIM_CHECKS)/march_check.txt,march check: fault-free and three stuck-cell runs $(MARCH_START) on the netlist of irc_top,$(foreach name,$(MARCH_RUNS),$(SIM_CHECKS)/march/$(name).txt))

# The same runs with the test started by a write of 1 to BIST_START and read
# back over AHB-Lite, on netlists of their own.
march-check-ahb:
	@$(MAKE) --no-print-directory march-check SIM_CHECKS=$(BUILD)/checks_ahb MARCH_CHECK_ARGS=+start=ahb \
	  MARCH_START='started and read over AHB-Lite'

# FLOORPLAN TARGETS
# The routed layouts of both levels against the plan's outline, macro, pin and
# utilization targets.
.PHONY: floorplan-check
floorplan-check: $(SIM_PART_DEF) $(SIM_TOP_DEF)
	@mkdir -p $(SIM_CHECKS)
	@{ python3 checks/floorplan.py part $(SIM_PART_DEF) && python3 checks/floorplan.py top $(SIM_TOP_DEF); } \
	  | tee $(SIM_CHECKS)/floorplan_check.txt

# BENCH ON THE KIT'S SRAM CORES
# The design's bench through its copy of tb/irc_tb.f, which names the kit's
# behavioral SRAM cores, in the simulator at the nominal clk period. The runs
# that plant a stuck cell need the project's cores: bist_fail, bist_ahb, and
# overrun, rst_core and rst_ahb, whose cases of FLAGS[1] plant one, are left
# out. A run passes only when its last line is BENCH PASS.
BENCH_KIT := $(BUILD)/checks/bench_kit
BENCH_KIT_RUNS := workload image partial edges sizes gaps bist

.PHONY: bench-kit
bench-kit: $(BENCH_SRC)/tb/irc_tb.sv
	@mkdir -p $(BENCH_KIT)
	@$(call handshake_list,$(BENCH_SRC),$(BENCH_KIT)/bench.f,)
	@failed=0; for run in $(BENCH_KIT_RUNS); do \
	  log=$(BENCH_KIT)/$$run.log; \
	  if timeout $(SIM_SECONDS) $(call simulate,$(BENCH_KIT)/bench.f,irc_tb,1) $(addprefix -v ,$(CELL_MODELS)) \
	       --threads $(SIM_THREADS) +test=$$run +period_ns=8.695 +cases=$(BENCH_SRC)/tests/cases/ > $$log 2>&1 && \
	     [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "PASS $$run"; \
	  else echo "FAIL $$run, see $$log"; tail -n 5 $$log; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed = 0 ]; then echo "PASS bench on the kit's SRAM cores: $(words $(BENCH_KIT_RUNS)) runs"; \
	else echo "FAIL bench on the kit's SRAM cores: $$failed runs"; exit 1; fi
