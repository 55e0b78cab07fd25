# BENCH OF THE DESIGN
# The locked bench and expected cases stay as they are. The bench that the
# design files name is a copy of them in BENCH_SRC with tb/bench.patch
# applied, for the registers that the design adds to the locked bench's.
BENCH_SRC := $(BUILD)/bench/src
BENCH_SOURCES := $(wildcard tb/*.sv tb/*.f tb/*.rst tb/sram/*.sv tests/cases/*)
bench_src_command = cp --parents $(BENCH_SOURCES) $(BENCH_SRC)/ && \
  patch -d $(BENCH_SRC) -p1 --batch --forward --no-backup-if-mismatch < tb/bench.patch
$(eval $(call stamp,$(BUILD)/bench/src.md5,$(BENCH_SOURCES) tb/bench.patch,$(bench_src_command)))
$(BENCH_SRC)/tb/irc_tb.sv $(BENCH_SRC)/tb/irc_tb.f &: $(BUILD)/bench/src.md5
	rm -rf $(BENCH_SRC) && mkdir -p $(BENCH_SRC)
	@$(call run,bench-src,$(BUILD)/bench/patch.log,$(bench_src_command))

.PHONY: bench-src
bench-src: $(BENCH_SRC)/tb/irc_tb.sv
