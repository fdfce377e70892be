#!/bin/sh
# Four-state reset simulation of the whole block in Icarus
# Usage: scripts/reset_xcheck_sim.sh [FILE_TO_REPLACE REPLACEMENT]
# DESIGN_JSON names the design description whose RTL files are simulated
# (default design.json). The run covers about 22,700 samples (one acquisition,
# three windows of bins) and then each reset alone, not two slots.
set -u

name=reset_xcheck
verdict="RESET XCHECK"
bench=reset_xcheck_tb
note="running (a few minutes)"

# Hold the bench's clock periods to the design description's
python3 "$(dirname "$0")/bench_periods.py" ${DESIGN_JSON:-design.json} tests/reset_xcheck_tb.sv \
  || { echo "$verdict FAIL: the bench's clock periods are not the design description's"; exit 1; }

. "$(dirname "$0")/rtl_cell_sim.sh"
