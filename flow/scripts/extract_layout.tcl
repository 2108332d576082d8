# Sign-off's extraction of a level's DEF, in OpenROAD
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
set block [ord::get_db_block]
set folder $::env(EXTRACT_FOLDER)
file mkdir $folder

# The netlist and database first, so that the parasitics are the newer files, as sign-off writes
# them. Cells without a signal pin (fill, taps) stay out of the netlist; antenna diodes stay in.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $physical [$master getName]] >= 0} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_db $folder/final.odb
write_verilog -remove_cells $physical $folder/final.v

# sign-off's cut resistances and rules
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $folder/extracted.spef

# capacitance scaled by corner, as sign-off scales it
set source [open $folder/extracted.spef]
set text [read $source]
close $source
foreach {corner scale} {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} {
  set scaled [open $folder/$corner.spef w]
  puts -nonewline $scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $scaled
}
file delete $folder/extracted.spef

puts "extract_layout: [llength [$block getInsts]] cells, [llength [$block getNets]] nets into $folder"
