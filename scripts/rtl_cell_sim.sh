# Whole-block simulation in Icarus with the kit's cell models at unit delay
# Sourced by a bench script, which first sets:
#   name     the log prefix and the default build folder, build/$name
#   verdict  the bench's verdict words, such as "OCC PULSE"
#   bench    the bench's top module, in tests/$bench.sv
#   note     what the run does, printed as it starts
# and passes on its own arguments: [FILE_TO_REPLACE REPLACEMENT], which runs the
# bench with one RTL file replaced, so that a broken copy can be seen to fail.
# The RTL files and include folders are those of the design description
# DESIGN_JSON (default design.json). The exit status is 0 only on a PASS verdict
# with no FAIL line.

out=${BUILD_DIR:-build/$name}
design=${DESIGN_JSON:-design.json}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p $out

# Take the design's RTL files, with one replaced if asked
if [ ! -f $design ]; then
  echo "$verdict FAIL: missing $design"
  exit 1
fi
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $design) \
  && includes=$(python3 -c 'import json, sys; print(" ".join("-I" + folder for folder in json.load(open(sys.argv[1])).get("inc", [])))' $design)
if [ $? -ne 0 ] || [ -z "$files" ]; then
  echo "$verdict FAIL: no RTL file list read from $design"
  exit 1
fi
echo "$name: $(echo "$files" | wc -l) RTL files from $design"
if [ $# -eq 2 ]; then
  echo "$name: using $2 in place of $1"
  if [ $(echo "$files" | grep -cxF "$1") -ne 1 ]; then
    echo "$verdict FAIL: $1 is not one of the RTL files of $design"
    exit 1
  fi
  files=$(echo "$files" | sed "s|^$1\$|$2|")
fi
for file in $files; do
  if [ ! -f $file ]; then
    echo "$verdict FAIL: missing $file"
    exit 1
  fi
done

# Declare the SRAM model's array before its first use, which Icarus needs
echo "$name: preparing the SRAM model for Icarus"
awk '/^reg \[DATA_WIDTH-1:0\] *mem/ { next } { print } /^  input \[ADDR_WIDTH-1:0\]  addr1;/ { print "reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];" }' \
  $sram > $out/sram_model.v
if ! grep -q "^reg \[DATA_WIDTH-1:0\]    mem" $out/sram_model.v; then
  echo "$verdict FAIL: the SRAM model did not have the expected form"
  exit 1
fi

echo "$name: compiling with the sky130_fd_sc_hd models"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -I tests $includes -o $out/$name.vvp -s $bench \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v $out/sram_model.v $files tests/$bench.sv \
  2> $out/compile.log
if [ $? -ne 0 ]; then
  cat $out/compile.log
  echo "$verdict FAIL: compile error"
  exit 1
fi

echo "$name: $note"
vvp -n $out/$name.vvp | tee $out/$name.log
if grep -q "^$verdict PASS" $out/$name.log && ! grep -q "^$verdict FAIL" $out/$name.log; then
  exit 0
fi
grep -q "^$verdict" $out/$name.log || echo "$verdict FAIL: no verdict from the simulation"
exit 1
