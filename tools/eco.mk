# FUNCTIONAL ECO
# Apart from tools.mk, whose content every stage of the released flow reads,
# so that the ECO leaves the release's stamps as they are.
# $(call eco_reference,TOP,OUTPUT,REMOVED_PORTS,BOXES,SOURCES): the reference
# of a patched top with its partitions as black boxes
eco_reference = $(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$(4)) \
  $(addprefix --remove-port ,$(3)) -o $(2) --findings $(2:.v=.findings) $(5)
# $(call eco_equivalence_job,TOP,CLOCKS,CONSTANTS): the job of a top with
# several clocks, which leaves glitches and crossings to the other checks
eco_equivalence_job = { $(call equivalence_job,$(1),$(2),$(3)); printf '%s\n' "control_rule: off"; }
