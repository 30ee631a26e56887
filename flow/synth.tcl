yosys -import

set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
set out $::env(SYNTH_DIR)
set top $::env(TOP)
file mkdir $out

# SS LIBRARIES, THREE VT FLAVOURS
# The flops are mapped from the first flavour's library (LVT). ABC chooses
# among all three for delay, and the summary counts the SLVT share.
set cell_libs {}
foreach vt $::env(VT_LIST) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend cell_libs {*}[glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
set seq_lib [lindex [glob $libs/asap7sc7p5t_SEQ_[lindex $::env(VT_LIST) 0]_SS_nldm_*.lib] 0]
set macro_libs {}
foreach macro $::env(MACROS) {
  lappend macro_libs $libs/$macro.lib
}

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# DONT USE
# DFFHQx4 is barred so that every flop maps to DFFHQN, which has a scan
# twin (SDFH) for the swap before floorplan.
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# ELABORATION
read_slang --top $top -G LOOKUP_PIPES=$::env(LOOKUP_PIPES) -D SYNTHESIS \
  --keep-hierarchy --compat=vcs --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS, HIERARCHY KEPT
synth -top $top -run :fine -noabc
opt -purge
synth -top $top -run fine: -noabc
chformal -remove
delete t:\$print
renames -wire
opt -purge

# LATCHES AND FLOPS
# The kit's adder map is left out, so that ABC maps adders for delay with
# the rest of the logic.
techmap -map $platform/yoSys/cells_latch_[string index [lindex $::env(VT_LIST) 0] 0].v
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# CELL MAPPING AT THE CORE CLOCK
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_DIR)/abc_speed.script -D $::env(CLOCK_PERIOD_PS) \
  -constr $out/abc.constr {*}$liberty_args {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
opt_clean -purge

# REPORTS AND NETLIST
set stat_libs {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $out/check.rpt check
tee -o $out/stat.rpt stat {*}$stat_libs
tee -q -o $out/stat.json stat -json {*}$stat_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
