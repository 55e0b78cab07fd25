# FAILING ENDPOINTS BY UNIT AND CAUSE
# checks/endpoints.tcl lists a layout's setup endpoints under a slack from its
# parasitics, and checks/endpoints.py groups them (doc/specification.rst,
# Timing budget at 140 MHz). The bad input is a list cut in its second line,
# which the grouping must refuse.
.PHONY: endpoints-bad
endpoints-bad:
	@mkdir -p $(BUILD) && status=0; python3 checks/endpoints.py tests/cases/endpoints_truncated.tsv > $(BUILD)/endpoints_bad.log 2>&1 || status=$$?; \
	if [ $$status != 0 ] && grep -q 'endpoints_truncated.tsv:2: not slack, startpoint, endpoint' $(BUILD)/endpoints_bad.log; then \
	  echo "PASS endpoint table on a bad input: $$(tail -n 1 $(BUILD)/endpoints_bad.log)"; \
	else \
	  cat $(BUILD)/endpoints_bad.log; echo "FAIL endpoint table on a bad input: exit status $$status"; exit 1; \
	fi
