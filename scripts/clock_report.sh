#!/bin/sh
# Clock tree insertion delay and skew at every corner
# Usage: scripts/clock_report.sh DATABASE [SLOW_SPEF | placement]
# Each corner reads its own extraction of the routed database: the kit's maximum
# rules at slow, nominal at typical and minimum at fast. The script always
# extracts typical and fast. A SLOW_SPEF, which must be the maximum-rule
# extraction of the same database, is reused for slow, and without it slow is
# extracted too. With placement, a tree database before routing is measured at
# every corner on parasitics estimated from placement, and the record says so.
# The east-edge port paths are reported with the sign-off derates unless
# CLOCK_PORTS=0.
# The extractions and logs go to CLOCK_OUT and the record to CLOCK_OUT.rst
# (default build/flow/clock_report).
set -u

database=${1:-}
slow_spef=${2:-}
out=${CLOCK_OUT:-build/flow/clock_report}
views=${FLOW_VIEWS:-build/flow/views}
sram_name=sky130_sram_2kbyte_1rw1r_32x512_8
kit_sram_lib=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/${sram_name}_TT_1p8V_25C.lib
mkdir -p $out

fail() {
  echo "CLOCK REPORT FAIL: $1"
  exit 1
}

[ -n "$database" ] || fail "no database given"
for tool in openroad tclsh timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
placement=0
if [ "$slow_spef" = placement ]; then
  placement=1
  slow_spef=
fi
for file in $database $views/${sram_name}_slow.lib $views/${sram_name}_fast.lib $kit_sram_lib ${slow_spef:-$database}; do
  [ -f $file ] || fail "missing $file"
done

# Extraction rules and SRAM view of each corner
# The kit has a typical SRAM view only. The flow's slow and fast views are renamed
# copies of it, and typical reads the kit's file in place.
corner_rules() {
  case $1 in
    slow) echo max ;;
    typical) echo nom ;;
    fast) echo min ;;
  esac
}
corner_sram() {
  case $1 in
    slow) echo $views/${sram_name}_slow.lib ;;
    typical) echo $kit_sram_lib ;;
    fast) echo $views/${sram_name}_fast.lib ;;
  esac
}

# Extract and measure each corner, each step in a session of its own
status=0
for corner in slow typical fast; do
  rules=$(corner_rules $corner)
  rm -f $out/$corner.txt $out/$corner.log $out/$corner.source
  if [ $placement = 1 ]; then
    spef=placement
    echo "clock_report: the $corner corner estimates its parasitics from placement"
    echo "estimated from placement, no extraction" > $out/$corner.source
  elif [ $corner = slow ] && [ -n "$slow_spef" ]; then
    spef=$slow_spef
    echo "clock_report: the $corner corner reuses $spef as its $rules-rule extraction"
    echo "$spef (given, the $rules-rule extraction of the database)" > $out/$corner.source
  else
    spef=$out/$corner.spef
    rm -f $spef
    echo "clock_report: extracting the $corner corner with the kit's $rules rules"
    EXTRACT_DB=$database EXTRACT_RULES=$rules EXTRACT_SPEF=$spef \
      timeout 1200 openroad -threads 4 -no_init -no_splash -exit scripts/extract_corner.tcl > $out/${corner}_extract.log 2>&1
    if [ $? -ne 0 ] || ! grep -q "^extract_corner: .* extracted with the kit's $rules rules" $out/${corner}_extract.log; then
      tail -5 $out/${corner}_extract.log
      echo "clock_report: FAIL no $corner extraction ($out/${corner}_extract.log)"
      status=1
      continue
    fi
    grep "^extract_corner:" $out/${corner}_extract.log
    echo "$spef (extracted by the report with the kit's $rules rules)" > $out/$corner.source
  fi

  echo "clock_report: measuring the $corner corner"
  CLOCK_CORNER=$corner CLOCK_DB=$database CLOCK_SPEF=$spef CLOCK_SDC=constraints/func.sdc CLOCK_PORTS=${CLOCK_PORTS:-1} \
    CLOCK_SRAM_LIB=$(corner_sram $corner) CLOCK_OUT=$out/$corner.txt PLATFORM_DIR=$FLOW_HOME/platforms/sky130hd \
    timeout 1200 openroad -threads 1 -no_init -no_splash -exit flow/clock_report.tcl > $out/$corner.log 2>&1
  [ $? -eq 0 ] || status=1
  grep "^clock_report:" $out/$corner.log
  if [ $placement = 1 ]; then
    grep -q "^clock_report: $corner corner, cells sky130_fd_sc_hd__[A-Za-z0-9_]*, parasitics estimated from placement$" $out/$corner.log || { tail -5 $out/$corner.log; status=1; }
  else
    grep -q "^clock_report: $corner corner, cells sky130_fd_sc_hd__[A-Za-z0-9_]*, parasitics extracted ($spef)$" $out/$corner.log || { tail -5 $out/$corner.log; status=1; }
  fi
  [ $(grep -c "^clock_report: \(pass\|FAIL\) " $out/$corner.log) -eq 3 ] || status=1
  if [ "${CLOCK_PORTS:-1}" != 0 ] && [ $(grep -c "^clock_report: ports $corner .* worst " $out/$corner.log) -ne 6 ]; then
    echo "clock_report: FAIL the $corner corner reported fewer than six port paths"
    status=1
  fi
  [ -f $out/$corner.txt ] && [ $(wc -l < $out/$corner.txt) -eq 3 ] || status=1
done

# Write the record
{
  echo ".. Written by scripts/clock_report.sh"
  echo
  echo "Clock trees of $database"
  echo
  if [ $placement = 1 ]; then
    echo "Each corner estimates its parasitics from placement, before routing. Arrivals are"
  else
    echo "Each corner reads its own extraction of the routed database. Arrivals are"
  fi
  echo "rising edges at the sinks behind each clock's mux, without derates."
  echo
  echo ".. list-table:: Corners"
  echo "   :header-rows: 1"
  echo
  echo "   * - Corner"
  echo "     - Cell library"
  echo "     - SRAM view"
  echo "     - Parasitics"
  for corner in slow typical fast; do
    echo "   * - $corner"
    library=$(sed -n "s/^clock_report: $corner corner, cells \([^,]*\),.*/\1/p" $out/$corner.log 2>/dev/null)
    echo "     - ${library:-not read}"
    echo "     - $(basename $(corner_sram $corner))"
    echo "     - $(cat $out/$corner.source 2>/dev/null || echo "none, the extraction failed")"
  done
  echo
  echo ".. list-table:: Clock trees"
  echo "   :header-rows: 1"
  echo
  echo "   * - Corner"
  echo "     - Clock"
  echo "     - Insertion (ns)"
  echo "     - Skew (ns)"
  echo "     - Earliest (ns)"
  echo "     - Sinks"
  echo "     - SRAM clocks (ns)"
  echo "     - Result"
  for corner in slow typical fast; do
    if [ ! -f $out/$corner.txt ]; then
      echo "   * - $corner"
      echo "     - all"
      echo "     - none"
      echo "     - none"
      echo "     - none"
      echo "     - none"
      echo "     - none"
      echo "     - FAIL, not measured"
      continue
    fi
    tclsh <<EOF
set channel [open $out/$corner.txt]
while {[gets \$channel line] >= 0} {
  lassign \$line corner clock latest skew earliest mean sinks srams insertion_limit skew_limit verdict
  puts "   * - \$corner"
  puts "     - \$clock"
  puts [format "     - %.3f%s" \$latest [expr {\$insertion_limit eq "" ? "" : " (at most \$insertion_limit)"}]]
  puts [format "     - %.3f%s" \$skew [expr {\$skew_limit eq "" ? "" : " (at most \$skew_limit)"}]]
  puts [format "     - %.3f" \$earliest]
  puts "     - \$sinks"
  puts "     - \$srams"
  puts "     - \$verdict"
}
EOF
  done
} > $out.rst
echo "clock_report: wrote $out.rst"

if [ $status -ne 0 ]; then
  echo "CLOCK REPORT FAIL"
  exit 1
fi
echo "CLOCK REPORT PASS"
