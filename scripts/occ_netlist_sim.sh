#!/bin/sh
# OCC pulse simulation of the final netlist with routed delays
# Usage: scripts/occ_netlist_sim.sh FINAL_DIR FLOW_BUILD [SED_EXPRESSION]
# It runs at the slow, typical and fast corners, each on its own extraction of
# FINAL_DIR/6_final.odb, written here. The optional sed expression edits the
# written netlist before it is simulated. The bench's clock periods must equal
# those of the design description DESIGN_JSON (default design.json).
set -u

final=${1:-}
build=${2:-}
edit=${3:-}
out=${BUILD_DIR:-build/occ_netlist}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
sram_name=sky130_sram_2kbyte_1rw1r_32x512_8
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$sram_name.v
kit_sram_lib=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/${sram_name}_TT_1p8V_25C.lib
mkdir -p $out

fail() {
  echo "OCC NETLIST FAIL: $1"
  exit 1
}

[ -n "$final" ] && [ -n "$build" ] || fail "usage: scripts/occ_netlist_sim.sh FINAL_DIR FLOW_BUILD [SED_EXPRESSION]"
for tool in openroad iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
for file in $final/6_final.odb $build/views/${sram_name}_slow.lib $build/views/${sram_name}_fast.lib \
  $kit_sram_lib $cells/verilog/primitives.v $cells/verilog/sky130_fd_sc_hd.v $sram \
  scripts/extract_corner.tcl flow/write_sdf.tcl tests/occ_netlist_tb.sv; do
  [ -f $file ] || fail "missing $file"
done

# Hold the bench's clock periods to the design description's
python3 scripts/bench_periods.py ${DESIGN_JSON:-design.json} tests/occ_clocks.svh \
  || fail "the bench's clock periods are not the design description's"

# Quiet the SRAM model and declare its array before use, which Icarus needs
awk '/^reg \[DATA_WIDTH-1:0\] *mem/ { next } { print } /^  input \[ADDR_WIDTH-1:0\]  addr1;/ { print "reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];" }' \
  $sram | sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' > $out/sram_model.v
grep -q "^reg \[DATA_WIDTH-1:0\]    mem" $out/sram_model.v && grep -q "parameter VERBOSE = 0 ;" $out/sram_model.v \
  || fail "the SRAM model did not have the expected form"

# Extraction rules, SRAM view and delay choice of each corner
# The kit has a typical SRAM view only. The flow's slow and fast views are renamed
# copies of it, and typical reads the kit's file in place. The slow corner takes the
# SDF's late delays, the fast corner its early ones and the typical corner the middle
# value of each triple.
corner_setting() {
  case $1 in
    slow) echo "max $build/views/${sram_name}_slow.lib max late ss" ;;
    typical) echo "nom $kit_sram_lib typ mean tt" ;;
    fast) echo "min $build/views/${sram_name}_fast.lib min early ff" ;;
  esac
}

status=0
passed=""
for corner in slow typical fast; do
  dir=$out/$corner
  rm -rf $dir
  mkdir -p $dir
  start=$(date +%s)
  set -- $(corner_setting $corner)
  rules=$1
  sram_lib=$2
  select=$3
  arrival=$4
  process=$5
  corner_status=0

  # Extract the corner in a session of its own
  echo "occ_netlist: extracting the $corner corner from $final/6_final.odb with the kit's $rules rules"
  EXTRACT_DB=$final/6_final.odb EXTRACT_RULES=$rules EXTRACT_SPEF=$dir/galatia_sync.spef \
    timeout 1200 openroad -threads 4 -no_init -no_splash -exit scripts/extract_corner.tcl > $dir/extract.log 2>&1 \
    && grep -q "^extract_corner: .* extracted with the kit's $rules rules" $dir/extract.log \
    || { tail -5 $dir/extract.log; fail "no $rules-rule extraction at the $corner corner ($dir/extract.log)"; }
  grep "^extract_corner:" $dir/extract.log

  # Write the corner's SDF, netlist and watched pins
  echo "occ_netlist: writing the $corner corner's SDF from $final/6_final.odb and $dir/galatia_sync.spef"
  SDF_CORNER=$corner SDF_DB=$final/6_final.odb SDF_SPEF=$dir/galatia_sync.spef \
    SDF_SRAM_LIB=$sram_lib SDF_OUT=$dir/galatia_sync.sdf \
    SDF_NETLIST=$dir/galatia_sync.v SDF_PROBES=$dir/probes.txt \
    timeout 1200 openroad -threads 4 -no_init -no_splash -exit flow/write_sdf.tcl > $dir/write_sdf.log 2>&1 \
    || { tail -5 $dir/write_sdf.log; fail "no SDF written at the $corner corner ($dir/write_sdf.log)"; }
  grep "^write_sdf:" $dir/write_sdf.log
  [ $(wc -l < $dir/probes.txt) -eq 5 ] || fail "$dir/probes.txt does not list five watched pins"

  # Require the selected value in every delay triple of the SDF
  empty=$(grep -o "([-0-9.]*:[-0-9.]*:[-0-9.]*)" $dir/galatia_sync.sdf | awk -F'[(:)]' -v select=$select '
    { field = select == "min" ? $2 : select == "typ" ? $3 : $4; triples++; if (field == "") empty++ }
    END { if (!triples) print "none"; else print empty + 0 }')
  [ "$empty" = 0 ] || fail "the $corner SDF has $empty delay triples without a $select value"

  # Edit the netlist if asked
  netlist=$dir/galatia_sync.v
  if [ -n "$edit" ]; then
    sed "$edit" $netlist > $dir/edited.v
    changed=$(diff $netlist $dir/edited.v | grep -c "^>")
    [ $changed -gt 0 ] || fail "the edit '$edit' changed nothing"
    echo "occ_netlist: netlist edited with '$edit', $changed lines changed"
    netlist=$dir/edited.v
  fi

  # Connect the watched pins and their arrivals
  # The arrival is the timer's early, late or mean rising arrival, as the delays are.
  awk -v arrival=$arrival '{
    value = arrival == "early" ? $4 : arrival == "late" ? $5 : ($4 + $5) / 2
    printf "  assign %s = dut.\\%s .%s;\n", $1, $2, $3
    printf "  localparam real %s_ARRIVAL = %.4f;\n", toupper($1), value
  }' $dir/probes.txt > $dir/occ_probes.svh

  echo "occ_netlist: compiling $netlist with the timing models of sky130_fd_sc_hd"
  timeout 600 iverilog -g2012 -gspecify -ginterconnect -T$select -I $dir -I tests -o $dir/occ_netlist.vvp -s occ_netlist_tb \
    $cells/verilog/primitives.v $cells/verilog/sky130_fd_sc_hd.v $out/sram_model.v $netlist tests/occ_netlist_tb.sv \
    > $dir/compile.log 2>&1 || { grep -v "Timing checks are not supported" $dir/compile.log | tail -20; fail "compile error"; }

  echo "occ_netlist: simulating at the $corner corner ($process cells, $rules-rule wires, -T$select delays)"
  { timeout 900 vvp -n $dir/occ_netlist.vvp +sdf=$dir/galatia_sync.sdf; echo "occ_netlist: exit status $?"; } \
    2>&1 | tee $dir/occ_netlist.log

  # Count what the simulator annotated
  # Icarus ignores the SDF's timing checks with a warning. Any other SDF or VPI message
  # is an instance, arc or wire that it could not match, and fails the run.
  sdf_cells=$(grep -c "^  (INSTANCE ." $dir/galatia_sync.sdf.full)
  kept=$(wc -l < $dir/galatia_sync.sdf.cells)
  instances=$(grep -c "^ sky130_" $netlist)
  wires=$(grep -c "(INTERCONNECT " $dir/galatia_sync.sdf)
  grep "^SDF \(WARNING\|ERROR\)\|^VPI error\|^ERROR:" $dir/occ_netlist.log | grep -v "TIMINGCHECK not supported" > $dir/sdf_messages.txt
  messages=$(wc -l < $dir/sdf_messages.txt)
  echo "occ_netlist: $corner: $kept of $sdf_cells SDF cells annotated ($instances instances in the netlist), $wires wires, $messages unmatched"
  [ $messages -eq 0 ] || { head -5 $dir/sdf_messages.txt; echo "occ_netlist: $corner: the simulator left SDF entries unmatched"; corner_status=1; }

  # Require every controller cell among the annotated ones
  controllers=$(grep -o "^ sky130_fd_sc_hd__[a-z0-9_]* \\\\u_\(occ_core\|occ_smp\|reg_clk_mux\)/[^ ]*" $netlist \
    | grep -v "__conb_" | sed 's/^ [^ ]* \\//')
  [ -n "$controllers" ] || { echo "occ_netlist: $corner: no controller cell found in $netlist"; corner_status=1; }
  missing=0
  for name in $controllers; do
    if ! grep -qxF "$name" $dir/galatia_sync.sdf.cells; then
      echo "occ_netlist: $corner: controller cell $name has no annotated delay"
      missing=1
    fi
  done
  [ $missing -eq 0 ] || corner_status=1
  echo "occ_netlist: $corner: $(echo $controllers | wc -w) controller cells, all annotated: $([ $missing -eq 0 ] && echo yes || echo no)"

  grep -q "^OCC NETLIST PASS" $dir/occ_netlist.log && ! grep -q "^OCC NETLIST FAIL" $dir/occ_netlist.log \
    && grep -q "^occ_netlist: exit status 0" $dir/occ_netlist.log || corner_status=1
  grep -q "^OCC NETLIST" $dir/occ_netlist.log || echo "occ_netlist: $corner: no verdict from the simulation"
  if [ $corner_status -eq 0 ]; then
    passed="$passed $corner"
    echo "occ_netlist: $corner corner passes, done in $(($(date +%s) - start)) s"
  else
    status=1
    echo "occ_netlist: $corner corner FAILS, done in $(($(date +%s) - start)) s"
  fi
done

corners="slow (ss, max rules), typical (tt, nom rules) and fast (ff, min rules)"
if [ $status -ne 0 ]; then
  echo "OCC NETLIST FAIL: corners run $corners, passed:${passed:- none}"
  exit 1
fi
echo "OCC NETLIST PASS: $corners corners"
