# EDGE EXCHANGE LATENCY
# The top registers between each partition's tx_ pins and its neighbour's rx_
# pins, counted on the routed top through its cells, in both directions of all
# three boundaries. The layout is read as it stands, as the analysis checks
# read theirs, so the check never runs the flow again behind it. A missing
# layout fails the stamp.
XCHG_DIR := $(BUILD)/checks/xchg_latency
XCHG_REPORT := $(BUILD)/checks/xchg_latency.txt
XCHG_TOP_DEF ?= $(TOP)/final.def
XCHG_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# Exchange budget in clk cycles
XCHG_LIMIT := 4
xchg_command = python3 checks/xchg_latency.py check --def $(XCHG_TOP_DEF) --lib $(XCHG_LIB) \
  --limit $(XCHG_LIMIT) --out $(XCHG_REPORT)

.PHONY: xchg-latency xchg-latency-bad
xchg-latency: $(XCHG_DIR)/passed
	@cat $(XCHG_REPORT)

$(eval $(call analysis_stamp,$(XCHG_DIR)/inputs.md5,checks/xchg_latency.py checks/xchg_latency.mk $(XCHG_LIB),$(XCHG_TOP_DEF),$(xchg_command)))
$(XCHG_DIR)/passed: $(XCHG_DIR)/inputs.md5
	@rm -f $@ $(XCHG_REPORT)
	@$(call run,xchg-latency,$(XCHG_DIR)/check.log,$(xchg_command))
	@echo passed > $@

# BAD INPUT
# A copy of the layout with one exchange register bypassed, its data net
# joined to its output net's loads and the register taken off both. The
# target passes only when the check fails on this copy with different
# register counts on the link, and shows the line it printed.
XCHG_BAD := $(BUILD)/checks/xchg_latency_bad
XCHG_BAD_REGISTER ?= u_edge_xchg.east_valid[0][1]$$_DFF_PP0_

xchg-latency-bad:
	@rm -rf $(XCHG_BAD) && mkdir -p $(XCHG_BAD)
	@python3 checks/xchg_latency.py bypass --def $(XCHG_TOP_DEF) --lib $(XCHG_LIB) --register '$(XCHG_BAD_REGISTER)' \
	  --out $(XCHG_BAD)/bypassed.def
	@status=0; python3 checks/xchg_latency.py check --def $(XCHG_BAD)/bypassed.def --lib $(XCHG_LIB) --limit $(XCHG_LIMIT) \
	  --out $(XCHG_BAD)/report.txt > $(XCHG_BAD)/check.log 2>&1 || status=$$?; \
	  line=$$(tail -n 1 $(XCHG_BAD)/check.log); \
	  if [ $$status = 1 ] && [[ "$$line" == "FAIL xchg latency: "*"register counts differ"* ]]; then \
	    echo "PASS xchg latency on a bad input: the check rejects the bypassed layout with"; \
	    echo "$$line"; \
	  else \
	    tail -n 20 $(XCHG_BAD)/check.log; \
	    echo "FAIL xchg latency on a bad input: exit status $$status, no FAIL line on register counts"; exit 1; \
	  fi
