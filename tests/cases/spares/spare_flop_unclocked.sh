#!/bin/sh
# A spare flop taken off its clock net is no longer on core_clk, which the spare cell check must refuse.
set -e
make=${FLOW_MAKE:-make}
level=${SPARE_LEVEL:-rtr_tile_f256}
layout=${SPARE_DEF:-build/flow/$level/placed.def}
work=build/checks/faults/spare_flop_unclocked
mkdir -p $work
flop=$(sed -n 's/^ *- \(spare_[0-9]*_[0-9]*_flop0\) .*/\1/p' $layout | head -1)
[ -n "$flop" ] || { echo "no spare flop found in $layout"; exit 1; }
sed "s/ ( $flop CLK )//" $layout > $work/placed.def
cmp -s $layout $work/placed.def && { echo "no clock pin of $flop found"; exit 1; }
if $make --no-print-directory spare-rules LEVEL=$level CHECK_DEF=$work/placed.def > $work/make.log 2>&1; then
  echo "the spare cell check passed an unclocked spare flop"
  exit 1
fi
grep -q "^FAIL $flop is not clocked from core_clk" $work/placed.def.spares || { echo "the spare cell check failed for another reason"; exit 1; }
echo "the spare cell check refuses an unclocked spare flop"
