#!/bin/sh
# An M6 wire of a rerouted trunk taken out of the ECO's DEF leaves an open, which the check of
# the ECO's database must refuse.
set -e
make=${FLOW_MAKE:-make}
work=build/checks/faults/eco_layout_open
rm -rf $work && mkdir -p $work
net=$(head -1 build/flow/rtr_top_eco1/rerouted.nets)
awk -v net="$net" '/^NETS /{nets = 1} nets && $1 == "-" {inside = ($2 == net)} inside && !cut && $1 == "NEW" && $2 == "M6" {cut = 1; next} {print}' \
  build/flow/rtr_top_eco1/patched.def > $work/patched.def
cmp -s build/flow/rtr_top_eco1/patched.def $work/patched.def && { echo "no M6 wire of $net found to take out"; exit 1; }
if $make --no-print-directory -o $work/patched.def $work/orfs/results/asap7/rtr_top/base/6_1_fill.odb ECO_TOP=$work \
    > $work/make.log 2>&1; then
  echo "the check of the ECO's database passed an open"
  exit 1
fi
grep -q 'wiring faults in the ECO' $work/make.log || { echo "the check of the ECO's database failed for another reason"; exit 1; }
echo "the check of the ECO's database refuses an open"
