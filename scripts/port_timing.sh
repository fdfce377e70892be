#!/bin/bash
# East port timing of a placed database at ss, tt and ff
# Usage: scripts/port_timing.sh DATABASE VIEWS_DIR REPORT
# Each corner runs in a session of its own, with ideal clocks and placement
# parasitics, in func mode.
set -eu
db=$1
views=$2
report=$3
rm -f $report
for corner in ss tt ff; do
  echo "port_timing: $corner"
  PORT_CORNER=$corner PORT_DB=$db PORT_VIEWS=$views PORT_SDC=constraints/func.sdc PORT_RPT=$report \
    openroad -no_init -no_splash -threads 1 -exit flow/port_timing.tcl > $report.$corner.log 2>&1 || {
    tail -5 $report.$corner.log
    echo "port_timing: $corner failed"
    exit 1
  }
done
lines=$(grep -c "^port_timing:" $report)
if [ "$lines" -ne 18 ]; then
  echo "port_timing: $lines lines in $report, 18 expected"
  exit 1
fi
cat $report
