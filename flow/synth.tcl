# Synthesis

yosys -import

# Read the elaborated design
read_rtlil $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Map memories word by word
# read_slang turns every unpacked array into a memory. Map them to flops before
# memory_share and opt_mem_widen can pack the CORDIC and interpolator arrays
# into wide words, because the flops would then be named by the wide word and
# no longer pair with the RTL registers.
memory_collect
memory_map

# Coarse synthesis, every module kept
synth -run :fine
keep_hierarchy
set operator_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS) -extra-map $operator_map

# Write the memory report
# The JSON writer also sorts the modules and cells, and ABC maps them in that
# order. Keep it here, since another order maps the top level differently.
json -o $::env(RESULTS_DIR)/mem.json

# Fine synthesis
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS) -extra-map $operator_map
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Map latches and flops
set liberty_args [concat {*}[lmap lib $::env(LIB_FILES) {list -liberty $lib}]]
set dont_use_args [concat {*}[lmap cell $::env(DONT_USE_CELLS) {list -dont_use $cell}]]
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

# Map the arithmetic units for delay and the rest for area
# The platform's delay script (abc_area.script) over the whole block goes over
# the cell limit, and its area script (abc_speed.script) misses core_clk in the
# rotation CORDICs and the interpolator (runs/synthesis-mapping.rst), so only
# those modules are mapped for delay. Each kept module is
# mapped on its own, and the second pass finds nothing left to map in the first
# pass's modules.
set constraints $::env(OBJECTS_DIR)/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $channel "set_load $::env(ABC_LOAD_IN_FF)"
close $channel
set abc_args [list {*}$liberty_args {*}$dont_use_args -constr $constraints -D $::env(ABC_CLOCK_PERIOD_IN_PS)]
set delay_modules [lmap module $::env(SYNTH_DELAY_MODULES) {string cat $module *}]
puts "synth: mapping $delay_modules for delay"
abc -script $::env(SCRIPTS_DIR)/abc_area.script {*}$abc_args {*}$delay_modules
puts "synth: mapping the other modules for area"
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$abc_args

# Clean up, tie cells and buffers
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
