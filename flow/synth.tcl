yosys -import

set vt $::env(SYNTH_VT)
set corner $::env(SLOW_CORNER)
set lib_dir $::env(LIB_DIR)
set cell_libs [list \
  $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
set seq_lib [lindex $cell_libs end]

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

# kit cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs
foreach macro $::env(MACRO_NAMES) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/$macro.lib
}

read_slang --threads $::env(THREADS) --keep-hierarchy --ignore-assertions --top $::env(DESIGN) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN)

# units stay whole modules until mapping, so that every cell keeps its unit's path for the lane regions and reports
foreach module $::env(SYNTH_KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 $module
}
tee -o $::env(BUILD_DIR)/1_synth_kept.txt select -list-mod A:keep_hierarchy

synth -top $::env(DESIGN) -flatten -run :fine -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN) -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# register names
splitnets
yosys rename -wire t:*DFF*
opt -purge

# mapping
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero
set period [expr {$::env(CLOCK_PERIOD)}]
set constraints $::env(BUILD_DIR)/1_synth_abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $::env(INPUT_BUFFER) 0]"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $period

tee -q -o $::env(BUILD_DIR)/1_synth_units.txt stat {*}$liberty_args

# flatten the kept units with public cell names
yosys rename -enumerate -pattern cell_% c:*
setattr -mod -unset keep_hierarchy A:keep_hierarchy
flatten
splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(INPUT_BUFFER)

tee -o $::env(BUILD_DIR)/1_synth_check.txt check -assert -mapped
tee -o $::env(BUILD_DIR)/1_synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $::env(BUILD_DIR)/1_synth.v
