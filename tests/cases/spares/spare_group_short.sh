#!/bin/sh
# A spare group whose NAND gate is deleted lacks a cell, which the spare cell check must refuse.
set -e
make=${FLOW_MAKE:-make}
level=${SPARE_LEVEL:-rtr_tile_f256}
layout=${SPARE_DEF:-build/flow/$level/placed.def}
work=build/checks/faults/spare_group_short
mkdir -p $work
gate=$(sed -n 's/^ *- \(spare_[0-9]*_[0-9]*\)_nand .*/\1/p' $layout | head -1)
[ -n "$gate" ] || { echo "no spare NAND gate found in $layout"; exit 1; }
sed -e "/^ *- ${gate}_nand /d" -e "s/ ( ${gate}_nand [A-Z0-9]* )//g" $layout > $work/placed.def
if $make --no-print-directory spare-rules LEVEL=$level CHECK_DEF=$work/placed.def > $work/make.log 2>&1; then
  echo "the spare cell check passed a group without its NAND gate"
  exit 1
fi
grep -q "^FAIL $gate has no nand$" $work/placed.def.spares || { echo "the spare cell check failed for another reason"; exit 1; }
echo "the spare cell check refuses a group without its NAND gate"
