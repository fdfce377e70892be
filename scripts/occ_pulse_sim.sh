#!/bin/sh
# OCC pulse simulation of the whole block with the kit's cell models
# Usage: scripts/occ_pulse_sim.sh [FILE_TO_REPLACE REPLACEMENT]
set -u

name=occ_pulse
verdict="OCC PULSE"
bench=occ_pulse_tb
note="running"

# Hold the bench's clock periods to the design description's
python3 "$(dirname "$0")/bench_periods.py" ${DESIGN_JSON:-design.json} tests/occ_clocks.svh \
  || { echo "$verdict FAIL: the bench's clock periods are not the design description's"; exit 1; }

. "$(dirname "$0")/rtl_cell_sim.sh"
