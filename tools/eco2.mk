# ECO 2
# $(call synthesize_spares,TOP,FOLDER,SDC,BOXES,RESETS,ALLOWED,CELLS,SOURCES):
# the top mapped onto CELLS alone, with the plain reset flop and the tie
# cells, into FOLDER/spare.v
synthesize_spares = $(SYNTHESIS) --no-guess --allow $(6) --run-record $(2)/spare/run.json tools/synth_spares.tcl \
  top $(1) netlist $(2)/spare.v work $(2)/spare sdc $(3) boxes '$(4)' resets '$(5)' threads $(THREADS) cells '$(7)' -- $(8)

# The repair of ECO 2 wires spare cells into nets of the extracted layout, which
# laypnr notes (STA-3192) until the round has routed and extracted them again.
PNR_ALLOW_ECO2_REPAIR := $(PNR_ALLOW_TOP_ROUTE),STA-3192
