#!/bin/bash
# Sign-off and the project's own checks on the final layout
# Usage: scripts/signoff_all.sh OUT_DIR RESULTS_DIR FINAL_DIR FLOW_BUILD SCAN_CHAINS
# RESULTS_DIR holds the base variant's stages up to routing, FINAL_DIR the final
# database after the engineering change.
# Settings, each with its default:
#   SIGNOFF_CONFIG  sign-off configuration (signoff/galatia_sync_90.toml)
#   SIGNOFF_DESIGN  design description of the RTL checks (design.json)
#   SIGNOFF_SYNTH   folder of the reference synthesis, 1_2_yosys.v (RESULTS_DIR)
# Each check writes its log under OUT_DIR/own. A failing own check whose name
# stands in signoff/pending counts as open, as the sign-off command treats its
# own rows.
set -u

out=$1
results=$2
final=$3
build=$4
chains=$5
config=${SIGNOFF_CONFIG:-signoff/galatia_sync_90.toml}
design=${SIGNOFF_DESIGN:-design.json}
synth=${SIGNOFF_SYNTH:-$results}
mkdir -p $out/own

# Check the release's settings
# The run line sets the configuration's results and final, so it must declare both.
for file in $config $design $synth/1_2_yosys.v; do
  if [ ! -f $file ]; then
    echo "signoff_all: missing $file"
    exit 1
  fi
done
for var in results final; do
  if ! sed -n '/^\[vars\]/,/^\[/p' $config | grep -q "^$var *="; then
    echo "signoff_all: $config declares no $var under [vars]"
    exit 1
  fi
done
echo "signoff_all: configuration $config, design $design, synthesis $synth/1_2_yosys.v"

# The release run compares its figures with the record, so the two need runs
# of their own
if [ -n "${SIGNOFF_RECORD:-}" ] && [ -n "${SIGNOFF_RELEASE:-}" ]; then
  echo "signoff_all: SIGNOFF_RECORD and SIGNOFF_RELEASE need runs of their own"
  exit 1
fi
rm -f $out/own/summary.txt

# Run one own check, logging it, and record its verdict
failed=0
run_check() {
  local name=$1
  shift
  echo "signoff_all: $name"
  "$@" > $out/own/$name.log 2>&1
  local status=$?
  tail -3 $out/own/$name.log | sed "s/^/  /"
  local verdict=pass
  if [ $status -ne 0 ]; then
    if grep -q "^$name[[:space:]]" signoff/pending 2>/dev/null; then
      verdict=open
    else
      verdict=FAIL
      failed=1
    fi
  fi
  printf "%-16s %s\n" $name $verdict | tee -a $out/own/summary.txt
}

# Start the sign-off command
# It runs on 12 jobs beside the own checks, which are single-threaded.
# SIGNOFF_RECORD=1 writes the figures to runs/signoff.csv, and SIGNOFF_RELEASE=1
# applies the release bars, under which an open item fails.
flags="${SIGNOFF_RECORD:+--record} ${SIGNOFF_RELEASE:+--release}"
echo "signoff_all: signoff run $config -D results=$synth -D final=$final $flags --out $out/full"
signoff run $config -D results=$synth -D final=$final -j 12 $flags --out $out/full > $out/full.log 2>&1 &
signoff_pid=$!

# Run the project's own checks
run_check check_floorplan make --no-print-directory -o $results/3_3_place_gp.odb check-floorplan FLOW_BUILD=$build
run_check clock_report env CLOCK_OUT=$out/own/clock_report FLOW_VIEWS=$build/views \
  scripts/clock_report.sh $final/6_final.odb
run_check spare_report env SPARE_DB=$final/6_final.odb SPARE_SDC=constraints/flow.sdc SPARE_VIEWS=$build/views \
  SPARE_RPT=$out/own/spare_cells.rpt openroad -no_init -no_splash -threads 1 -exit scripts/spare_report.tcl
run_check scan_shift env BUILD_DIR=$out/own/scan_shift FLOW_RESULTS=$results SCAN_SYNTH=$synth FLOW_VIEWS=$build/views \
  scripts/scan_shift_sim.sh $final/6_final.odb $chains
run_check occ_pulse env BUILD_DIR=$out/own/occ_pulse DESIGN_JSON=$design scripts/occ_pulse_sim.sh
run_check occ_netlist env BUILD_DIR=$out/own/occ_netlist DESIGN_JSON=$design scripts/occ_netlist_sim.sh $final $build
run_check reset_xcheck env BUILD_DIR=$out/own/reset_xcheck DESIGN_JSON=$design scripts/reset_xcheck_sim.sh
run_check taps_bench env DESIGN_JSON=$design python3 scripts/taps_bench.py $out/own/taps_bench
# Targeted mutants of the error interrupt logic, on two jobs
run_check irq_mutants env DESIGN_JSON=$design IRQ_MUTANT_JOBS=2 \
  python3 scripts/irq_mutants.py tests/cases/error_irq_mutants.tsv $out/own/irq_mutants

# Wait for the sign-off command
wait $signoff_pid
signoff_status=$?
tail -5 $out/full.log

echo "signoff_all: own checks"
cat $out/own/summary.txt
if [ $signoff_status -ne 0 ] || [ $failed -ne 0 ]; then
  echo "signoff_all: FAIL"
  exit 1
fi
echo "signoff_all: every failing check is pending"
