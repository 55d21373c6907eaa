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

# Synchronizer flops are marked by instance path before flattening, because the flop passes slice
# and rename them. slang names each module copy after its path and each flop after its register.
set synchronizer_flops {}
foreach module [tee -q -s result.string select -list-mod erc_sync\$* erc_reset_sync\$*] {
  if {$module eq ""} continue
  set path [string range $module [string first . $module]+1 end]
  foreach cell [tee -q -s result.string select -list $module/t:\$*dff*] {
    if {$cell eq ""} continue
    if {![regexp {/\$driver\$(\w+)$} $cell -> register]} { error "synth: no register name for $cell" }
    setattr -set synchronizer "\"$path.${register}_reg\"" $cell
    lappend synchronizer_flops $path.${register}_reg
  }
}
if {![llength $synchronizer_flops]} { error "synth: no synchronizer flops found" }

synth -top $::env(DESIGN) -flatten -run :fine
synth -top $::env(DESIGN) -run fine:check
opt -purge

# synchronizer flops by path, every other register after the net it drives
yosys cd $::env(DESIGN)
foreach name $synchronizer_flops {
  set cells [lsearch -all -inline -not [split [tee -q -s result.string select -list a:synchronizer=$name] "\n"] ""]
  if {[llength $cells] != 1} { error "synth: [llength $cells] flops for synchronizer register $name" }
  set cell [lindex $cells 0]
  yosys rename [string range $cell [string first / $cell]+1 end] $name
}
yosys cd ..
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

# the synchronizer flops as mapped, which the scan swap keeps plain
set synchronizers [open $build/1_synth_synchronizers.txt w]
foreach name $synchronizer_flops {
  yosys select -assert-count 1 $::env(DESIGN)/$name t:*DFF* %i
  puts $synchronizers $name
}
close $synchronizers
