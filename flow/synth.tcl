yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set lib_dir $platform/lib/NLDM

# slow corner, flops and clock gates from RVT first
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    lappend libraries $lib_dir/asap7sc7p5t_[subst $group]
  }
}
set macro_libraries [list $lib_dir/fakeram7_256x256.lib $lib_dir/fakeregfile_128x64.lib]

set liberty_args {}
foreach library $libraries { lappend liberty_args -liberty $library }

# the platform's exclusions, plus DFFHQx4, which has no scan twin
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*} {
  lappend dont_use_args -dont_use $pattern
}

foreach library [concat $libraries $macro_libraries] {
  read_liberty -lib $library
}

read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $::env(DESIGN) \
  {*}[lmap item $::env(FLOW_PARAMETERS) {string cat -G $item}] \
  {*}$::env(FLOW_RTL)
hierarchy -check -top $::env(DESIGN)

# slang names each module copy after its instance path, which finds the synchronizers for the scan swap
set synchronizers [open $build/1_synth_synchronizers.txt w]
foreach line [split [tee -q -s result.string ls] "\n"] {
  if {[regexp "^\\s*erc_(?:reset_)?sync\\\$$::env(DESIGN)\\.(\\S+)\$" $line -> path]} { puts $synchronizers $path }
}
close $synchronizers

synth -top $::env(DESIGN) -flatten -run :fine
synth -top $::env(DESIGN) -run fine:check
opt -purge

# keep register names for the equivalence and scan scripts
yosys rename -wire t:*DFF*

dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

abc -D $::env(FLOW_CLOCK_PS) {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

tee -o $build/reports/1_synth_check.txt check
tee -o $build/reports/1_synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
