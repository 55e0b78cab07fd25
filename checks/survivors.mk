# SURVIVING MUTANTS
# The bench irc_survivor_tb on the RTL, which must pass, and on a copy of the
# RTL with each patch tests/cases/mutant_*.patch applied, which must fail
# (doc/mutants.rst). report.txt holds PASS or FAIL on its first line, then one
# line for the RTL and one for each patch. A run without a BENCH line of its
# own, a patch that does not apply or changes nothing, and an empty folder of
# patches all fail the check.
SURVIVORS := $(BUILD)/checks/survivors
SURVIVORS_BAD := $(BUILD)/checks/survivors_bad
SURVIVOR_PATCHES := $(sort $(wildcard tests/cases/mutant_*.patch))
SURVIVOR_THREADS := 2
SURVIVOR_SECONDS := 300
SURVIVOR_TEST := +test=lines

.PHONY: survivors survivors-bad

# $(call survivor_run,NAME,RTL,FOLDER,ARGUMENTS): the bench's file list with
# the RTL of folder RTL, and one run into FOLDER/NAME.log
survivor_run = sed "s|^rtl/|$(2)/|" tb/irc_survivor_tb.f > $(3)/$(1).f && \
  { timeout $(SURVIVOR_SECONDS) $(call simulate_pinned,$(3)/$(1).f,irc_survivor_tb,1,$(SURVIVOR_THREADS),$(4)) \
      > $(3)/$(1).log 2>&1 || true; }

# $(call survivor_verdict,LOG): PASS or FAIL from the last BENCH line, or none
survivor_verdict = $$(awk '/^BENCH (PASS|FAIL)$$/ { verdict = $$2 } END { print verdict == "" ? "none" : verdict }' $(1))

# $(call survivors_check,FOLDER,ARGUMENTS)
survivors_check = rm -rf $(1) && mkdir -p $(1) && status=PASS && : > $(1)/lines.txt && \
  $(call survivor_run,rtl,rtl,$(1),$(2)) && \
  verdict=$(call survivor_verdict,$(1)/rtl.log) && \
  if [ $$verdict = PASS ] && grep -q '^run lines: ' $(1)/rtl.log; then \
    echo "rtl: BENCH PASS" >> $(1)/lines.txt; \
  else \
    echo "rtl: BENCH $$verdict on the RTL, see $(1)/rtl.log" >> $(1)/lines.txt; status=FAIL; \
  fi && \
  if [ -z "$(SURVIVOR_PATCHES)" ]; then echo "no patch tests/cases/mutant_*.patch" >> $(1)/lines.txt; status=FAIL; fi && \
  for patch in $(SURVIVOR_PATCHES); do \
    name=$$(basename $$patch .patch | sed s/^mutant_//); \
    mkdir -p $(1)/$$name && cp -r rtl $(1)/$$name/; \
    if ! patch -s -p1 -d $(1)/$$name < $$patch > $(1)/$$name.patch.log 2>&1; then \
      echo "$$name: the patch does not apply, see $(1)/$$name.patch.log" >> $(1)/lines.txt; status=FAIL; continue; \
    fi; \
    if diff -rq rtl $(1)/$$name/rtl > /dev/null; then \
      echo "$$name: the patch changes nothing" >> $(1)/lines.txt; status=FAIL; continue; \
    fi; \
    $(call survivor_run,$$name,$(1)/$$name/rtl,$(1),$(2)); \
    verdict=$(call survivor_verdict,$(1)/$$name.log); \
    case $$verdict in \
      FAIL) echo "$$name: BENCH FAIL, caught" ;; \
      PASS) echo "$$name: BENCH PASS, survives"; status=FAIL ;; \
      *) echo "$$name: no verdict, see $(1)/$$name.log"; status=FAIL ;; \
    esac >> $(1)/lines.txt; \
  done && \
  { echo $$status; cat $(1)/lines.txt; } > $(1)/report.txt && \
  cat $(1)/report.txt && [ $$status = PASS ]

survivors:
	@$(call survivors_check,$(SURVIVORS),$(SURVIVOR_TEST))

# BAD INPUT
# The same check with the bench's comparison left out, so that every mutant
# passes. The check must then fail, naming the mutant that survives.
survivors-bad:
	@status=0; ( $(call survivors_check,$(SURVIVORS_BAD),$(SURVIVOR_TEST) +no_compare) ) > /dev/null 2>&1 || status=$$?; \
	if [ $$status != 0 ] && head -n 1 $(SURVIVORS_BAD)/report.txt | grep -qx FAIL && \
	  grep -q ': BENCH PASS, survives$$' $(SURVIVORS_BAD)/report.txt; then \
	  echo "PASS survivors on a bad input: the check fails with"; cat $(SURVIVORS_BAD)/report.txt; \
	else \
	  echo "FAIL survivors on a bad input: the check did not fail on a bench without its comparison"; exit 1; \
	fi
