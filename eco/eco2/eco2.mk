# ECO 2 of the top: FUNC_ENABLE, a functional change patched at named pins of ECO 1's routed top,
# which make rebuilds unchanged as its start. Release 1.2's RTL and bench are the copies that
# its patches make of rtl/ and tb/.
ECO2_TOP = $(FLOW_BUILD)/rtr_top_eco2
ECO2_WORK = $(ECO2_TOP)/orfs
ECO2_RESULTS = $(ECO2_TOP)/$(ORFS_RESULTS)/rtr_top/base
ECO2_PATCHES = eco/eco2/rtl.patch eco/eco2/tb.patch
ECO2_SOURCE = $(ECO2_TOP)/src
ECO2_RTL_SOURCES = $(patsubst %,$(ECO2_SOURCE)/%,$(RTL_SOURCES))

.PHONY: eco2-sources synth-top-eco2 final-top-eco2 views-top-eco2 check-design-top-eco2

# patched copies of the RTL and the benches
eco2-sources: $(ECO2_SOURCE)/patched

# The checksums of the patched RTL tell synthesis when to run again.
$(ECO2_SOURCE)/patched $(ECO2_SOURCE)/rtl.md5 &: $(call stamp,$(RTL_SOURCES) $(wildcard tb/*.sv) $(ECO2_PATCHES))
	rm -rf $(ECO2_SOURCE) && mkdir -p $(ECO2_SOURCE)
	cp -r rtl tb $(ECO2_SOURCE)/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO2_SOURCE) < $$patch || exit 1; \
	done
	cd $(ECO2_SOURCE) && md5sum rtl/*.sv > rtl.md5
	touch $(ECO2_SOURCE)/patched

# Release 1.2's RTL through the same synthesis as the released levels. The netlist is the
# reference of the sign-off command's equivalence check; the layout takes no cell from it.
synth-top-eco2: $(ECO2_TOP)/synth/rtr_top.v

$(ECO2_TOP)/synth/rtr_top.v : $(call stamp,$(ECO2_SOURCE)/rtl.md5 constraints/rtr_top.func.sdc tools/synth.tcl)
	$(call synthesize,rtr_top,$(ECO2_TOP)/synth,constraints/rtr_top.func.sdc,rtr_tile,$(ECO2_RTL_SOURCES))

# the design check of release 1.2's RTL and bench: lock, design, bench, coverage and mutants
check-design-top-eco2: $(ECO2_SOURCE)/patched
	signoff run signoff/rtr_top_eco2.toml $(signoff_cores) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/rtr_top_eco2.design

#   $(call eco2_script,script,log,settings)
define eco2_script
$(3) ROUTER_ECO_TCL=$(abspath $(ROUTER_ECO)) \
  $(call orfs_script,rtr_top,$(1),$(2),$(ECO2_WORK)) > $(ECO2_TOP)/$(2).log 2>&1 || { tail -20 $(ECO2_TOP)/$(2).log; exit 1; }; \
grep '^ECO:' $(ECO2_TOP)/$(2).log
endef

# The patch places the new cells with the changed nets' wiring taken out, and a scratch session
# routes the new and changed nets with every other net held; their wiring goes into the patched
# DEF. Where held wiring shuts a new cell's pin in, or the router leaves a violation beside a new
# cell, that cell's site is closed and the round repeats, at most twenty times.
ECO2_ROUNDS = 20
ECO2_OUTPUTS = $(ECO2_TOP)/spliced.def $(ECO2_TOP)/patched.v $(ECO2_TOP)/routed.nets $(ECO2_TOP)/cells.tsv \
  $(ECO2_TOP)/removed_fill.txt $(ECO2_TOP)/closed_sites.txt

$(ECO2_OUTPUTS) : NUM_CORES = $(rtr_top_CORES)
$(ECO2_OUTPUTS) &: $(call stamp,$(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc $(ECO_TOP)/final.slow.spef \
    eco/eco2/patch.tcl eco/eco2/route.tcl eco/eco2/shut_sites.py eco/splice_nets.py $(ROUTER_ECO))
	mkdir -p $(ECO2_TOP)
	rm -f $(ECO2_OUTPUTS) $(ECO2_TOP)/patch_*.log $(ECO2_TOP)/route_*.log
	touch $(ECO2_TOP)/closed_sites.txt
	for round in $$(seq 1 $(ECO2_ROUNDS)); do \
	  $(call eco2_script,eco/eco2/patch.tcl,patch_$$round,ECO_START_DB=$(abspath $(ECO_RESULTS))/6_1_fill.odb \
	    ECO_START_SDC=$(abspath $(ECO_RESULTS))/6_1_fill.sdc ECO_START_SPEF=$(abspath $(ECO_TOP))/final.slow.spef \
	    ECO_NETS=$(abspath $(ECO2_TOP))/routed.nets ECO_REMOVED_FILL=$(abspath $(ECO2_TOP))/removed_fill.txt \
	    ECO_CELLS=$(abspath $(ECO2_TOP))/cells.tsv ECO_DEF=$(abspath $(ECO2_TOP))/patched.def \
	    ECO_VERILOG=$(abspath $(ECO2_TOP))/patched.v ECO_AVOID=$(abspath $(ECO2_TOP))/closed_sites.txt); \
	  if ECO_PATCHED_DEF=$(abspath $(ECO2_TOP))/patched.def ECO_START_SDC=$(abspath $(ECO_RESULTS))/6_1_fill.sdc \
	      ECO_NETS=$(abspath $(ECO2_TOP))/routed.nets ECO_DRC=$(abspath $(ECO2_TOP))/route.drc \
	      ECO_CELLS=$(abspath $(ECO2_TOP))/cells.tsv \
	      ECO_ROUTED_DEF=$(abspath $(ECO2_TOP))/routed.def ROUTER_ECO_TCL=$(abspath $(ROUTER_ECO)) \
	      $(call orfs_script,rtr_top,eco/eco2/route.tcl,route_$$round,$(ECO2_WORK)) > $(ECO2_TOP)/route_$$round.log 2>&1; then \
	    grep '^ECO:' $(ECO2_TOP)/route_$$round.log; \
	    python3 eco/splice_nets.py $(ECO2_TOP)/patched.def $(ECO2_TOP)/routed.def $(ECO2_TOP)/routed.nets \
	      $(ECO2_TOP)/spliced.def.partial || exit 1; \
	    rm -f $(ECO2_TOP)/routed.def; \
	    mv $(ECO2_TOP)/spliced.def.partial $(ECO2_TOP)/spliced.def; \
	    exit 0; \
	  fi; \
	  grep '^ECO:' $(ECO2_TOP)/route_$$round.log; \
	  python3 eco/eco2/shut_sites.py $(ECO2_TOP)/route_$$round.log $(ECO2_TOP)/cells.tsv $(ECO2_TOP)/route.drc \
	    $(ECO2_TOP)/routed.nets $(ECO2_TOP)/closed_sites.txt --no-access '$(ROUTER_NO_ACCESS)' \
	    || { tail -20 $(ECO2_TOP)/route_$$round.log; exit 1; }; \
	done; \
	echo "new cells are still shut in after $(ECO2_ROUNDS) rounds"; exit 1

# ECO 1's constraints, copied by the rule of its database; named here as its outputs, so that a
# parallel make waits for that rule instead of finding no rule for them
$(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc : $(ECO_RESULTS)/6_1_fill.odb
	test -s $@

# the database read from that DEF, checked whole for opens and spacing
$(ECO2_RESULTS)/6_1_fill.odb : NUM_CORES = $(rtr_top_CORES)
$(ECO2_RESULTS)/6_1_fill.odb : $(call stamp,$(ECO2_TOP)/spliced.def eco/db_from_def.tcl $(ROUTER_ECO) \
    $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc)
	mkdir -p $(ECO2_RESULTS)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_final.sdc
	ECO_DEF=$(abspath $(ECO2_TOP))/spliced.def ECO_DB=$(abspath $@).partial ECO_DRC=$(abspath $(ECO2_TOP))/spliced.drc \
	  ROUTER_ECO_TCL=$(abspath $(ROUTER_ECO)) \
	  $(call orfs_script,rtr_top,eco/db_from_def.tcl,eco_database,$(ECO2_WORK))
	mv $@.partial $@

# the flow's final report, extraction and GDS merge on the ECO's database
$(ECO2_RESULTS)/6_final.gds : $(call stamp,$(ECO2_RESULTS)/6_1_fill.odb $(TILE)/final.gds \
    flow/rtr_top/final_rc.tcl flow/rtr_top/config.mk)
	rm -f $(ECO2_RESULTS)/6_final.*
	cp $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/rtr_top/config.mk) WORK_HOME=$(abspath $(ECO2_WORK)) \
	  OPENROAD_EXE=$(shell command -v $(PNR)) NUM_CORES=$(rtr_top_CORES) do-6_report do-gds

# ECO 1's final DEF is the start that the ECO's sign-off holds it to.
final-top-eco2: $(ECO2_TOP)/final.def $(ECO2_TOP)/final.gds $(ECO2_TOP)/final.v $(ECO2_TOP)/final.slow.spef \
    $(ECO2_TOP)/final.fast.spef $(ECO2_TOP)/final.timing.rpt $(ECO2_TOP)/final.scan_chains.txt \
    $(ECO2_TOP)/final.rules.report $(ECO2_TOP)/new_paths.rpt $(ECO2_TOP)/synth/rtr_top.v $(ECO_TOP)/final.def

$(ECO2_TOP)/final.def $(ECO2_TOP)/final.gds $(ECO2_TOP)/final.v $(ECO2_TOP)/final.slow.spef $(ECO2_TOP)/final.fast.spef &: \
    $(call stamp,$(ECO2_RESULTS)/6_final.gds)
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_TOP)/final.def
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_TOP)/final.gds
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_TOP)/final.v
	cp $(ECO2_RESULTS)/6_final.spef $(ECO2_TOP)/final.slow.spef
	cp $(ECO2_RESULTS)/6_final.spef $(ECO2_TOP)/final.fast.spef

$(ECO2_TOP)/final.timing.rpt : $(call stamp,$(ECO2_TOP)/final.slow.spef $(ECO2_TOP)/final.fast.spef flow/common/export.tcl)
	STAGE=6_final WRITE_LAYOUT=0 REPORT_TIMING=1 PARASITICS=$(abspath $(ECO2_TOP))/final EXPORT=$(abspath $(ECO2_TOP))/final \
	  $(call orfs_script,rtr_top,flow/common/export.tcl,export_final,$(ECO2_WORK))

# the timing of the paths from FUNC_ENABLE's flops, into core_clk for the clock pin skew budget
$(ECO2_TOP)/new_paths.rpt : $(call stamp,$(ECO2_TOP)/final.slow.spef eco/eco2/new_paths.tcl)
	SPEF=$(abspath $(ECO2_TOP))/final.slow.spef REPORT=$(abspath $@).partial \
	  $(call orfs_script,rtr_top,eco/eco2/new_paths.tcl,new_paths,$(ECO2_WORK))
	mv $@.partial $@

$(ECO2_TOP)/final.rules.report : $(call stamp,$(ECO2_RESULTS)/6_final.gds flow/common/route_rules.tcl \
    flow/common/padding_rule.tcl)
	$(call rules_report,rtr_top,$@,$(ECO2_WORK))

$(ECO2_TOP)/final.rules : $(call stamp,$(ECO2_TOP)/final.rules.report)
	if grep '^FAIL' $(ECO2_TOP)/final.rules.report; then exit 1; fi
	cp $(ECO2_TOP)/final.rules.report $@

$(ECO2_TOP)/final.scan_chains.txt : $(call stamp,$(ECO2_RESULTS)/6_final.gds flow/common/scan_chains.tcl \
    $(TILE)/final.scan_chains.txt)
	STAGE=6_final CHAINS=$(abspath $@).partial BLOCK_CHAINS=$(abspath $(TILE))/final.scan_chains.txt \
	  $(call orfs_script,rtr_top,flow/common/scan_chains.tcl,scan_chains_final,$(ECO2_WORK))
	mv $@.partial $@

# The views of the ECO's top for the SoC, as those of ECO 1, with the ECO's constraints.
views-top-eco2: $(ECO2_TOP)/abstract/rtr_top.lef $(ECO2_TOP)/abstract/rtr_top.slow.lib \
    $(ECO2_TOP)/abstract/rtr_top.fast.lib $(ECO2_TOP)/abstract/rtr_top.typical.lib $(ECO2_TOP)/abstract/rtr_top.pins

$(ECO2_TOP)/abstract/rtr_top.slow.lib $(ECO2_TOP)/abstract/rtr_top.fast.lib $(ECO2_TOP)/abstract/rtr_top.typical.lib : \
    export CONSTRAINTS_DIR = $(abspath $(ECO_CONSTRAINTS))
$(ECO2_TOP)/abstract/rtr_top.slow.lib $(ECO2_TOP)/abstract/rtr_top.fast.lib $(ECO2_TOP)/abstract/rtr_top.typical.lib &: \
    $(call stamp,$(ECO2_TOP)/final.slow.spef $(ECO2_TOP)/final.fast.spef flow/common/timing_model.tcl \
    $(ECO_CONSTRAINTS)/rtr_top.func.sdc $(TILE)/abstract/rtr_tile.typical.lib)
	mkdir -p $(ECO2_TOP)/abstract
	for corner in slow fast typical; do \
	  spef=$$corner; [ $$corner = typical ] && spef=slow; \
	  VIEW_CORNER=$$corner STAGE=6_final SPEF=$(abspath $(ECO2_TOP))/final.$$spef.spef VIEWS=$(abspath $(ECO2_TOP))/abstract \
	    $(call orfs_script,rtr_top,flow/common/timing_model.tcl,timing_model_$$corner,$(ECO2_WORK)) $(TOP_TYPICAL_LIBS) \
	    || exit 1; \
	done

$(ECO2_TOP)/abstract/rtr_top.lef $(ECO2_TOP)/abstract/rtr_top.pins &: $(call stamp,$(ECO2_TOP)/final.def \
    flow/common/abstract.tcl eco/abstract_keepout.tcl)
	mkdir -p $(ECO2_TOP)/abstract
	ABSTRACT_OPEN_LAYER=M7 STAGE=6_final VIEWS=$(abspath $(ECO2_TOP))/abstract \
	  $(call orfs_script,rtr_top,flow/common/abstract.tcl,abstract,$(ECO2_WORK))
	$(call keepout_abstract,rtr_top,$(ECO2_TOP)/abstract,$(ECO2_WORK))

$(call handoff_sdc,rtr_top,$(ECO2_TOP)) : export CONSTRAINTS_DIR = $(abspath $(ECO_CONSTRAINTS))
$(call handoff_sdc,rtr_top,$(ECO2_TOP)) &: $(call stamp,$(ECO2_RESULTS)/6_final.gds $(ECO2_TOP)/final.slow.spef \
    flow/common/handoff_constraints.tcl flow/common/timing_summary.tcl \
    $(ECO_CONSTRAINTS)/rtr_top.func.sdc $(ECO_CONSTRAINTS)/rtr_top.shift.sdc $(TILE)/abstract/rtr_tile.typical.lib)
	$(call handoff_constraints,rtr_top,$(ECO2_TOP),$(TOP_TYPICAL_LIBS),$(ECO2_WORK))

$(ECO2_TOP)/abstract/rtr_top.constraints_check : $(call stamp,$(call handoff_sdc,rtr_top,$(ECO2_TOP)) $(ECO2_TOP)/final.v \
    flow/common/handoff_constraints_check.tcl flow/common/timing_summary.tcl)
	$(call handoff_constraints_check,rtr_top,$(ECO2_TOP),$@,$(TOP_TYPICAL_LIBS),$(ECO2_WORK))

# The top's hand-off comes from ECO 2's database, and its manifest names the ECO.
$(HANDOFF)/rtr_top/manifest.txt : $(call stamp,$(call handoff_files,rtr_top,$(ECO2_TOP)) \
    $(ECO2_TOP)/abstract/rtr_top.constraints_check)
	$(call handoff,rtr_top,$(ECO2_TOP))
	{ echo ""; echo "database: rtr_top_eco2, the functional ECO 2 (FUNC_ENABLE) on ECO 1's routed top of release 1.1"; } \
	  >> $(HANDOFF)/rtr_top/manifest.txt
