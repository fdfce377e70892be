#!/bin/sh
# Four-state reset simulation of the whole block in Icarus
# Usage: scripts/reset_xcheck_sim.sh [FILE_TO_REPLACE REPLACEMENT]
# DESIGN_JSON names the design description whose RTL files are simulated
# (default design.json), such as build/error_irq/src/design.json for release 1.1.
# It runs about 22,700 samples (one acquisition, three windows of bins) and
# then each reset alone, in about five minutes; it does not run two slots.
set -u

name=reset_xcheck
verdict="RESET XCHECK"
bench=reset_xcheck_tb
note="running (a few minutes)"
. "$(dirname "$0")/rtl_cell_sim.sh"
