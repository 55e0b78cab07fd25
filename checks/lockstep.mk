# GATED PARTITION IN LOCKSTEP WITH RELEASE 1.4
# The clock gates of release 1.5 keep the partition's function at its ports,
# which the equivalence check cannot show, as the gated registers differ from
# release 1.4's in cycles that nothing reads and the read_issued flags have no
# partner there. The bench runs the partition's RTL and release 1.4's, taken
# from git with each module and the package renamed, side by side on one
# random stimulus, with the kit's SRAM models and clock gate cell. It compares
# every output of both in every cycle, between the edges. A run passes with no
# mismatch and a stimulus that reached each unit that the bench lists, and one
# that ends without its report fails. The check writes one file whose first
# line is PASS or FAIL with the cycles compared and the mismatches.
# From release 1.6 the accumulator's update slots signal frame_done up to
# five cycles later and add the segments of short lines that release 1.4
# lost, so the partition no longer runs in lockstep with release 1.4 (FAIL
# with every run, lockstep-16 in runs/runs.rst). The target stays for the RTL
# of release 1.5 (commit 168266b) and is not part of make signoff.
LOCKSTEP := $(BUILD)/checks/lockstep
LOCKSTEP_REPORT := $(LOCKSTEP)/report.txt
LOCKSTEP_RELEASE := 4266817
# The bench takes part_id from the seed, so that each start meets each value.
# The runs of LOCKSTEP_SEEDS start with every register at X, and those of
# LOCKSTEP_ZERO_SEEDS at 0, as a two-state simulation does. Only the second
# shows a gate that stays shut through the reset at time zero, which has no
# falling edge, while X on a gate's latch clocks its registers in the first.
LOCKSTEP_SEEDS := 1 2 3 4 5 6 7 8
LOCKSTEP_ZERO_SEEDS := 9 10 11 12
LOCKSTEP_CYCLES := 400000
LOCKSTEP_THREADS := 3
LOCKSTEP_SECONDS := 300
LOCKSTEP_MODULES := $(basename $(notdir $(PART_RTL)))
LOCKSTEP_SRAMS := $(addprefix $(KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

.PHONY: gating-lockstep gating-lockstep-bad

# $(call lockstep_fail,REPORT,REASON): a report that holds only the reason, and a stop
lockstep_fail = { echo "FAIL gating-lockstep: $(2)" | tee $(1); exit 1; }

# $(call lockstep_release,FOLDER,REPORT): release 1.4's partition RTL in
# FOLDER/ref with _release after each module and package name. A name of the
# new RTL left in it fails, as the two sides would then share a module.
lockstep_release = rm -rf $(1)/ref && mkdir -p $(1)/ref && \
  { command -v git > /dev/null || $(call lockstep_fail,$(2),git is not on the path); } && \
  { git rev-parse -q --verify '$(LOCKSTEP_RELEASE)^{commit}' > /dev/null || \
    $(call lockstep_fail,$(2),no commit $(LOCKSTEP_RELEASE) of release 1.4 in this repository); } && \
  for file in $(PART_RTL); do \
    git show $(LOCKSTEP_RELEASE):$$file > $(1)/ref/$$(basename $$file).orig || \
      $(call lockstep_fail,$(2),no $$file in commit $(LOCKSTEP_RELEASE)); \
    sed -E 's/\b($(subst $(space),|,$(LOCKSTEP_MODULES)))\b/\1_release/g' $(1)/ref/$$(basename $$file).orig \
      > $(1)/ref/$$(basename $$file); \
  done && \
  { ! grep -n -w -E '$(subst $(space),|,$(LOCKSTEP_MODULES))' $(1)/ref/*.sv || \
    $(call lockstep_fail,$(2),a module name of the new RTL is left in $(1)/ref); }

# $(call lockstep_list,FOLDER,SOURCES): the file list, the gated SOURCES first
lockstep_list = printf '%s\n' $(LOCKSTEP_SRAMS) $(2) $(addprefix $(1)/ref/,$(notdir $(PART_RTL))) \
  checks/lockstep_tb.sv > $(1)/lockstep.f

# $(call lockstep_run,FOLDER,SEED,ARGUMENTS): one run into FOLDER/run_SEED.log,
# whose report is FOLDER/run_SEED.txt and exit status FOLDER/run_SEED.status
lockstep_run = rm -f $(1)/run_$(2).*; start=$$(date +%s%N); status=0; \
  timeout $(LOCKSTEP_SECONDS) $(call simulate_pinned,$(1)/lockstep.f,lockstep_tb,$(2),$(LOCKSTEP_THREADS), \
    $(3) +seed=$(2) +cycles=$(LOCKSTEP_CYCLES) +report=$(1)/run_$(2).txt) > $(1)/run_$(2).log 2>&1 || status=$$?; \
  echo $$status > $(1)/run_$(2).status; \
  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  printf '%-12s %d.%03d s  %s\n' run-$(2) $$((ms / 1000)) $$((ms % 1000)) \
    "$$(head -n 1 $(1)/run_$(2).txt 2>/dev/null || echo "no report, exit status $$(cat $(1)/run_$(2).status)")" | \
    tee -a $(1)/runtime.txt

# $(call lockstep_verdict,FOLDER,TITLE): FOLDER/report.txt from the runs. A
# run finishes when the simulator exits 0 and its report opens with its seed,
# the start it was given and at least the cycles asked for. The first line is
# PASS when every run finishes and passes, and FAIL otherwise.
lockstep_verdict = pattern='^(PASS|FAIL) seed ([0-9]+) part_id [0-3], registers from ([0X]): ([0-9]+) cycles compared, ([0-9]+) mismatches'; \
  body=$$(mktemp); runs=0; passed=0; unfinished=0; cycles=0; mismatches=0; \
  for seed in $(LOCKSTEP_SEEDS) $(LOCKSTEP_ZERO_SEEDS); do \
    runs=$$((runs + 1)); report=$(1)/run_$$seed.txt; registers=X; \
    if [[ " $(LOCKSTEP_ZERO_SEEDS) " == *" $$seed "* ]]; then registers=0; fi; \
    status=$$(cat $(1)/run_$$seed.status 2>/dev/null || echo none); line=$$(head -n 1 $$report 2>/dev/null || true); \
    if [ "$$status" = 0 ] && [[ "$$line" =~ $$pattern ]] && [ "$${BASH_REMATCH[2]}" = $$seed ] && \
        [ "$${BASH_REMATCH[3]}" = $$registers ] && [ "$${BASH_REMATCH[4]}" -ge $(LOCKSTEP_CYCLES) ]; then \
      cycles=$$((cycles + BASH_REMATCH[4])); mismatches=$$((mismatches + BASH_REMATCH[5])); \
      if [ "$${BASH_REMATCH[1]}" = PASS ]; then passed=$$((passed + 1)); fi; \
      cat $$report >> $$body; \
    else \
      unfinished=$$((unfinished + 1)); \
      echo "FAIL seed $$seed: the run did not finish with registers from $$registers, exit status $$status, see $(1)/run_$$seed.log" >> $$body; \
    fi; \
  done; \
  counts="$$passed of $$runs runs pass, $$unfinished did not finish, $$cycles cycles compared, $$mismatches mismatches"; \
  { if [ $$passed = $$runs ]; then echo "PASS $(2): $$counts"; else echo "FAIL $(2): $$counts"; fi; \
    echo "gated RTL against release 1.4 (commit $(LOCKSTEP_RELEASE)), $(LOCKSTEP_CYCLES) cycles a run"; \
    cat $$body; } > $(1)/report.txt; rm -f $$body; \
  head -n 1 $(1)/report.txt

# $(call lockstep_check,FOLDER,SOURCES,TITLE): the release's RTL, the file list, the runs and the report
lockstep_check = $(call lockstep_release,$(1),$(1)/report.txt) && \
  $(call lockstep_list,$(1),$(2)) && \
  $(foreach seed,$(LOCKSTEP_SEEDS),{ $(call lockstep_run,$(1),$(seed),); } && ) \
  $(foreach seed,$(LOCKSTEP_ZERO_SEEDS),{ $(call lockstep_run,$(1),$(seed),$(SIM_ZERO_START)); } && ) \
  $(call lockstep_verdict,$(1),$(3))

gating-lockstep: $(PART_RTL) checks/lockstep_tb.sv
	@mkdir -p $(LOCKSTEP) && rm -f $(LOCKSTEP)/report.txt $(LOCKSTEP)/run_* $(LOCKSTEP)/runtime.txt
	@$(call lockstep_check,$(LOCKSTEP),$(PART_RTL),gating-lockstep)
	@grep -q '^PASS ' $(LOCKSTEP_REPORT)

# BAD INPUT
# A copy of the partition's RTL whose gate on the gain updater's port
# registers no longer opens on blk_req, so that a block SRAM request made as
# the walk stops stays set until the gate next opens. The target passes only
# when every run finishes and the check fails on mismatches.
LOCKSTEP_BAD := $(LOCKSTEP)/bad
LOCKSTEP_BAD_FROM := .enable  (running || blk_req || red_a_req
LOCKSTEP_BAD_TO := .enable  (running || red_a_req

gating-lockstep-bad: $(PART_RTL) checks/lockstep_tb.sv
	@rm -rf $(LOCKSTEP_BAD) && mkdir -p $(LOCKSTEP_BAD)/rtl
	@cp $(PART_RTL) $(LOCKSTEP_BAD)/rtl/
	@sed -i 's/$(LOCKSTEP_BAD_FROM)/$(LOCKSTEP_BAD_TO)/' $(LOCKSTEP_BAD)/rtl/irc_gain_upd.sv
	@[ "$$(grep -c -F '$(LOCKSTEP_BAD_TO)' $(LOCKSTEP_BAD)/rtl/irc_gain_upd.sv)" = 1 ] && \
	  ! grep -q -F '$(LOCKSTEP_BAD_FROM)' $(LOCKSTEP_BAD)/rtl/irc_gain_upd.sv || \
	  { echo "gating-lockstep-bad: blk_req was not taken off the port gate's enable"; exit 1; }
	@$(call lockstep_check,$(LOCKSTEP_BAD),$(addprefix $(LOCKSTEP_BAD)/,$(PART_RTL)),gating-lockstep on the bad input)
	@head -n 1 $(LOCKSTEP_BAD)/report.txt | \
	  grep -q -E '^FAIL .*: [0-9]+ of [0-9]+ runs pass, 0 did not finish, [0-9]+ cycles compared, [1-9][0-9]* mismatches$$' && \
	  echo "gating-lockstep fails on the gated RTL without blk_req in the gain updater's port gate: pass"
