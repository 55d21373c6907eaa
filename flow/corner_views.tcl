# The kit's views of one corner (tag SS, TT or FF), with the memories' typical view, for sessions that
# load a single corner. Expects platform and lib_dir to be set; with scene set to {-corner NAME}, the
# views go to that corner of a session that defines several.
source $platform/liberty_suppressions.tcl
suppress_message STA 1212
if {![info exists scene]} { set scene {} }
foreach vt {RVT LVT SLVT} {
  read_liberty {*}$scene $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty {*}$scene $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty {*}$scene $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty {*}$scene $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty {*}$scene $lib_dir/fakeram7_256x256.lib
read_liberty {*}$scene $lib_dir/fakeregfile_128x64.lib
