# CORE RESET AGAINST A WAITING ACCESS
# The bench's run reset_handshake on the release 1.1 RTL and on the patched
# sources of ECO 1 and ECO 2, each with its own bench and cases, as the
# bench-kit check runs the bench. The release 1.1 RTL and ECO 1 return 0 for the
# 20 reads that rst_n meets in P4 or P5 (interface, Requests that meet), and
# ECO 2 fixes them. A run reads MISS when exactly those reads fail, PASS when
# every placed case passes and FAIL otherwise, and the check passes with a
# MISS for the first two and a PASS for ECO 2.
RESET_HANDSHAKE := $(BUILD)/checks/reset_handshake
RESET_HANDSHAKE_PLACED := 92
RESET_HANDSHAKE_MISSES := 20
RESET_HANDSHAKE_SECONDS := 300

.PHONY: reset-handshake reset-handshake-bad

# $(call handshake_list,SOURCES,LIST): the bench's file list with the RTL,
# bench and include folder of SOURCES, and the partition's RTL, which no
# patch changes, from the repository
handshake_list = while read -r line; do \
    case "$$line" in \
      rtl/*|tb/*) if [ -e $(1)/$$line ]; then echo $(1)/$$line; else echo $$line; fi ;; \
      +incdir+tb) echo +incdir+$(1)/tb ;; \
      *) echo "$$line" ;; \
    esac; \
  done < $(1)/tb/irc_tb.f > $(2)

# $(call handshake_run,NAME,SOURCES): the run into NAME.log, whose verdict
# is left to the log
handshake_run = $(call handshake_list,$(2),$(RESET_HANDSHAKE)/$(1).f) && \
  { timeout $(RESET_HANDSHAKE_SECONDS) $(call simulate,$(RESET_HANDSHAKE)/$(1).f,irc_tb,1) $(addprefix -v ,$(CELL_MODELS)) \
      --threads $(SIM_THREADS) +test=reset_handshake +period_ns=8.695 +cases=$(2)/tests/cases/ \
      > $(RESET_HANDSHAKE)/$(1).log 2>&1 || true; }

# The errors that the bench prints for a case come before its case line. A
# known miss is a read in P4 or P5 that ends with OKAY on time and returns 0,
# with no other error. An error ahead of a passing or unplaced case, or after
# the last case, belongs to no case and fails the run.
define handshake_awk
/^ERROR at / { pending++; if ($$0 !~ /: OKAY with 0x00000000, the register held 0x[0-9a-f]+$$/) odd = 1; next }
/^case P[1-5] pass: / { placed++; passed++; stray += pending; pending = 0; odd = 0; next }
/^case P[1-5] not placed: / { unplaced++; stray += pending; pending = 0; odd = 0; next }
/^case P[1-5] FAIL: / {
  placed++
  if ($$0 ~ /^case P[45] FAIL: (LIMITS|CFG) read, .*, OKAY with 0x00000000$$/ && !odd) reads++; else other++
  pending = 0; odd = 0; next
}
/^run reset_handshake: / { finished = 1 }
/^BENCH (PASS|FAIL)$$/ { bench = $$2 }
END {
  stray += pending
  counts = sprintf("%d of %d placed cases pass, %d not placed, %d reads met in P4 or P5 fail, %d other cases fail, %d errors outside the cases", \
                   passed, placed, unplaced, reads, other, stray)
  clean = finished && placed == placed_due && other == 0 && stray == 0
  if (!finished || bench == "") print "FAIL reset_handshake on " what ": the run did not finish, see " file
  else if (expected == "pass" && clean && reads == 0 && bench == "PASS") print "PASS reset_handshake on " what ": " counts
  else if (expected == "miss" && clean && reads == misses_due && bench == "FAIL") print "MISS reset_handshake on " what ": " counts ", known and fixed by ECO 2"
  else print "FAIL reset_handshake on " what ": " counts ", see " file
}
endef
export handshake_awk

# $(call handshake_verdict,NAME,WHAT,EXPECTED): one line from NAME.log into
# NAME.txt, EXPECTED being miss or pass
handshake_verdict = awk -v what='$(2)' -v expected=$(3) -v file=$(RESET_HANDSHAKE)/$(1).log \
  -v placed_due=$(RESET_HANDSHAKE_PLACED) -v misses_due=$(RESET_HANDSHAKE_MISSES) "$$handshake_awk" \
  $(RESET_HANDSHAKE)/$(1).log | tee $(RESET_HANDSHAKE)/$(1).txt

# RUNS
reset-handshake: $(ECO_RTL) $(ECO2_RTL)
	@rm -rf $(RESET_HANDSHAKE) && mkdir -p $(RESET_HANDSHAKE)
	@$(call handshake_run,release,.)
	@$(call handshake_run,eco,$(ECO_SRC))
	@$(call handshake_run,eco2,$(ECO2_SRC))
	@$(call handshake_verdict,release,the release 1.1 RTL,miss)
	@$(call handshake_verdict,eco,ECO 1,miss)
	@$(call handshake_verdict,eco2,ECO 2,pass)
	@if grep -q '^MISS ' $(RESET_HANDSHAKE)/release.txt && grep -q '^MISS ' $(RESET_HANDSHAKE)/eco.txt && \
	    grep -q '^PASS ' $(RESET_HANDSHAKE)/eco2.txt; then \
	  echo "PASS reset-handshake: ECO 2 passes, the release 1.1 RTL and ECO 1 miss the $(RESET_HANDSHAKE_MISSES) known reads"; \
	else echo "FAIL reset-handshake"; exit 1; fi

# BAD INPUT
# A copy of ECO 2's sources with the reset of the core half's read data put
# back, in one line. The target passes only when the check fails on that copy
# through the reads met in P4 or P5 and nothing else.
RESET_HANDSHAKE_BAD := $(RESET_HANDSHAKE)/bad

reset-handshake-bad: $(ECO2_RTL)
	@rm -rf $(RESET_HANDSHAKE_BAD) && mkdir -p $(RESET_HANDSHAKE)
	@cp -r $(ECO2_SRC) $(RESET_HANDSHAKE_BAD)
	@sed -i "s/^  always_ff @(posedge clk) begin/  always_ff @(posedge clk or negedge core_rst_n) if (!core_rst_n) core_rdata <= '0; else begin/" \
	  $(RESET_HANDSHAKE_BAD)/rtl/irc_ahb_regs.sv
	@[ "$$(grep -c 'if (!core_rst_n) core_rdata <= ' $(RESET_HANDSHAKE_BAD)/rtl/irc_ahb_regs.sv)" = 1 ] || \
	  { echo "reset-handshake-bad: the reset of core_rdata was not put back"; exit 1; }
	@$(call handshake_run,bad,$(RESET_HANDSHAKE_BAD))
	@$(call handshake_verdict,bad,ECO 2 with the read data reset,pass)
	@grep -q "^FAIL .* $(RESET_HANDSHAKE_MISSES) reads met in P4 or P5 fail, 0 other cases fail, 0 errors outside the cases" \
	  $(RESET_HANDSHAKE)/bad.txt && echo "reset-handshake fails on ECO 2 with the read data reset put back: pass"
