# ECO 1 of the top: a metal-only change on the routed top of release 1.0, which the flow rebuilds
# unchanged as its start. Its database, views and hand-off stand in their own folder.
ECO_TOP = $(FLOW_BUILD)/rtr_top_eco1
ECO_WORK = $(ECO_TOP)/orfs
ECO_RESULTS = $(ECO_TOP)/$(ORFS_RESULTS)/rtr_top/base
ECO_CONSTRAINTS = eco/constraints
# Rounds of the reroute, and the margin in microns by which each round closes M2 to M5 around
# the sites of its trunks. The first round joins cut trunks, and later ones route them anew.
ECO_REROUTE_ROUNDS = 4
ECO_SITE_MARGINS = 0.1 0.5 0.5 0.5

# the router's own commands that the ECO uses
ROUTER_ECO = tools/eco_router.tcl

.PHONY: eco-top final-top-eco1 views-top-eco1

eco-top: final-top-eco1

# the released top's database before its final report, made by the flow's final stage
$(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc : $(TOP_RESULTS)/6_final.gds
	test -s $@

# the released top as DEF, routing obstructions included
$(ECO_TOP)/start.def : $(call stamp,$(TOP_RESULTS)/6_1_fill.odb eco/def_from_db.tcl)
	mkdir -p $(ECO_TOP)
	ECO_DB=$(abspath $(TOP_RESULTS))/6_1_fill.odb ECO_DEF=$(abspath $@).partial \
	  $(call orfs_script,rtr_top,eco/def_from_db.tcl,eco_start,$(ECO_WORK))
	mv $@.partial $@

# In each round the dips of the trunks are listed and cut out of their wiring, and a scratch
# session that holds every other net routes the trunks on M6 and M7 again; the new wiring goes
# into the DEF of the round before. The rounds end when no dip is left, and fail if one is left
# after the last.
#   $(call eco_script,script,log,settings)
define eco_script
$(3) ECO_START_SDC=$(abspath $(TOP_RESULTS))/6_1_fill.sdc ROUTER_ECO_TCL=$(abspath $(ROUTER_ECO)) \
  $(call orfs_script,rtr_top,$(1),$(2),$(ECO_WORK)) > $(ECO_TOP)/$(2).log 2>&1 || { tail -20 $(ECO_TOP)/$(2).log; exit 1; }; \
grep '^ECO:' $(ECO_TOP)/$(2).log
endef

ECO_ROUND = $(abspath $(ECO_TOP))/round

$(ECO_TOP)/patched.def $(ECO_TOP)/rerouted.nets $(ECO_TOP)/sites.tsv : NUM_CORES = $(rtr_top_CORES)
$(ECO_TOP)/patched.def $(ECO_TOP)/rerouted.nets $(ECO_TOP)/sites.tsv &: $(call stamp,$(ECO_TOP)/start.def \
    $(TOP_RESULTS)/6_1_fill.sdc eco/dips.tcl eco/dip_sites.tcl eco/trim_dips.py eco/clock_layers.tcl \
    eco/splice_nets.py $(ROUTER_ECO))
	rm -rf $(ECO_ROUND) $(ECO_TOP)/patched.def $(ECO_TOP)/rerouted.nets $(ECO_TOP)/sites.tsv $(ECO_TOP)/dip_sites_*.log \
	  $(ECO_TOP)/clock_layers_*.log
	mkdir -p $(ECO_ROUND)
	cp $(ECO_TOP)/start.def $(ECO_ROUND)/0.def
	for round in $$(seq 1 $$(( $(ECO_REROUTE_ROUNDS) + 1 ))); do \
	  before=$$(( round - 1 )); \
	  $(call eco_script,eco/dip_sites.tcl,dip_sites_$$round,ECO_START_DEF=$(ECO_ROUND)/$$before.def \
	    ECO_SITES=$(ECO_ROUND)/$$round.sites.tsv); \
	  [ $$(wc -l < $(ECO_ROUND)/$$round.sites.tsv) -gt 1 ] || break; \
	  [ $$round -le $(ECO_REROUTE_ROUNDS) ] || { echo "dips are left after $(ECO_REROUTE_ROUNDS) rounds"; exit 1; }; \
	  python3 eco/trim_dips.py $(ECO_ROUND)/$$before.def $(ECO_ROUND)/$$round.sites.tsv $(ECO_ROUND)/$$round.trimmed.def \
	    || exit 1; \
	  $(call eco_script,eco/clock_layers.tcl,clock_layers_$$round,ECO_TRIMMED_DEF=$(ECO_ROUND)/$$round.trimmed.def \
	    ECO_SITES=$(ECO_ROUND)/$$round.sites.tsv ECO_DRC=$(ECO_ROUND)/$$round.drc \
	    ECO_ROUTED_DEF=$(ECO_ROUND)/$$round.routed.def ECO_NETS=$(ECO_ROUND)/$$round.nets \
	    ECO_CLOSED_SITES="$$(ls $(ECO_ROUND)/*.sites.tsv)" ECO_ROUTE_ANEW=$$(( round > 1 )) \
	    ECO_SITE_MARGIN=$$(echo $(ECO_SITE_MARGINS) | cut -d' ' -f$$round)); \
	  python3 eco/splice_nets.py $(ECO_ROUND)/$$before.def $(ECO_ROUND)/$$round.routed.def $(ECO_ROUND)/$$round.nets \
	    $(ECO_ROUND)/$$round.def || exit 1; \
	  cp $(ECO_ROUND)/$$round.def $(ECO_TOP)/patched.def; \
	done
	test -s $(ECO_TOP)/patched.def
	cat $(ECO_ROUND)/*.nets | sort -u > $(ECO_TOP)/rerouted.nets
	cp $(ECO_ROUND)/1.sites.tsv $(ECO_TOP)/sites.tsv
	rm -f $(ECO_ROUND)/*.def

# the database read from the patched DEF
$(ECO_RESULTS)/6_1_fill.odb : NUM_CORES = $(rtr_top_CORES)
$(ECO_RESULTS)/6_1_fill.odb : $(call stamp,$(ECO_TOP)/patched.def eco/db_from_def.tcl $(ROUTER_ECO) $(TOP_RESULTS)/6_1_fill.sdc \
    $(TOP_RESULTS)/6_final.sdc)
	mkdir -p $(ECO_RESULTS)
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	ECO_DEF=$(abspath $(ECO_TOP))/patched.def ECO_DB=$(abspath $@).partial ECO_DRC=$(abspath $(ECO_TOP))/patched.drc \
	  ROUTER_ECO_TCL=$(abspath $(ROUTER_ECO)) \
	  $(call orfs_script,rtr_top,eco/db_from_def.tcl,eco_database,$(ECO_WORK))
	mv $@.partial $@

# the flow's final report, extraction and GDS merge on the ECO's database
$(ECO_RESULTS)/6_final.gds : $(call stamp,$(ECO_RESULTS)/6_1_fill.odb $(TILE)/final.gds \
    flow/rtr_top/final_rc.tcl flow/rtr_top/config.mk)
	rm -f $(ECO_RESULTS)/6_final.*
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/rtr_top/config.mk) WORK_HOME=$(abspath $(ECO_WORK)) \
	  OPENROAD_EXE=$(shell command -v $(PNR)) NUM_CORES=$(rtr_top_CORES) do-6_report do-gds

# The released top's DEF is the start that the ECO's sign-off holds it to.
final-top-eco1: $(ECO_TOP)/final.def $(ECO_TOP)/final.gds $(ECO_TOP)/final.v $(ECO_TOP)/final.slow.spef \
    $(ECO_TOP)/final.fast.spef $(ECO_TOP)/final.timing.rpt $(ECO_TOP)/final.scan_chains.txt $(ECO_TOP)/final.rules.report \
    $(TOP)/final.def

$(ECO_TOP)/final.def $(ECO_TOP)/final.gds $(ECO_TOP)/final.v $(ECO_TOP)/final.slow.spef $(ECO_TOP)/final.fast.spef &: \
    $(call stamp,$(ECO_RESULTS)/6_final.gds)
	cp $(ECO_RESULTS)/6_final.def $(ECO_TOP)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_TOP)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_TOP)/final.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_TOP)/final.slow.spef
	cp $(ECO_RESULTS)/6_final.spef $(ECO_TOP)/final.fast.spef

$(ECO_TOP)/final.timing.rpt : $(call stamp,$(ECO_TOP)/final.slow.spef $(ECO_TOP)/final.fast.spef flow/common/export.tcl)
	STAGE=6_final WRITE_LAYOUT=0 REPORT_TIMING=1 PARASITICS=$(abspath $(ECO_TOP))/final EXPORT=$(abspath $(ECO_TOP))/final \
	  $(call orfs_script,rtr_top,flow/common/export.tcl,export_final,$(ECO_WORK))

$(ECO_TOP)/final.rules.report : $(call stamp,$(ECO_RESULTS)/6_final.gds flow/common/route_rules.tcl \
    flow/common/padding_rule.tcl)
	$(call rules_report,rtr_top,$@,$(ECO_WORK))

$(ECO_TOP)/final.rules : $(call stamp,$(ECO_TOP)/final.rules.report)
	if grep '^FAIL' $(ECO_TOP)/final.rules.report; then exit 1; fi
	cp $(ECO_TOP)/final.rules.report $@

$(ECO_TOP)/final.scan_chains.txt : $(call stamp,$(ECO_RESULTS)/6_final.gds flow/common/scan_chains.tcl \
    $(TILE)/final.scan_chains.txt)
	STAGE=6_final CHAINS=$(abspath $@).partial BLOCK_CHAINS=$(abspath $(TILE))/final.scan_chains.txt \
	  $(call orfs_script,rtr_top,flow/common/scan_chains.tcl,scan_chains_final,$(ECO_WORK))
	mv $@.partial $@

# The views of the ECO's top for the SoC, as those of the released top, with the ECO's
# constraints.
views-top-eco1: $(ECO_TOP)/abstract/rtr_top.lef $(ECO_TOP)/abstract/rtr_top.slow.lib \
    $(ECO_TOP)/abstract/rtr_top.fast.lib $(ECO_TOP)/abstract/rtr_top.typical.lib $(ECO_TOP)/abstract/rtr_top.pins

$(ECO_TOP)/abstract/rtr_top.slow.lib $(ECO_TOP)/abstract/rtr_top.fast.lib $(ECO_TOP)/abstract/rtr_top.typical.lib : \
    export CONSTRAINTS_DIR = $(abspath $(ECO_CONSTRAINTS))
$(ECO_TOP)/abstract/rtr_top.slow.lib $(ECO_TOP)/abstract/rtr_top.fast.lib $(ECO_TOP)/abstract/rtr_top.typical.lib &: \
    $(call stamp,$(ECO_TOP)/final.slow.spef $(ECO_TOP)/final.fast.spef flow/common/timing_model.tcl \
    $(ECO_CONSTRAINTS)/rtr_top.func.sdc $(TILE)/abstract/rtr_tile.typical.lib)
	mkdir -p $(ECO_TOP)/abstract
	for corner in slow fast typical; do \
	  spef=$$corner; [ $$corner = typical ] && spef=slow; \
	  VIEW_CORNER=$$corner STAGE=6_final SPEF=$(abspath $(ECO_TOP))/final.$$spef.spef VIEWS=$(abspath $(ECO_TOP))/abstract \
	    $(call orfs_script,rtr_top,flow/common/timing_model.tcl,timing_model_$$corner,$(ECO_WORK)) $(TOP_TYPICAL_LIBS) \
	    || exit 1; \
	done

# The abstract of the ECO's top opens the process monitor's keep-out and its channel as well
# (eco/keepout.mk).
$(ECO_TOP)/abstract/rtr_top.lef $(ECO_TOP)/abstract/rtr_top.pins &: $(call stamp,$(ECO_TOP)/final.def \
    flow/common/abstract.tcl eco/abstract_keepout.tcl)
	mkdir -p $(ECO_TOP)/abstract
	ABSTRACT_OPEN_LAYER=M7 STAGE=6_final VIEWS=$(abspath $(ECO_TOP))/abstract \
	  $(call orfs_script,rtr_top,flow/common/abstract.tcl,abstract,$(ECO_WORK))
	$(call keepout_abstract,rtr_top,$(ECO_TOP)/abstract,$(ECO_WORK))

# hand-off constraints of the ECO's top, written and checked as the released top's, in the
# ECO's work folder
$(call handoff_sdc,rtr_top,$(ECO_TOP)) : export CONSTRAINTS_DIR = $(abspath $(ECO_CONSTRAINTS))
$(call handoff_sdc,rtr_top,$(ECO_TOP)) &: $(call stamp,$(ECO_RESULTS)/6_final.gds $(ECO_TOP)/final.slow.spef \
    flow/common/handoff_constraints.tcl flow/common/timing_summary.tcl \
    $(ECO_CONSTRAINTS)/rtr_top.func.sdc $(ECO_CONSTRAINTS)/rtr_top.shift.sdc $(TILE)/abstract/rtr_tile.typical.lib)
	$(call handoff_constraints,rtr_top,$(ECO_TOP),$(TOP_TYPICAL_LIBS),$(ECO_WORK))

$(ECO_TOP)/abstract/rtr_top.constraints_check : $(call stamp,$(call handoff_sdc,rtr_top,$(ECO_TOP)) $(ECO_TOP)/final.v \
    flow/common/handoff_constraints_check.tcl flow/common/timing_summary.tcl)
	$(call handoff_constraints_check,rtr_top,$(ECO_TOP),$@,$(TOP_TYPICAL_LIBS),$(ECO_WORK))
