SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQCHECK ?= eqcheck

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME NUM_CORES

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MEMORY_LIBS = $(foreach memory,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(ASAP7_LIB_DIR)/$(memory).lib)

# synthesis: $(call synthesize,top,folder,sdc,black boxes,sources)
define synthesize
mkdir -p $(2)
$(SYNTH) tools/synth.tcl $(1) $(2) $(3) "$(4)" $(5) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
grep -E 'FLOW-040|PROOF-001' $(2)/synth.log
endef

# a level's functional constraints: constraints/LEVEL.func.sdc, or the file that LEVEL_SDC names
level_sdc = $(or $($(1)_SDC),constraints/$(1).func.sdc)

# one stage of the ORFS flow, placed and routed by the router: $(call orfs,level,targets)
# A level's stages take $(level_CORES) threads where that is set, else NUM_CORES.
# The synthesized netlist and constraints are copied in and named with -o, so that make runs
# no synthesis of its own. -o also hides their changes, so a changed input drops the flow's
# first database by hand. The flow's make runs one job at a time, since its targets clean a stage
# and build it again in one call.
define orfs
mkdir -p $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base
cd $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base && \
  cmp -s $(abspath $(FLOW_BUILD)/$(1)/synth/$(1).v) 1_2_yosys.v || cp -p $(abspath $(FLOW_BUILD)/$(1)/synth/$(1).v) 1_2_yosys.v; \
  cmp -s $(abspath $(call level_sdc,$(1))) 1_2_yosys.sdc || cp -p $(abspath $(call level_sdc,$(1))) 1_2_yosys.sdc; \
  if [ 1_2_yosys.v -nt 1_synth.odb ] || [ 1_2_yosys.sdc -nt 1_synth.odb ]; then rm -f 1_synth.odb 1_synth.sdc; fi
$(if $(filter rtr_top rtr_top_f256,$(1)),ROUTER_SETTINGS_TCL=$(abspath $(ROUTER_SETTINGS))) \
$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(FLOW_BUILD)/$(1)/orfs) \
  OPENROAD_EXE=$(shell command -v $(PNR)) NUM_CORES=$(or $($(1)_CORES),$(NUM_CORES)) \
  -o $(abspath $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v) \
  -o $(abspath $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.sdc) \
  $(2)
endef

# the router's own settings of the top, which its floorplan reads
ROUTER_SETTINGS = tools/rtr_top.settings.tcl

# a script of OpenROAD commands in the flow's setting: $(call orfs_script,level,script,log[,work folder])
define orfs_script
$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(or $(4),$(FLOW_BUILD)/$(1)/orfs)) \
  OPENROAD_EXE=$(shell command -v $(PNR)) NUM_CORES=$(NUM_CORES) \
  RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(3) run
endef

# equivalence of a placed netlist with the RTL:
#   $(call equivalence,top,folder,netlist,clocks,sources,synthesis stages)
# The checker refuses inputs in its working folder and paths through links, so it runs in the
# real folder with its inputs one level below. Scan outputs are left out on both sides, and
# scan_en is held at 0. The stages of synthesis guide the search, and an x in the
# reference may take any value only where its findings show one.
define equivalence
rm -rf $(2) && mkdir -p $(2)/inputs
$(SYNTH) ref --top $(1) $(foreach lib,$(SLOW_CELL_LIBS) $(MEMORY_LIBS),--lib $(lib)) \
  --remove-port scan_out --findings $(2)/inputs/reference.findings -o $(2)/inputs/reference.v $(5) \
  > $(2)/reference.log 2>&1 || { tail -20 $(2)/reference.log; exit 1; }
cp $(3) $(2)/inputs/netlist.v
cp -r $(6) $(2)/inputs/stages
golden_x=free; grep -qE '^(x|undriven|full_case|parallel_case)[[:space:]]' $(2)/inputs/reference.findings && golden_x=dont_care; \
printf '%s\n' \
  "input_paths:" \
  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(SLOW_CELL_LIBS) $(MEMORY_LIBS),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: $$golden_x" \
  "coarse_cells: true" \
  "clock: [$(subst $() ,$(comma) ,$(4))]" \
  "constants: {scan_en: 0}" \
  "hints: ['inputs/stages']" \
  "budget_wall_s: 600" \
  "threads: $(NUM_CORES)" \
  "report_json: report.json" \
  "log_file: eqcheck.log" > $(2)/job.yaml
cd "$$(realpath $(2))" && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; exit $$status
endef
comma := ,

# a four-state run of one of the project's own checks, failing on $error or an assertion:
#   $(call simulate_check,top,file list,log,threads)
define simulate_check
$(SIM) sim -f $(2) --top $(1) --seed 1 --threads $(4) > $(3) 2>&1
endef

# the router's message for a pin that it cannot reach, as a regular expression whose group is
# the instance (ECO 2's rounds close the sites of such new cells)
ROUTER_NO_ACCESS = No access point for ([^/ ]+)/[^ ]+ \(
