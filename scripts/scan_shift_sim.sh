#!/bin/sh
# Scan shift simulation of the stitched netlist
# Usage: scripts/scan_shift_sim.sh [DATABASE_OR_NETLIST [CHAIN_REPORT]]
# Without arguments it stitches a copy of the flow's global placement first.
# SCAN_SYNTH names the folder of the synthesized netlist (1_2_yosys.v) whose
# synchronizer list the check reads (default FLOW_RESULTS), such as the patched
# synthesis of release 1.1, while the constraints come from FLOW_RESULTS.
set -u

out=${BUILD_DIR:-build/scan}
results=${FLOW_RESULTS:-build/flow/results/sky130hd/galatia_sync/base}
synth=${SCAN_SYNTH:-$results}
views=${FLOW_VIEWS:-build/flow/views}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
sram_name=sky130_sram_2kbyte_1rw1r_32x512_8
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$sram_name.v
liberty="$cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $views/${sram_name}_slow.lib"
lefs="$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $views/$sram_name.lef"
threads=3
mkdir -p $out

fail() {
  echo "SCAN SHIFT FAIL: $1"
  exit 1
}

for file in $results/1_2_yosys.v $synth/1_2_yosys.v $results/2_floorplan.sdc $liberty $lefs; do
  [ -f $file ] || fail "missing $file"
done

# Stitch a copy of the placed database
if [ $# -eq 0 ]; then
  [ -f $results/3_3_place_gp.odb ] || fail "missing $results/3_3_place_gp.odb"
  cp $results/3_3_place_gp.odb $out/3_3_place_gp.odb
  database=$out/3_3_place_gp_scan.odb
  report=$out/chains.rpt
  {
    for file in $liberty; do
      echo "read_liberty $file"
    done
    echo "read_db $out/3_3_place_gp.odb"
    echo "read_sdc $results/2_floorplan.sdc"
    echo "source flow/scan_stitch.tcl"
    echo "write_db $database"
  } > $out/stitch.tcl
  echo "scan_shift: stitching a copy of $results/3_3_place_gp.odb"
  RESULTS_DIR=$results SCAN_CHAINS=$report \
    openroad -threads $threads -no_init -no_splash -exit $out/stitch.tcl > $out/stitch.log 2>&1
  status=$?
  grep "^scan_stitch: chain\|^scan_stitch: [0-9]\|^scan_stitch: removed\|^SCAN CHECK" $out/stitch.log
  [ $status -eq 0 ] || { tail -5 $out/stitch.log; fail "stitching stopped ($out/stitch.log)"; }
else
  database=$1
  report=${2:-$out/chains.rpt}
fi
[ -f $database ] || fail "missing $database"
[ -f $report ] || fail "missing $report"

# Write the netlist of a database
case $database in
  *.odb)
    netlist=$out/$(basename $database .odb).v
    echo "scan_shift: writing $netlist"
    echo "read_db $database
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $netlist" > $out/write_netlist.tcl
    openroad -threads $threads -no_init -no_splash -exit $out/write_netlist.tcl > $out/write_netlist.log 2>&1 \
      || fail "no netlist written ($out/write_netlist.log)"
    ;;
  *)
    netlist=$database
    ;;
esac

# Trace the chains and check the synchronizers on the netlist
echo "scan_shift: checking chains and synchronizers in $netlist against $synth/1_2_yosys.v"
SCAN_NETLIST=$netlist SCAN_LEFS="$lefs" SCAN_LIBERTY="$liberty" SCAN_SDC=$results/2_floorplan.sdc \
  SCAN_CHAINS=$report RESULTS_DIR=$synth \
  openroad -threads $threads -no_init -no_splash -exit scripts/scan_check.tcl > $out/scan_check.log 2>&1
grep "^SCAN CHECK\|^scan_check: chain\|^scan_check fault" $out/scan_check.log | head -40
grep -q "^SCAN CHECK PASS" $out/scan_check.log && check=pass || check=fail

# Take the chain lengths from the report
lengths=$(awk '$1 == "chain" { printf "+length%d=%d ", $2, $4 }' $report)
[ $(echo $lengths | wc -w) -eq 8 ] || fail "$report does not list eight chains"
echo "scan_shift: chain lengths $lengths"

# Quiet the SRAM model and declare its array before use, which Icarus needs
awk '/^reg \[DATA_WIDTH-1:0\] *mem/ { next } { print } /^  input \[ADDR_WIDTH-1:0\]  addr1;/ { print "reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];" }' \
  $sram | sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' > $out/sram_model.v
grep -q "^reg \[DATA_WIDTH-1:0\]    mem" $out/sram_model.v && grep -q "parameter VERBOSE = 0 ;" $out/sram_model.v \
  || fail "the SRAM model did not have the expected form"

echo "scan_shift: compiling $netlist with the sky130_fd_sc_hd models"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -I tests -o $out/scan_shift.vvp -s scan_shift_tb \
  $cells/verilog/primitives.v $cells/verilog/sky130_fd_sc_hd.v $out/sram_model.v $netlist tests/scan_shift_tb.sv \
  > $out/compile.log 2>&1 || { tail -20 $out/compile.log; fail "compile error"; }

echo "scan_shift: shifting"
vvp -n $out/scan_shift.vvp $lengths | tee $out/scan_shift.log
grep -q "^SCAN SHIFT" $out/scan_shift.log || echo "SCAN SHIFT FAIL: no verdict from the simulation"
if [ $check = fail ]; then
  echo "SCAN SHIFT FAIL: the chain and synchronizer check failed ($out/scan_check.log)"
  exit 1
fi
grep -q "^SCAN SHIFT PASS" $out/scan_shift.log && ! grep -q "^SCAN SHIFT FAIL" $out/scan_shift.log
