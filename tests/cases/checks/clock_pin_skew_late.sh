#!/bin/sh
# ctl_clk given 100 ps of source latency at its pin is more lag than the top allows, which the
# clock pin skew check must refuse.
set -e
make=${FLOW_MAKE:-make}
work=build/checks/faults/clock_pin_skew_late
rm -rf $work && mkdir -p $work
cp eco/constraints/rtr_top.func.sdc $work/rtr_top.func.sdc
echo 'set_clock_latency -source 100 [get_clocks ctl_clk]' >> $work/rtr_top.func.sdc
if $make --no-print-directory check-clock-pin-skew CHECKS=$work CHECK_TOP_CONSTRAINTS=$work > $work/make.log 2>&1; then
  echo "the clock pin skew check passed a late ctl_clk"
  exit 1
fi
grep -q '^FAIL ctl_clk may lag' $work/clock_pin_skew_rtr_top.rpt || { echo "the clock pin skew check failed for another reason"; exit 1; }
echo "the clock pin skew check refuses a late ctl_clk"
