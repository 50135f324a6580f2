#!/bin/sh
# The shift constraints of release 1.0 hold scan_en at 1, so that none of its paths is timed,
# which the scan enable check must refuse.
set -e
make=${FLOW_MAKE:-make}
work=build/checks/faults/scan_enable_held
rm -rf $work && mkdir -p $work
cp constraints/rtr_top.shift.sdc $work/rtr_top.shift.sdc
grep -q 'set_case_analysis 1 \[get_ports scan_en\]' $work/rtr_top.shift.sdc || { echo "scan_en is not held in the shift constraints of 1.0"; exit 1; }
if $make --no-print-directory check-scan-enable CHECKS=$work CHECK_TOP_CONSTRAINTS=$work > $work/make.log 2>&1; then
  echo "the scan enable check passed with scan_en held"
  exit 1
fi
grep -q 'no max path from scan_en' $work/scan_enable_rtr_top.log || { echo "the scan enable check failed for another reason"; exit 1; }
echo "the scan enable check refuses scan_en held at 1"
