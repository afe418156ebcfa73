# Synthesis of kpf_top
yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_DIR)
set lib_dir $build/lib

# Read the slow-corner cells and the macros as black boxes
set cell_libs {}
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] {
      if {[file extension $lib] eq ".gz"} {
        set lib $lib_dir/[file rootname [file tail $lib]]
      }
      lappend cell_libs $lib
    }
  }
}
set macro_libs {}
foreach macro {fakeram7_128x64 fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaborate the RTL
read_slang --top kpf_top --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top kpf_top

# Run the generic passes flat, carry chains as Kogge-Stone look-ahead
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top kpf_top -flatten -noabc -extra-map $adder_map -run :fine
synth -top kpf_top -flatten -noabc -extra-map $adder_map -run fine:
chformal -remove

# Name every flop after the register it holds
splitnets
yosys rename -wire {t:$_*DFF*}
opt -purge

# Map flops to DFFHQN, which has a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex $cell_libs 0] {*}$dont_use_args
opt

# Map logic for delay at the slow corner
# The script balances SOP covers for depth. With ripple carries and ABC's
# default script the 64-bit sidecar compares missed 1.25 ns by 850 ps before
# placement, and met it with 120 ps to spare after both changes.
setundef -zero
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -D $::env(CLOCK_PERIOD_PS) -script flow/abc_speed.script {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge

# Check and write the netlist
check -assert -mapped
foreach lib $macro_libs {
  lappend liberty_args -liberty $lib
}
tee -q -o $build/synth_stat.json stat -json {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
