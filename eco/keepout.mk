# Process-monitor keep-out in the top's abstract. The stretches of the channel under the keep-out
# that the abstract opens to the south edge: layer, then west and east edge in um.
KEEPOUT = 124.488 111.780 154.488 141.780
KEEPOUT_CHANNEL = M1 133.488 145.488 M3 138.690 144.216

# The keep-out step, run in the same setting and on the same database right after
# flow/common/abstract.tcl has written the abstract into the views folder:
#   $(call keepout_abstract,level,views folder[,work folder])
define keepout_abstract
STAGE=6_final VIEWS=$(abspath $(2)) KEEPOUT_CHANNEL='$(KEEPOUT_CHANNEL)' \
  $(call orfs_script,$(1),eco/abstract_keepout.tcl,abstract_keepout,$(3)) > $(2)/keepout.log 2>&1 \
  || { grep -E 'Error|ERROR' $(2)/keepout.log; exit 1; }
grep -E '^(Count|Channel|Abstract)' $(2)/keepout.log
endef

# An abstract against the keep-out and the channel, read by OpenROAD with the PDK's technology
# LEF. KEEPOUT_LEF names the abstract.
KEEPOUT_LEF ?= $(ECO2_TOP)/abstract/rtr_top.lef
KEEPOUT_DESIGN = rtr_top

.PHONY: check-keepout
check-keepout: $(KEEPOUT_LEF) eco/check_keepout.tcl
	TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef ABSTRACT=$(abspath $(KEEPOUT_LEF)) \
	  DESIGN_NAME=$(KEEPOUT_DESIGN) KEEPOUT='$(KEEPOUT)' KEEPOUT_CHANNEL='$(KEEPOUT_CHANNEL)' \
	  $(OPENROAD) -exit -no_init -no_splash -threads 1 eco/check_keepout.tcl > $(KEEPOUT_LEF).keepout 2>&1 \
	  || { grep -E '^(PASS|FAIL)|Error' $(KEEPOUT_LEF).keepout; exit 1; }
	grep -E '^(PASS|FAIL)' $(KEEPOUT_LEF).keepout

# The monitor's nets routed in a one-block SoC along the channel on M3, with the test case's
# guides, by OpenROAD's detailed router, and a picture of the channel beside the route. The
# open channel routes in about three minutes on one thread. A closed one kept the router in its
# last pass for over 40 minutes, so the check fails at ten.
KEEPOUT_CASE = tests/cases/keepout

.PHONY: check-keepout-route
check-keepout-route: $(KEEPOUT_LEF) eco/route_keepout.tcl
	mkdir -p $(KEEPOUT_LEF).route
	TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef ABSTRACT=$(abspath $(KEEPOUT_LEF)) \
	  MONITOR_LEF=$(abspath $(KEEPOUT_CASE))/monitor.lef SOC_DEF=$(abspath $(KEEPOUT_CASE))/soc.def \
	  SOC_GUIDE=$(abspath $(KEEPOUT_CASE))/soc.guide OUT=$(abspath $(KEEPOUT_LEF)).route QT_QPA_PLATFORM=offscreen \
	  timeout 600 $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_CORES) eco/route_keepout.tcl \
	  > $(KEEPOUT_LEF).route/route.log 2>&1 || { grep -E '^(PASS|FAIL)|Error' $(KEEPOUT_LEF).route/route.log; exit 1; }
	grep -E '^(PASS|FAIL)' $(KEEPOUT_LEF).route/route.log
