# Libraries and corners

set flow_dir $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
set level $::env(LEVEL)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_CORES)
source $flow_dir/$level/settings.tcl
source $flow_dir/common/checks.tcl
file mkdir $build_dir/reports

# Load the slow, typical and fast corners
source $platform_dir/liberty_suppressions.tcl
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {SS TT FF}}]
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach family {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      set name [string map [list % ${vt}_${corner}_nldm] $family]
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_$name
    }
  }
  foreach lib [string map [list %CORNER% $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
