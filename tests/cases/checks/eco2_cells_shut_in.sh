#!/bin/sh
# With one round only, new cells that the held wiring shuts in or that sit beside a routing
# violation are left so, and ECO 2's patch must stop instead of splicing a partial route.
set -e
make=${FLOW_MAKE:-make}
work=build/checks/faults/eco2_cells_shut_in
rm -rf $work && mkdir -p $work
if $make --no-print-directory $work/spliced.def ECO2_TOP=$work ECO2_ROUNDS=1 > $work/make.log 2>&1; then
  echo "ECO 2's patch spliced a route with new cells shut in"
  exit 1
fi
grep -q 'still shut in after 1 rounds' $work/make.log || { echo "ECO 2's patch failed for another reason"; exit 1; }
test ! -e $work/spliced.def || { echo "ECO 2's patch left a spliced DEF behind"; exit 1; }
echo "ECO 2's patch refuses new cells left shut in"
