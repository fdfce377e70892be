#!/bin/sh
# OCC pulse simulation of the whole block with the kit's cell models
# Usage: scripts/occ_pulse_sim.sh [FILE_TO_REPLACE REPLACEMENT]
set -u

name=occ_pulse
verdict="OCC PULSE"
bench=occ_pulse_tb
note="running"
. "$(dirname "$0")/rtl_cell_sim.sh"
