# TOOLS
SYNTHESIS := gatesyn
PNR := laypnr
EQUIVALENCE := eqcheck
SIMULATOR := poppy
VIEWER := openroad

# KIT AND PLATFORM, where the machine's environment names none
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# Slow corner Liberty as flow/views.tcl takes it
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# SYNTHESIS
# Anything that synthesis would drop or guess stops the run, an SDC line that
# matches nothing among them. Two notes stay warnings, as the RTL places the
# macros and clock gates that are barred as logic, and the top's black boxes
# have no timing views before their layout.
SYNTHESIS_ALLOW_PART := OUT-012
SYNTHESIS_ALLOW_TOP := OUT-012,GUESS-236

# $(call synthesize,TOP,FOLDER,SDC,BOXES,RESETS,ALLOWED,SOURCES)
synthesize = $(SYNTHESIS) --no-guess --allow $(6) --run-record $(2)/synth/run.json tools/synth.tcl \
  top $(1) netlist $(2)/synth.v work $(2)/synth sdc $(3) boxes '$(4)' resets '$(5)' threads $(THREADS) -- $(7)

# PLACE AND ROUTE
# $(call pnr,SCRIPT), with the stage's variables in the environment. Anything
# that laypnr would drop or guess stops the stage. Placement runs without that,
# as the checks at the end of such a run fail it on hold and pulse width until
# the clock tree is built.
pnr = $(PNR) --no-guess -exit $(1)
pnr_placement = $(PNR) -exit $(1)

# PICTURES
# $(call draw,SCRIPT), drawn offscreen by the viewer, as laypnr draws none
draw = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit $(1)

# EQUIVALENCE
# $(call reference,TOP,OUTPUT,REMOVED_PORTS,SOURCES)
reference = $(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --remove-port ,$(3)) \
  -o $(2) --findings $(2:.v=.findings) $(4)

# $(call strip_ports,DB,NETLIST,PORTS): a copy of the netlist without the ports
strip_ports = DB=$(1) NETLIST=$(2) REMOVED='$(3)' $(PNR) --no-guess -exit tools/strip_ports.tcl

# $(call equivalence_job,TOP,CLOCKS,CONSTANTS): the job file, written in the
# folder of the check with the inputs in in/. An x that the reference holds,
# such as an array read past its end, lets the netlist take any value there.
# Without one the netlist must match whatever an x would hold.
equivalence_job = printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: $$(grep -q -E '^(x|undriven|full_case|parallel_case) ' in/ref.findings && echo dont_care || echo free)" \
  "coarse_cells: true" \
  "clock: [$(2)]" \
  "constants: {$(3)}" \
  "hints: ['in/stages']" \
  "budget_wall_s: 900" \
  "threads: 2" \
  "report_json: 'report.json'" \
  "log_file: 'check.log'"

# $(call equivalence,JOB), run in the check's own folder, where only exit 0 passes
equivalence = $(EQUIVALENCE) --config $(1)
equivalence_verdict = grep -h "Verdict" $(1)

# SIMULATION
# $(call simulate,FILELIST,TOP,SEED)
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3)

empty :=
space := $(empty) $(empty)
comma := ,
