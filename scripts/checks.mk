CHECKS = $(BUILD)/checks
YOSYS ?= yosys

# inputs: the routed views and floorplans of both levels, the top's from ECO 2, and release 1.2's RTL
CHECK_TILE_FINAL = $(FLOW_BUILD)/rtr_tile/final
CHECK_TOP_FINAL = $(ECO2_TOP)/final
CHECK_TILE_FLOORPLAN = $(FLOW_BUILD)/rtr_tile/floorplan.def
CHECK_TOP_FLOORPLAN = $(FLOW_BUILD)/rtr_top/floorplan.def
CHECK_TOP_CONSTRAINTS = $(ECO_CONSTRAINTS)
CHECK_RTL = $(ECO2_RTL_SOURCES)
RESET_BENCH = tests/reset_xcheck_tb.sv
CHECK_TILE_LEVEL = rtr_tile
CHECK_TOP_LEVEL = rtr_top
CHECK_TILE_RULES = $(FLOW_BUILD)/rtr_tile/final.rules

.PHONY: own-checks own-faults check-reset check-scan-tile check-scan-top check-clocks-tile check-clocks-top
.PHONY: check-vt check-vt-tile check-vt-top check-utilization check-utilization-tile check-utilization-top
.PHONY: check-flat check-flat-func check-flat-shift check-rules check-rules-tile check-rules-top
.PHONY: check-clock-pin-skew check-scan-enable hold-trace

own-checks: check-reset check-scan-tile check-scan-top check-clocks-tile check-clocks-top check-vt \
  check-utilization check-flat check-rules check-clock-pin-skew check-scan-enable check-keepout \
  check-keepout-route own-faults

own-faults:
	failed=0; for fault in tests/cases/checks/*.sh; do $$fault || failed=1; done; exit $$failed

# A simulation passes when it exits cleanly, prints a PASS line and no FAIL line:
#   $(call simulation_verdict,log,report)
define simulation_verdict
status=$$?; grep -E '^(PASS|FAIL)' $(1) > $(2); cat $(2); \
  test $$status -eq 0 && grep -q '^PASS' $(2) && ! grep -q '^FAIL' $(2) || { echo "FAIL see $(1)"; exit 1; }
endef

# four-state reset of both levels' RTL
check-reset: $(ECO2_SOURCE)/patched
	mkdir -p $(CHECKS)/reset
	printf '%s\n' $(abspath $(CHECK_RTL) $(sort $(wildcard sim/*.sv)) $(RESET_BENCH)) > $(CHECKS)/reset/files.f
	$(call simulate_check,reset_xcheck_tb,$(CHECKS)/reset/files.f,$(CHECKS)/reset/sim.log,1); \
	  $(call simulation_verdict,$(CHECKS)/reset/sim.log,$(CHECKS)/reset_xcheck.rpt)

# Scan shift on the routed netlist. The cells are the kit's Liberty functions, the clock gates
# are modelled by the bench, and the memories by their simulation models.
SCAN_CELLS = $(CHECKS)/scan/cells.v
SCAN_MEMORIES = sim/fakeram_256x128.sv sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv

$(SCAN_CELLS): $(SLOW_CELL_LIBS)
	mkdir -p $(@D)
	$(YOSYS) -q -p '$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.partial'
	mv $@.partial $@

# $(call scan_shift,level,chain file,netlists)
define scan_shift
mkdir -p $(CHECKS)/scan/$(1)
tclsh scripts/scan_shift.tcl $(1) $(2) $(CHECKS)/scan/$(1)/scan_shift_tb.sv $(3) 2> $(CHECKS)/scan/$(1)/bench.log \
  || { sed 's/^/FAIL /' $(CHECKS)/scan/$(1)/bench.log | tee $(CHECKS)/scan_$(1).rpt; exit 1; }
printf '%s\n' $(abspath $(SCAN_CELLS) $(SCAN_MEMORIES) $(3) $(CHECKS)/scan/$(1)/scan_shift_tb.sv) > $(CHECKS)/scan/$(1)/files.f
$(call simulate_check,scan_shift_tb,$(CHECKS)/scan/$(1)/files.f,$(CHECKS)/scan/$(1)/sim.log,$(NUM_CORES)); \
  $(call simulation_verdict,$(CHECKS)/scan/$(1)/sim.log,$(CHECKS)/scan_$(1).rpt)
endef

check-scan-tile: $(SCAN_CELLS)
	$(call scan_shift,$(CHECK_TILE_LEVEL),$(CHECK_TILE_FINAL).scan_chains.txt,$(CHECK_TILE_FINAL).v)

check-scan-top: $(SCAN_CELLS)
	$(call scan_shift,$(CHECK_TOP_LEVEL),$(CHECK_TOP_FINAL).scan_chains.txt,$(CHECK_TILE_FINAL).v $(CHECK_TOP_FINAL).v)

# A script of OpenROAD commands in a level's flow setting, with the flow's own files kept under
# the checks' folder. It writes its report and fails on a miss; where it stopped before writing
# one, the report holds its verdict lines from the log:
#   $(call check_script,level,script,report name,settings)
define check_script
mkdir -p $(CHECKS)
rm -f $(CHECKS)/$(3).rpt
$(4) REPORT=$(abspath $(CHECKS))/$(3).rpt $(call orfs_script,$(1),$(2),$(3),$(CHECKS)/flow/$(1)) \
  > $(CHECKS)/$(3).log 2>&1 || { [ -s $(CHECKS)/$(3).rpt ] || grep -E '^(PASS|FAIL|Error)' $(CHECKS)/$(3).log \
  > $(CHECKS)/$(3).rpt; grep -E '^(PASS|FAIL|Error)' $(CHECKS)/$(3).log; exit 1; }
cat $(CHECKS)/$(3).rpt
endef

# skew and insertion of each clock, flat at the top
check-clocks-tile:
	$(call check_script,$(CHECK_TILE_LEVEL),scripts/clock_report.tcl,clocks_$(CHECK_TILE_LEVEL),\
	  FINAL=$(abspath $(CHECK_TILE_FINAL)) SDC=$(abspath constraints/rtr_tile.func.sdc))

check-clocks-top:
	$(call check_script,$(CHECK_TOP_LEVEL),scripts/clock_report.tcl,clocks_$(CHECK_TOP_LEVEL),\
	  FINAL=$(abspath $(CHECK_TOP_FINAL)) TILE_FINAL=$(abspath $(CHECK_TILE_FINAL)) SDC=$(abspath $(CHECK_TOP_CONSTRAINTS)/rtr_top.func.sdc))

# setup and hold of the top linked with the routed tiles, in each mode
check-flat: check-flat-func check-flat-shift

check-flat-func check-flat-shift: check-flat-%:
	$(call check_script,$(CHECK_TOP_LEVEL),scripts/flat_timing.tcl,flat_$*,\
	  MODE=$* FINAL=$(abspath $(CHECK_TOP_FINAL)) TILE_FINAL=$(abspath $(CHECK_TILE_FINAL)) SDC=$(abspath $(CHECK_TOP_CONSTRAINTS)/rtr_top.$*.sdc))

# worst hold paths of the flat top at both corners, with the clock paths to the worst endpoint
# at SS or to those named in TRACE, and the nets named in NETS
TRACE_MODE = func

hold-trace:
	$(call check_script,$(CHECK_TOP_LEVEL),scripts/hold_trace.tcl,hold_trace_$(TRACE_MODE)_$(notdir $(patsubst %/final,%,$(CHECK_TOP_FINAL))),\
	  FINAL=$(abspath $(CHECK_TOP_FINAL)) TILE_FINAL=$(abspath $(CHECK_TILE_FINAL)) SDC=$(abspath $(CHECK_TOP_CONSTRAINTS)/rtr_top.$(TRACE_MODE).sdc))

# how far ctl_clk may lag or lead core_clk at the top's pins
check-clock-pin-skew:
	$(call check_script,$(CHECK_TOP_LEVEL),scripts/clock_pin_skew.tcl,clock_pin_skew_$(CHECK_TOP_LEVEL),\
	  FINAL=$(abspath $(CHECK_TOP_FINAL)) SDC=$(abspath $(CHECK_TOP_CONSTRAINTS)/rtr_top.func.sdc))

# scan_en's own paths in the top's shift mode
check-scan-enable:
	$(call check_script,$(CHECK_TOP_LEVEL),scripts/scan_enable_timing.tcl,scan_enable_$(CHECK_TOP_LEVEL),\
	  FINAL=$(abspath $(CHECK_TOP_FINAL)) SDC=$(abspath $(CHECK_TOP_CONSTRAINTS)/rtr_top.shift.sdc))

# SLVT share of the routed netlist of each level
check-vt: check-vt-tile check-vt-top

check-vt-tile:
	mkdir -p $(CHECKS)
	tclsh scripts/vt_share.tcl $(CHECK_TILE_LEVEL) $(CHECK_TILE_FINAL).v $(CHECKS)/vt_$(CHECK_TILE_LEVEL).rpt

check-vt-top:
	mkdir -p $(CHECKS)
	tclsh scripts/vt_share.tcl $(CHECK_TOP_LEVEL) $(CHECK_TOP_FINAL).v $(CHECKS)/vt_$(CHECK_TOP_LEVEL).rpt

# tile utilization at the floorplan, and the channels between the top's tiles
check-utilization: check-utilization-tile check-utilization-top

check-utilization-tile:
	$(call check_script,$(CHECK_TILE_LEVEL),scripts/utilization.tcl,utilization_$(CHECK_TILE_LEVEL),DEF=$(abspath $(CHECK_TILE_FLOORPLAN)))

check-utilization-top:
	$(call check_script,$(CHECK_TOP_LEVEL),scripts/utilization.tcl,utilization_$(CHECK_TOP_LEVEL),DEF=$(abspath $(CHECK_TOP_FLOORPLAN)))

# the four manufacturability rules on each level's routed database: clock layers, padding, the
# tile's M6 reservation and the top's M7 reservation, each with its count
check-rules: check-rules-tile check-rules-top

check-rules-tile: $(CHECK_TILE_RULES)
	cat $<

check-rules-top: $(CHECK_TOP_FINAL).rules
	cat $<

# Spare groups of a layout, each cell listed with its master and place in CHECK_DEF.spares. A
# group that lacks a cell, a spare flop off core_clk, scan_en or the chains, an open input or a
# cell that is not fixed fails. With SPARE_EXPECTED, every cell of an earlier listing must stand
# where it stood.
.PHONY: spare-rules spare-faults check-spares check-spares-tile-f256 check-spares-top-f256
spare-rules:
	DEF=$(abspath $(CHECK_DEF)) REPORT=$(abspath $(CHECK_DEF)).spares \
	  $(if $(SPARE_EXPECTED),SPARE_EXPECTED=$(abspath $(SPARE_EXPECTED))) \
	  $(call orfs_script,$(LEVEL),scripts/spare_cells.tcl,spare_cells) > $(CHECK_DEF).spares.log 2>&1 \
	  || { grep -E '^(PASS|FAIL)|Error' $(CHECK_DEF).spares.log; exit 1; }
	grep -E '^(PASS|FAIL|NOTE)' $(CHECK_DEF).spares

# the derivative's groups as its floorplan placed them and on its routed layouts, and the
# check's fault cases on its placed tile
check-spares: check-spares-tile-f256 check-spares-top-f256 spare-faults

spare-faults: $(FLOW_BUILD)/rtr_tile_f256/placed.def
	failed=0; for fault in tests/cases/spares/*.sh; do $$fault || failed=1; done; exit $$failed

check-spares-tile-f256 check-spares-top-f256: check-spares-%-f256: $(FLOW_BUILD)/rtr_%_f256/floorplan.def \
    $(FLOW_BUILD)/rtr_%_f256/final.def
	$(MAKE) --no-print-directory spare-rules LEVEL=rtr_$*_f256 CHECK_DEF=$(FLOW_BUILD)/rtr_$*_f256/floorplan.def
	$(MAKE) --no-print-directory spare-rules LEVEL=rtr_$*_f256 CHECK_DEF=$(FLOW_BUILD)/rtr_$*_f256/final.def \
	  SPARE_EXPECTED=$(FLOW_BUILD)/rtr_$*_f256/floorplan.def.spares
