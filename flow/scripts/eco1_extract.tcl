# Parasitics of a layout as sign-off extracts them: OpenROAD's extractor on the layout's DEF, with
# the settings of extract_corners.tcl, one SPEF a corner in EXTRACT_FOLDER
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
define_corners {*}$::env(EXTRACT_CORNERS)
foreach corner $::env(EXTRACT_CORNERS) {
  foreach lib $::env(EXTRACT_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
source $::env(PROJECT_ROOT)/flow/scripts/extract_corners.tcl
file mkdir $::env(EXTRACT_FOLDER)
extract_corners $::env(EXTRACT_FOLDER) $::env(EXTRACT_CORNERS)
