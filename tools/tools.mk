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

# $(call pnr_closing,SCRIPT,ALLOWED): the stages from the clock tree on, which
# load the slow and the fast corner together. Two notes stay warnings there:
# STA-1556, as check_setup and some reports take the first corner, the slow
# one, and, in routing, DRT-9890 for the technology LEF's rules that the
# router does not check (preferred enclosures, density and current density),
# which sign-off's DRC and current checks take up.
PNR_ALLOW_CLOCK := STA-1556
PNR_ALLOW_ROUTE := STA-1556,DRT-9890
# At the top, the partitions' models also warn of their pins tied to constants,
# part_id and the outer exchange inputs, which they cannot see through
# (STA-3793). The top's own timing check judges the lists of check_setup, the
# inputs that only a delay limit bounds (STA-9760) and the endpoints that only
# the untimed scan inputs reach (STA-9764).
PNR_ALLOW_TOP_CLOCK := $(PNR_ALLOW_CLOCK),STA-3793,STA-9760,STA-9764
# The partitions' abstract states no antenna areas for their pins (ANT-9312),
# and the route puts diodes beside them instead.
PNR_ALLOW_TOP_ROUTE := $(PNR_ALLOW_ROUTE),STA-3793,STA-9760,STA-9764,ANT-9312
pnr_closing = $(PNR) --no-guess --allow $(2) -exit $(1)

# PICTURES
# $(call draw,SCRIPT), drawn offscreen by the viewer, as laypnr draws none
draw = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit $(1)
# $(call shrink,PNG,SMALL_PNG): a copy under 300 KB for the run records
shrink = $(LAYOUT_VIEWER) -zz -r flow/shrink.py -rd image=$(1) -rd out=$(2)

# GDS
# $(call stream,DEF,GDS,TOP): the routed DEF merged with the cells' and the
# SRAMs' GDS of the kit, every LEF named by its full path
LAYOUT_VIEWER := klayout
SRAM_NAMES := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
STREAM_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach name,$(SRAM_NAMES),$(KIT)/sg13g2_sram/lef/$(name).lef)
STREAM_CELLS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach name,$(SRAM_NAMES),$(KIT)/sg13g2_sram/gds/$(name).gds)
stream = $(LAYOUT_VIEWER) -zz -r flow/gds.py -rd def=$(1) -rd out=$(2) -rd top=$(3) \
  -rd map=$(PLATFORM)/sg13g2.map -rd 'lefs=$(STREAM_LEFS)' -rd 'cells=$(STREAM_CELLS)'
# $(call stream_blocks,DEF,GDS,TOP,LEFS,CELLS,BLOCKS): a top with hardened
# blocks, each block's own GDS taking the place of its abstract
stream_blocks = $(LAYOUT_VIEWER) -zz -r flow/top/gds.py -rd def=$(1) -rd out=$(2) -rd top=$(3) \
  -rd map=$(PLATFORM)/sg13g2.map -rd 'lefs=$(4)' -rd 'cells=$(5)' -rd 'blocks=$(6)'

# SIGN-OFF
# $(call signoff_run,CONFIGURATION,FOLDER): a whole run, under a lock, as only
# one may go at a time. The lock lies in the build folder; where several
# checkouts share a machine, give them one SIGNOFF_LOCK. SIGNOFF_ARGS=--release
# holds a run to the release bars.
SIGNOFF := signoff
SIGNOFF_LOCK ?= $(BUILD)/signoff.lock
SIGNOFF_ARGS ?=
signoff_run = mkdir -p $(dir $(SIGNOFF_LOCK)) && flock $(SIGNOFF_LOCK) $(SIGNOFF) run $(1) --out $(2) $(SIGNOFF_ARGS)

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

# ANALYSIS CHECKS
# $(call timer,SCRIPT): flat timing and clock figures in laypnr, which links and
# times the whole hierarchy several times faster than sta. A netlist read
# without its LEF draws a warning, so these run without --no-guess and the
# scripts make their own checks.
timer = $(PNR) -exit $(1)
# $(call power_grid,SCRIPT): power, IR drop and current density in openroad,
# from the sign-off's DEF
power_grid = $(VIEWER) -no_init -exit $(1)
# $(call analysis,ARGUMENTS): the reports and maps of the analysis checks
analysis = python3 checks/analysis.py $(1)

# SIMULATION CHECKS
# Four-state runs on two threads, each stopped after a time limit. Netlists
# run from X with the kit's cell models and without their timing, and the
# SRAM models in their functional form.
SIM_THREADS := 2
SIM_SECONDS := 1800
SIM_OPTIONS := --timescale 1ns/1ps +define+FUNCTIONAL -nospecify
# $(call simulate_check,FILELIST,TOP,ARGUMENTS): one run, which fails on
# $error, a crash or the time limit
simulate_check = timeout $(SIM_SECONDS) $(SIMULATOR) sim $(SIM_OPTIONS) -f $(1) --top $(2) --seed 1 \
  --threads $(SIM_THREADS) $(3)
# $(call simulate_pinned,FILELIST,TOP,SEED,THREADS,ARGUMENTS): one run with the
# options of the checks and the kit's cell models, whose build and run each
# take at most THREADS threads. SIM_ZERO_START among the ARGUMENTS starts every
# register at 0, as a two-state simulation does, in place of X.
simulate_pinned = $(call simulate,$(1),$(2),$(3)) $(SIM_OPTIONS) $(addprefix -v ,$(CELL_MODELS)) \
  --threads $(4) --build-threads $(4) $(5)
SIM_ZERO_START := --x-initial 0
# $(call export_netlist,DEF,NETLIST,BLOCK_LEFS): the netlist of a layout, read
# with the kit's LEFs and the abstracts of the blocks that it holds
export_netlist = DEF=$(1) NETLIST=$(2) BLOCK_LEF='$(3)' THREADS=$(SIM_THREADS) $(PNR) --no-guess -exit checks/netlist.tcl

# WORKLOAD ACTIVITY
# $(call workload_activity,PERIOD,THREADS,EXTRA): the bench's workload run on
# the RTL, with the kit's cell models for the clock gates. EXTRA adds the
# switching activity file of a time window, which ends the run at its end.
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
workload_activity = $(SIMULATOR) sim -f tb/irc_tb.f $(addprefix -v ,$(CELL_MODELS)) --top irc_tb --seed 1 \
  +test=workload +period_ns=$(1) --threads $(2) $(3)
# $(call workload_window,FILE,SCOPE,FROM_PS,TO_PS): the EXTRA of one span's
# activity, arrays included, ending the run at the span's end
workload_window = --activity $(1) --activity-scope $(2) --activity-from $(3) -timeout $(4) +vcd_arrays
