# Yosys synthesis of one level to ASAP7 at the SS corner
yosys -import

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries
set flop_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set cell_libs [list $flop_lib]
foreach vt {RVT LVT SLVT} {
  lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    lappend cell_libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
foreach lib $cell_libs {
  read_liberty -lib $lib
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty -lib $lib_dir/$macro.lib
}

# The platform's weak sizes, scan and gate cells, plus every flop without a scan twin
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* ASYNC_DFF* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}

# RTL, with the hardened partitions as black boxes at the top
set blackbox_args {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackbox_args --blackboxed-module $module
}
read_slang --top $top {*}$blackbox_args {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# Immediate assertions are for simulation only
chformal -remove
delete {t:$print}

# Generic synthesis
synth -top $top -flatten -booth -run :fine
synth -top $top -run fine:

# Registers keep their RTL names so that equivalence and the SDC can find them
splitnets
yosys rename -wire -move-to-cell t:*DFF*
opt -purge

# Flops, with hold-safe names and a scan twin for each
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# Logic, mapped for the delay target
setundef -zero
set abc_args {}
exec python3 [file dirname [info script]]/synth_liberty.py $out/abc_libs {*}[lrange $cell_libs 1 end]
foreach lib [glob $out/abc_libs/*.lib] {
  lappend abc_args -liberty $lib
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.9"
close $constraints
abc -D $::env(SYNTH_DELAY) -constr $out/abc.constr {*}$abc_args {*}$dont_use

# Clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# Reports
proc count {selection} {
  return [llength [tee -q -s result.string select -list {*}$selection]]
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
tee -q -o $out/synth_stat.txt stat {*}$liberty_args
set stat [open $out/synth_stat.txt]
set lines [lsearch -all -inline -not [split [read $stat] "\n"] "Found gzip magic*"]
close $stat

set total [count t:*_ASAP7_75t_*]
set buffers [count {t:BUF* t:TIE*}]
set report [open $out/synth_stat.txt w]
puts $report [join $lines "\n"]
puts $report "Kit cells $total, flops [count t:DFF*], buffers and ties $buffers, logic cells [expr {$total - $buffers}]"
foreach {name suffix} {RVT R LVT L SLVT SL} {
  set share [count t:*_ASAP7_75t_$suffix]
  puts $report [format "  %-5s %7d  %5.1f%%" $name $share [expr {100.0 * $share / max($total, 1)}]]
}
close $report

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
