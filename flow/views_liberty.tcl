# The platform's corner table has no typical corner, so it reads no Liberty
# here and the corner's own libraries are read below.
set corners {}
source flow/platform.tcl

# LIBERTY
# One corner per session. With several corners loaded, write_timing_model
# gave the fast model the slow corner's clock-to-output, which would hide
# hold misses at the top. Standard cells are read first, for ps and fF.
set corner $::env(DNR_VIEWS_CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]
foreach flavor {LVT SLVT} {
  foreach group {AO_${flavor}_${suffix}_nldm_211120.lib.gz INVBUF_${flavor}_${suffix}_nldm_220122.lib.gz
                 OA_${flavor}_${suffix}_nldm_211120.lib.gz SIMPLE_${flavor}_${suffix}_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${suffix}_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $::env(DNR_VIEWS_SENSOR_LIB)

read_db $::env(DNR_VIEWS_DB)
set views $::env(DNR_VIEWS_DIR)
read_spef $views/dnr.spef

# TIMING MODEL
# Functional mode with the tree built. The SDC read here has no input
# drivers, because write_timing_model would count the clock port's driver
# into every arc.
set ::clock_tree_built 1
read_constraints $::env(DNR_VIEWS_SDC)
write_timing_model -library_name dnr_$corner -cell_name dnr $views/dnr_$corner.lib
