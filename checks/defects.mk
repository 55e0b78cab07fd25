# DEFECT RUNS
# The bench irc_defects_tb, one run for each of its tests, on the RTL, where
# every run must pass, and on a copy of the RTL with each patch
# tests/cases/defect_NAME.patch or defect_NAME_mNUMBER.patch applied, where
# run NAME must fail. Each
# report.txt holds PASS or FAIL on its first line, then one line for each run.
# A run passes only with a BENCH PASS and a run line of its own. Stale
# expected files, a run without a verdict, a patch that does not apply or
# changes nothing, a patch that names no run and an empty folder of patches
# all fail the check.
DEFECTS := $(BUILD)/checks/defects
DEFECTS_BAD := $(BUILD)/checks/defects_bad
DEFECT_TESTS := short_lines unreached_blocks tall_frame hreset_hold
DEFECT_PATCHES := $(sort $(wildcard tests/cases/defect_*.patch))
DEFECT_THREADS := 2
DEFECT_SECONDS := 300

.PHONY: defects defects-bad

# $(call defect_run,TEST,RTL,FOLDER): the bench's file list with the RTL of
# folder RTL, and one run into FOLDER/TEST.log, its time in FOLDER/TEST.time
defect_run = sed "s|^rtl/|$(2)/|" tb/irc_defects_tb.f > $(3)/$(1).f && \
  start=$$(date +%s%N) && \
  { timeout $(DEFECT_SECONDS) $(call simulate_pinned,$(3)/$(1).f,irc_defects_tb,1,$(DEFECT_THREADS),+test=$(1)) \
      > $(3)/$(1).log 2>&1 || true; } && \
  ms=$$(( ($$(date +%s%N) - start) / 1000000 )) && printf '%d.%03d s' $$((ms / 1000)) $$((ms % 1000)) > $(3)/$(1).time

# $(call defect_verdict,TEST,LOG): PASS or FAIL from the last BENCH line, none
# without one, and unfinished for a PASS without the run's own run line
defect_verdict = $$(awk -v run="$(1):" '/^BENCH (PASS|FAIL)$$/ { verdict = $$2 } $$1 == "run" && $$2 == run { seen = 1 } \
  END { print verdict == "" ? "none" : (verdict == "PASS" && !seen ? "unfinished" : verdict) }' $(2))

defects:
	@rm -rf $(DEFECTS) && mkdir -p $(DEFECTS) && status=PASS && : > $(DEFECTS)/lines.txt; \
	if python3 model/gen_defects.py --check > $(DEFECTS)/expected.log 2>&1; then \
	  echo "expected files: up to date" >> $(DEFECTS)/lines.txt; \
	else \
	  echo "expected files: out of date, see $(DEFECTS)/expected.log" >> $(DEFECTS)/lines.txt; status=FAIL; \
	fi; \
	for test in $(DEFECT_TESTS); do \
	  $(call defect_run,$$test,rtl,$(DEFECTS)); \
	  verdict=$(call defect_verdict,$$test,$(DEFECTS)/$$test.log); \
	  if [ $$verdict = PASS ]; then \
	    echo "$$test: BENCH PASS in $$(cat $(DEFECTS)/$$test.time)" >> $(DEFECTS)/lines.txt; \
	  else \
	    case $$verdict in FAIL) what="BENCH FAIL" ;; *) what="no verdict of its own" ;; esac; \
	    echo "$$test: $$what, see $(DEFECTS)/$$test.log" >> $(DEFECTS)/lines.txt; status=FAIL; \
	  fi; \
	done; \
	{ echo $$status; cat $(DEFECTS)/lines.txt; } > $(DEFECTS)/report.txt; \
	cat $(DEFECTS)/report.txt; [ $$status = PASS ]

# BAD INPUT
# Each patch takes one mend out of the RTL, or puts in a mutant that the
# sign-off bench lets survive (defect_RUN_mNUMBER, or mtopNUMBER from the
# top's draw), and run RUN must fail on that copy.
defects-bad:
	@rm -rf $(DEFECTS_BAD) && mkdir -p $(DEFECTS_BAD) && status=PASS && : > $(DEFECTS_BAD)/lines.txt; \
	if [ -z "$(DEFECT_PATCHES)" ]; then echo "no patch tests/cases/defect_*.patch" >> $(DEFECTS_BAD)/lines.txt; status=FAIL; fi; \
	for patch in $(DEFECT_PATCHES); do \
	  name=$$(basename $$patch .patch); \
	  test=$$(echo $$name | sed -e s/^defect_// -e 's/_m[a-z]*[0-9]*$$//'); \
	  folder=$(DEFECTS_BAD)/$$name; \
	  if ! echo " $(DEFECT_TESTS) " | grep -q " $$test "; then \
	    echo "$$test: $$patch names no run of the bench" >> $(DEFECTS_BAD)/lines.txt; status=FAIL; continue; \
	  fi; \
	  mkdir -p $$folder && cp -r rtl $$folder/; \
	  if ! patch -s -p1 -d $$folder < $$patch > $$folder/patch.log 2>&1; then \
	    echo "$$test: the patch does not apply, see $$folder/patch.log" >> $(DEFECTS_BAD)/lines.txt; \
	    status=FAIL; continue; \
	  fi; \
	  if diff -rq rtl $$folder/rtl > /dev/null; then \
	    echo "$$test: the patch changes nothing" >> $(DEFECTS_BAD)/lines.txt; status=FAIL; continue; \
	  fi; \
	  $(call defect_run,$$test,$$folder/rtl,$$folder); \
	  verdict=$(call defect_verdict,$$test,$$folder/$$test.log); \
	  case $$verdict in \
	    FAIL) echo "$$test: BENCH FAIL with $$(basename $$patch), caught in $$(cat $$folder/$$test.time)" ;; \
	    PASS) echo "$$test: BENCH PASS with $$(basename $$patch), the defect survives"; status=FAIL ;; \
	    *) echo "$$test: no verdict with $$(basename $$patch), see $$folder/$$test.log"; status=FAIL ;; \
	  esac >> $(DEFECTS_BAD)/lines.txt; \
	done; \
	{ echo $$status; cat $(DEFECTS_BAD)/lines.txt; } > $(DEFECTS_BAD)/report.txt; \
	cat $(DEFECTS_BAD)/report.txt; [ $$status = PASS ]
