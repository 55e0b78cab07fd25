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
# The routed repair of the 140 MHz top moves a few nets onto faster layers
# after their global routes, whose detailed wires are right. The ECO's route
# stages time the top on global routes for a report only, and the router then
# warns that those routes are out of date (GRT-1345); the touched nets are
# routed in full and every check after it reads the detailed wires.
PNR_ALLOW_ECO_ROUTE := $(PNR_ALLOW_TOP_ROUTE),GRT-1345
