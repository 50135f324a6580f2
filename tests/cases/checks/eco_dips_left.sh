#!/bin/sh
# With no round of reroute allowed, the ECO of the top must stop on the dips of the released top.
set -e
make=${FLOW_MAKE:-make}
work=build/checks/faults/eco_dips_left
rm -rf $work && mkdir -p $work
cp build/flow/rtr_top_eco1/start.def $work/start.def
if $make --no-print-directory -o $work/start.def $work/patched.def ECO_TOP=$work ECO_REROUTE_ROUNDS=0 \
    > $work/make.log 2>&1; then
  echo "the ECO passed a layout with its dips left"
  exit 1
fi
grep -q '^dips are left after 0 rounds' $work/make.log || { echo "the ECO failed for another reason"; exit 1; }
echo "the ECO refuses to end with dips left"
