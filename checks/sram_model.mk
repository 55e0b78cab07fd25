# SRAM MODELS
# The project's SRAM cores against the kit's, each built under the kit's
# macro files as they lie, on one seeded random stimulus of both SRAM kinds.
# The kit's build writes the reference dump. The project's must equal it bit
# for bit, and with a stuck cell planted it must differ only at that cell's
# bit while its port holds a read of the stuck word. Every run writes its own
# report, and the check writes one file whose first line is PASS or FAIL.
SRAM_MODEL := $(BUILD)/checks/sram_model
SRAM_MODEL_REPORT := $(BUILD)/checks/sram_model_check.txt
SRAM_MODEL_CYCLES ?= 1000000
SRAM_MODEL_SEED ?= 1
SRAM_MODEL_SECONDS := 300
SRAM_MODEL_VERILOG := $(KIT)/sg13g2_sram/verilog
SRAM_MODEL_MACROS := $(addprefix $(SRAM_MODEL_VERILOG)/,RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v)
SRAM_MODEL_KIT_CORES := $(addprefix $(SRAM_MODEL_VERILOG)/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
SRAM_MODEL_CORES := tb/sram/irc_sram_1p_core.sv tb/sram/irc_sram_2p_core.sv
SRAM_MODEL_BENCH := tb/irc_sram_fault_pkg.sv checks/sram_model_tb.sv

# Stuck cells of the three fault runs as PATH PORT WORD BIT VALUE, each on a
# hot word of the stimulus
SRAM_MODEL_STUCK_SP ?= u_sp A 300 45 1
SRAM_MODEL_STUCK_TP_A ?= u_blk.u_tp A 77 12 0
SRAM_MODEL_STUCK_TP_B ?= u_blk.u_tp B 511 31 1

# $(call sram_model_build,FOLDER,CORES): the bench on two build jobs. Both
# builds take the same options, and -Wno-fatal lets the kit's two-port core
# build with its width warning on P_ERROR_PATTERN.
sram_model_build = verilator --binary --timing -j 2 -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal \
  --Mdir $(1) -o sram_model_tb --top-module sram_model_tb $(SRAM_MODEL_MACROS) $(2) $(SRAM_MODEL_BENCH)

# The project's cores and the bench under every warning, but for file names,
# as the cores carry the kit's module names, and for the missing last newline
# of the kit's two-port macro file
sram_model_lint = verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-EOFNEWLINE --timing -DFUNCTIONAL \
  --timescale 1ns/1ps --top-module sram_model_tb $(SRAM_MODEL_MACROS) $(SRAM_MODEL_CORES) $(SRAM_MODEL_BENCH)

# $(call sram_model_run,FOLDER,NAME,BUILD,PLUSARGS,COMPARISON): one run into
# FOLDER/NAME.log and NAME.bin, judged into NAME.txt. A run that fails or
# ends early leaves its dump short or missing, which the report fails.
sram_model_run = rm -f $(1)/$(2).txt $(1)/$(2).bin && \
  ( $(call run,$(2),$(1)/$(2).log,timeout $(SRAM_MODEL_SECONDS) $(1)/$(3)/sram_model_tb \
    +cycles=$(SRAM_MODEL_CYCLES) +seed=$(SRAM_MODEL_SEED) +dump=$(1)/$(2).bin $(4)) ) || true; \
  python3 checks/sram_model.py --label $(2) --log $(1)/$(2).log --dump $(1)/$(2).bin --cycles $(SRAM_MODEL_CYCLES) \
    --seed $(SRAM_MODEL_SEED) --report $(1)/$(2).txt $(5) || true

# $(call sram_model_stuck,PATH PORT WORD BIT VALUE): the plusargs that plant a cell
sram_model_stuck = +fault_path=$(word 1,$(1)) +fault_port=$(word 2,$(1)) +fault_word=$(word 3,$(1)) \
  +fault_bit=$(word 4,$(1)) +fault_value=$(word 5,$(1))

# $(call sram_model_shown,PATH PORT WORD BIT VALUE): what the comparison expects of that cell
sram_model_shown = --stuck $(word 1,$(1)) $(word 2,$(1)) $(word 4,$(1)) $(word 5,$(1))

# $(call sram_model_stuck_run,NAME,CELL): a run of the project's cores with
# CELL planted, against the kit's dump
sram_model_stuck_run = $(call sram_model_run,$(SRAM_MODEL),$(1),project,$(call sram_model_stuck,$(2)), \
  --reference $(SRAM_MODEL)/kit.bin $(call sram_model_shown,$(2)))

SRAM_MODEL_RUNS := lint kit project stuck_sp stuck_tp_a stuck_tp_b

.PHONY: sram-model-check sram-model-check-planted sram-model-check-bad
sram-model-check:
	@rm -f $(SRAM_MODEL_REPORT) $(foreach name,$(SRAM_MODEL_RUNS),$(SRAM_MODEL)/$(name).txt)
	@mkdir -p $(SRAM_MODEL)
	@if $(sram_model_lint) > $(SRAM_MODEL)/lint.log 2>&1; then \
	    echo "PASS lint: project cores and bench without warnings" > $(SRAM_MODEL)/lint.txt; \
	  else { echo "FAIL lint: see $(SRAM_MODEL)/lint.log"; grep -E '^%' $(SRAM_MODEL)/lint.log | head -n 20; } \
	    > $(SRAM_MODEL)/lint.txt; fi
	@$(call run,build-kit,$(SRAM_MODEL)/build_kit.log,$(call sram_model_build,$(SRAM_MODEL)/kit,$(SRAM_MODEL_KIT_CORES)))
	@$(call run,build-project,$(SRAM_MODEL)/build_project.log,$(call sram_model_build,$(SRAM_MODEL)/project,$(SRAM_MODEL_CORES)))
	@$(call sram_model_run,$(SRAM_MODEL),kit,kit,,)
	@$(call sram_model_run,$(SRAM_MODEL),project,project,,--reference $(SRAM_MODEL)/kit.bin)
	@$(call sram_model_stuck_run,stuck_sp,$(SRAM_MODEL_STUCK_SP))
	@$(call sram_model_stuck_run,stuck_tp_a,$(SRAM_MODEL_STUCK_TP_A))
	@$(call sram_model_stuck_run,stuck_tp_b,$(SRAM_MODEL_STUCK_TP_B))
	@$(call verdict,$(SRAM_MODEL_REPORT),SRAM models: project cores equal to the kit's over $(SRAM_MODEL_CYCLES) cycles and three stuck cells,$(foreach name,$(SRAM_MODEL_RUNS),$(SRAM_MODEL)/$(name).txt))

# PLANTED DIFFERENCES
# Two runs that the comparison must fail, on the same stimulus: a copy of the
# project's two-port core whose port B write-through returns the word as it
# was before the write, and a stuck cell planted while the comparison expects
# none. sram-model-check-planted fails when the comparison works.
# sram-model-check-bad passes only when it fails with the kit's reference
# passing and each planted run failing on a first difference.
SRAM_MODEL_PLANTED := $(BUILD)/checks/sram_model_planted
SRAM_MODEL_PLANTED_REPORT := $(BUILD)/checks/sram_model_planted.txt
SRAM_MODEL_OLD_WORD := $(SRAM_MODEL_PLANTED)/irc_sram_2p_core.sv
SRAM_MODEL_PLANTED_RUNS := kit old_write_through unexpected_fault
sram_model_old_word_build = $(call sram_model_build,$(SRAM_MODEL_PLANTED)/old_word,tb/sram/irc_sram_1p_core.sv \
  $(SRAM_MODEL_OLD_WORD))
sram_model_unexpected_fault = $(call sram_model_stuck,$(SRAM_MODEL_STUCK_TP_B))
sram_model_planted_reference = --reference $(SRAM_MODEL_PLANTED)/kit.bin

sram-model-check-planted:
	@rm -f $(SRAM_MODEL_PLANTED_REPORT) $(foreach name,$(SRAM_MODEL_PLANTED_RUNS),$(SRAM_MODEL_PLANTED)/$(name).txt)
	@mkdir -p $(SRAM_MODEL_PLANTED)
	@sed 's/(b_read) b_read_data <= seen(b_fault, b_address, .*);/(b_read) b_read_data <= seen(b_fault, b_address, memory[b_address]);/' \
	  tb/sram/irc_sram_2p_core.sv > $(SRAM_MODEL_OLD_WORD)
	@if cmp -s tb/sram/irc_sram_2p_core.sv $(SRAM_MODEL_OLD_WORD); then echo "the copy of the two-port core is unchanged"; exit 1; fi
	@$(call run,build-kit,$(SRAM_MODEL_PLANTED)/build_kit.log,$(call sram_model_build,$(SRAM_MODEL_PLANTED)/kit,$(SRAM_MODEL_KIT_CORES)))
	@$(call run,build-project,$(SRAM_MODEL_PLANTED)/build_project.log,$(call sram_model_build,$(SRAM_MODEL_PLANTED)/project,$(SRAM_MODEL_CORES)))
	@$(call run,build-old-word,$(SRAM_MODEL_PLANTED)/build_old_word.log,$(sram_model_old_word_build))
	@$(call sram_model_run,$(SRAM_MODEL_PLANTED),kit,kit,,)
	@$(call sram_model_run,$(SRAM_MODEL_PLANTED),old_write_through,old_word,,$(sram_model_planted_reference))
	@$(call sram_model_run,$(SRAM_MODEL_PLANTED),unexpected_fault,project,$(sram_model_unexpected_fault),$(sram_model_planted_reference))
	@$(call verdict,$(SRAM_MODEL_PLANTED_REPORT),SRAM models on planted differences,$(foreach name,$(SRAM_MODEL_PLANTED_RUNS),$(SRAM_MODEL_PLANTED)/$(name).txt))

sram-model-check-bad:
	@status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory sram-model-check-planted || status=$$?; \
	  failed=""; \
	  grep -q '^PASS kit: ' $(SRAM_MODEL_PLANTED)/kit.txt 2>/dev/null || failed="$$failed kit"; \
	  for name in old_write_through unexpected_fault; do \
	    grep -q -E "^FAIL $$name: [0-9]+ of [0-9]+ samples differ from the kit's" $(SRAM_MODEL_PLANTED)/$$name.txt 2>/dev/null \
	      || failed="$$failed $$name"; \
	  done; \
	  if [ $$status != 0 ] && [ -z "$$failed" ]; then \
	    echo "PASS SRAM models on planted differences: the check fails both planted runs on a first difference"; \
	    sed -n '2,$$p' $(SRAM_MODEL_PLANTED_REPORT); \
	  else \
	    echo "FAIL SRAM models on planted differences: exit status $$status, not as expected:$$failed"; exit 1; \
	  fi
