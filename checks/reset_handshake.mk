# CORE RESET AGAINST A WAITING ACCESS
# The bench's run reset_handshake on the RTL with the design's bench and
# cases, as the bench-kit check runs the bench. It places reads and writes of
# every core-domain register kind in P1 to P6 of rst_n (interface, Requests
# that meet) and the cases M1 to M5 of hresetn with rst_n and of the hresetn
# low time. A run passes when every placed case passes. Its failing memory
# tests need the project's SRAM cores in place of the kit's.
RESET_HANDSHAKE := $(BUILD)/checks/reset_handshake
RESET_HANDSHAKE_PLACED := 166
RESET_HANDSHAKE_MEETS := 17
# Reads met in P4 or P5, and those of them whose word has a bit of 27:16 set
RESET_HANDSHAKE_READS := 42
RESET_HANDSHAKE_HIGH_READS := 18
RESET_HANDSHAKE_SECONDS := 300

.PHONY: reset-handshake reset-handshake-bad reset-handshake-gates reset-handshake-gates-bad

# $(call handshake_list,SOURCES,LIST,CORES): the bench's file list with the
# RTL, bench and include folder of SOURCES, and the partition's RTL, which no
# patch changes, from the repository. CORES is a folder of SRAM cores that
# take the place of the kit's, or empty.
handshake_list = while read -r line; do \
    case "$$line" in \
      rtl/*|tb/*) if [ -e $(1)/$$line ]; then echo $(1)/$$line; else echo $$line; fi ;; \
      +incdir+tb) echo +incdir+$(1)/tb ;; \
      *RM_IHPSG13_1P_core_behavioral_bm_bist.v) echo $(if $(3),$(3)/irc_sram_1p_core.sv,"$$line") ;; \
      *RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) echo $(if $(3),$(3)/irc_sram_2p_core.sv,"$$line") ;; \
      *) echo "$$line" ;; \
    esac; \
  done < $(1)/tb/irc_tb.f > $(2)

# $(call handshake_run,NAME,SOURCES,CORES): the run into NAME.log, whose
# verdict is left to the log
handshake_run = $(call handshake_list,$(2),$(RESET_HANDSHAKE)/$(1).f,$(3)) && \
  { timeout $(RESET_HANDSHAKE_SECONDS) $(call simulate,$(RESET_HANDSHAKE)/$(1).f,irc_tb,1) $(addprefix -v ,$(CELL_MODELS)) \
      --threads $(SIM_THREADS) +test=reset_handshake +period_ns=8.695 +cases=$(2)/tests/cases/ \
      > $(RESET_HANDSHAKE)/$(1).log 2>&1 || true; }

# The errors that the bench prints for a case come before its case line. A
# failing read met in P4 or P5 is one that ends with OKAY on time and whose
# only error is its word; a known miss returns 0. An error ahead of a passing
# or unplaced case, or after the last case, belongs to no case and fails the
# run.
define handshake_awk
/^ERROR at / { pending++; if ($$0 !~ /: OKAY with 0x[0-9a-f]+, the register held 0x[0-9a-f]+$$/) odd = 1; next }
/^case P[1-6] pass: / { placed++; passed++; stray += pending; pending = 0; odd = 0; next }
/^case P[1-6] not placed: / { unplaced++; stray += pending; pending = 0; odd = 0; next }
/^case P[1-6] FAIL: / {
  placed++
  if ($$0 ~ /^case P[45] FAIL: [A-Z_]+ read, .*, OKAY with 0x[0-9a-f]+$$/ && pending > 0 && !odd) {
    reads++
    if ($$0 ~ /OKAY with 0x00000000$$/) zeros++
  } else other++
  pending = 0; odd = 0; next
}
/^case M[1-5] pass: / { meets++; meets_passed++; stray += pending; pending = 0; odd = 0; next }
/^case M[1-5] FAIL: / { meets++; other++; pending = 0; odd = 0; next }
/^run reset_handshake: / { finished = 1 }
/^BENCH (PASS|FAIL)$$/ { bench = $$2 }
END {
  stray += pending
  counts = sprintf("%d of %d placed cases pass, %d not placed", passed, placed, unplaced)
  if (meets_due > 0 || meets > 0) counts = counts sprintf(", %d of %d cases of hresetn with rst_n pass", meets_passed, meets)
  counts = counts sprintf(", %d reads met in P4 or P5 fail, %d of them with 0, %d other cases fail, %d errors outside the cases", \
                          reads, zeros, other, stray)
  clean = finished && placed == placed_due && meets == meets_due && other == 0 && stray == 0
  if (!finished || bench == "") print "FAIL reset_handshake on " what ": the run did not finish, see " file
  else if (expected == "pass" && clean && reads == 0 && bench == "PASS") print "PASS reset_handshake on " what ": " counts
  else print "FAIL reset_handshake on " what ": " counts ", see " file
}
endef
export handshake_awk

# $(call handshake_verdict,NAME,WHAT,EXPECTED,PLACED,MEETS): one line from
# NAME.log into NAME.txt, EXPECTED being pass, with the placed cases
# and the cases of hresetn with rst_n that the run's bench is due to print
handshake_verdict = awk -v what='$(2)' -v expected=$(3) -v file=$(RESET_HANDSHAKE)/$(1).log \
  -v placed_due=$(4) -v meets_due=$(5) "$$handshake_awk" \
  $(RESET_HANDSHAKE)/$(1).log | tee $(RESET_HANDSHAKE)/$(1).txt

# RUNS
# The sources are the bench's copy, which holds no RTL, so the list takes the
# repository's.
reset-handshake: $(BENCH_SRC)/tb/irc_tb.sv
	@mkdir -p $(RESET_HANDSHAKE) && rm -f $(RESET_HANDSHAKE)/rtl.*
	@$(call handshake_run,rtl,$(BENCH_SRC),$(BENCH_SRC)/tb/sram)
	@$(call handshake_verdict,rtl,the RTL,pass,$(RESET_HANDSHAKE_PLACED),$(RESET_HANDSHAKE_MEETS))
	@grep -q '^PASS ' $(RESET_HANDSHAKE)/rtl.txt

# BAD INPUTS
# Two copies of the sources, one with the reset of the core half's read
# data put back and one with it on bits 27:16 alone, each in one line. The
# target passes only when the check fails on each copy through the reads met
# in P4 or P5 and nothing else: all 42 with 0 on the first, and on the second
# the 18 whose word has a bit of 27:16 set, none of them with 0.
RESET_HANDSHAKE_BAD := $(RESET_HANDSHAKE)/bad
RESET_HANDSHAKE_HIGH := $(RESET_HANDSHAKE)/bad_high

# $(call handshake_bad,FOLDER,RESET): a copy of the sources with RESET, the
# statement of a reset branch, in front of the process of the read data
handshake_bad = rm -rf $(1) && cp -r $(BENCH_SRC) $(1) && cp -r rtl $(1)/ && \
  sed -i "s/^  always_ff @(posedge clk) begin/  always_ff @(posedge clk or negedge core_rst_n) if (!core_rst_n) $(2) else begin/" \
    $(1)/rtl/irc_ahb_regs.sv && \
  { [ "$$(grep -c -F "if (!core_rst_n) $(2) else begin" $(1)/rtl/irc_ahb_regs.sv)" = 1 ] || \
    { echo "reset-handshake-bad: the reset of core_rdata was not put back in $(1)"; exit 1; }; }

reset-handshake-bad: $(BENCH_SRC)/tb/irc_tb.sv
	@mkdir -p $(RESET_HANDSHAKE)
	@$(call handshake_bad,$(RESET_HANDSHAKE_BAD),core_rdata <= '0;)
	@$(call handshake_bad,$(RESET_HANDSHAKE_HIGH),core_rdata[27:16] <= '0;)
	@$(call handshake_run,bad,$(RESET_HANDSHAKE_BAD),$(RESET_HANDSHAKE_BAD)/tb/sram)
	@$(call handshake_run,bad_high,$(RESET_HANDSHAKE_HIGH),$(RESET_HANDSHAKE_HIGH)/tb/sram)
	@$(call handshake_verdict,bad,the RTL with the read data reset,pass,$(RESET_HANDSHAKE_PLACED),$(RESET_HANDSHAKE_MEETS))
	@$(call handshake_verdict,bad_high,the RTL with bits 27:16 of the read data reset,pass,$(RESET_HANDSHAKE_PLACED),$(RESET_HANDSHAKE_MEETS))
	@grep -q "^FAIL .* $(RESET_HANDSHAKE_READS) reads met in P4 or P5 fail, $(RESET_HANDSHAKE_READS) of them with 0, 0 other cases fail, 0 errors outside the cases" \
	  $(RESET_HANDSHAKE)/bad.txt && \
	grep -q "^FAIL .* $(RESET_HANDSHAKE_HIGH_READS) reads met in P4 or P5 fail, 0 of them with 0, 0 other cases fail, 0 errors outside the cases" \
	  $(RESET_HANDSHAKE)/bad_high.txt && \
	echo "reset-handshake fails on the RTL with the read data reset put back, on all bits and on bits 27:16: pass"

# ON THE ROUTED NETLISTS
# The run on the netlists of the routed top and partition of the simulation
# checks, with the kit's cell models and the project's SRAM cores, from X and
# without timing. Its verdict reads as on the RTL.
RESET_HANDSHAKE_TOP_NETLIST ?= $(SIM_TOP_NETLIST)
RESET_HANDSHAKE_PART_NETLIST ?= $(SIM_PART_NETLIST)

# $(call handshake_gates_run,NAME,TOP_NETLIST): the netlists, then the bench's
# file list without the RTL, and the run into NAME.log
handshake_gates_run = { printf '%s\n' $(2) $(RESET_HANDSHAKE_PART_NETLIST); \
  while read -r line; do \
    case "$$line" in \
      rtl/*) ;; \
      tb/*) echo $(BENCH_SRC)/$$line ;; \
      +incdir+tb) echo +incdir+$(BENCH_SRC)/tb ;; \
      *RM_IHPSG13_1P_core_behavioral_bm_bist.v) echo $(BENCH_SRC)/tb/sram/irc_sram_1p_core.sv ;; \
      *RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) echo $(BENCH_SRC)/tb/sram/irc_sram_2p_core.sv ;; \
      *) echo "$$line" ;; \
    esac; \
  done < $(BENCH_SRC)/tb/irc_tb.f; } > $(RESET_HANDSHAKE)/$(1).f && \
  ( $(call run,$(1),$(RESET_HANDSHAKE)/$(1).log,$(call simulate_check,$(RESET_HANDSHAKE)/$(1).f,irc_tb,$(addprefix -v ,$(CELL_MODELS)) \
      +test=reset_handshake +period_ns=8.695 +cases=$(BENCH_SRC)/tests/cases/)) ) || true

handshake_netlists = for netlist in $(1) $(RESET_HANDSHAKE_PART_NETLIST); do \
    [ -s $$netlist ] || { echo "FAIL reset_handshake on the routed netlists: no $$netlist"; exit 1; }; \
  done

reset-handshake-gates: $(BENCH_SRC)/tb/irc_tb.sv $(RESET_HANDSHAKE_TOP_NETLIST) $(RESET_HANDSHAKE_PART_NETLIST)
	@$(call handshake_netlists,$(RESET_HANDSHAKE_TOP_NETLIST))
	@mkdir -p $(RESET_HANDSHAKE) && rm -f $(RESET_HANDSHAKE)/gates.*
	@$(call handshake_gates_run,gates,$(RESET_HANDSHAKE_TOP_NETLIST))
	@$(call handshake_verdict,gates,the routed netlists,pass,$(RESET_HANDSHAKE_PLACED),$(RESET_HANDSHAKE_MEETS))
	@grep -q '^PASS ' $(RESET_HANDSHAKE)/gates.txt

# A copy of the top's netlist whose 28 flops of the read data take their reset
# pins from the net of the core half's acknowledge flop, the synchronized core
# reset, in place of the tie cells that hold them high (each its own, named
# after its flop, which the pattern leaves out). The target
# passes only when the check fails there through the 42 reads met in P4 or P5
# and nothing else.
RESET_HANDSHAKE_GATES_BAD := $(RESET_HANDSHAKE)/gates_bad.v

reset-handshake-gates-bad: $(BENCH_SRC)/tb/irc_tb.sv $(RESET_HANDSHAKE_TOP_NETLIST) $(RESET_HANDSHAKE_PART_NETLIST)
	@$(call handshake_netlists,$(RESET_HANDSHAKE_TOP_NETLIST))
	@mkdir -p $(RESET_HANDSHAKE) && rm -f $(RESET_HANDSHAKE)/gates_bad.*
	@net=$$(awk '/^ sg13g2_[a-z0-9_]+ \\u_ahb_regs\.core_ack\$$/ { flop = 1 } \
	    flop && /\.RESET_B\(/ { sub(/.*\.RESET_B\(/, ""); sub(/\).*/, ""); print; exit }' $(RESET_HANDSHAKE_TOP_NETLIST)); \
	  awk -v net="$$net" '/^ sg13g2_s?df[a-z0-9_]+ \\u_ahb_regs\.core_rdata\[/ { flop = 1 } \
	    flop && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(" net ")"); flop = 0; moved++ } { print } \
	    END { if (moved != 28 || net == "") exit 1 }' $(RESET_HANDSHAKE_TOP_NETLIST) > $(RESET_HANDSHAKE_GATES_BAD) || \
	  { echo "reset-handshake-gates-bad: the reset pins of core_rdata were not moved to the core reset"; exit 1; }
	@$(call handshake_gates_run,gates_bad,$(RESET_HANDSHAKE_GATES_BAD))
	@$(call handshake_verdict,gates_bad,the routed netlists with the read data reset,pass,$(RESET_HANDSHAKE_PLACED),$(RESET_HANDSHAKE_MEETS))
	@grep -q "^FAIL .* $(RESET_HANDSHAKE_READS) reads met in P4 or P5 fail, $(RESET_HANDSHAKE_READS) of them with 0, 0 other cases fail, 0 errors outside the cases" \
	  $(RESET_HANDSHAKE)/gates_bad.txt && \
	echo "reset-handshake-gates fails on the routed netlist with the read data reset put back: pass"
