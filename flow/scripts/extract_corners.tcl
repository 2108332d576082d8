# Extraction with sign-off's settings in the session's own extractor: 22 ohm a contact, 20 ohm a
# cut on Via1 to Via4, the kit's extraction rules, and capacitance 12% above typical at the slow
# corner and 12% below at the fast one. The kit's own via figures are a tenth of that, which hid
# about 3 ns on the top's long strip nets. The layout flow itself extracts in OpenROAD
# (extract_layout.tcl), whose extractor is sign-off's.
# extract_corners FOLDER CORNERS: one SPEF a corner in FOLDER, each read for its corner. With a single
# corner and no corners defined, it is read for the session's only one.
# The SPEF writer keeps nets without a pin, whose empty connection list the SPEF reader refuses.
proc drop_unconnected_nets {text} {
  set kept {}
  set block {}
  foreach line [split $text "\n"] {
    if {[string match {\*D_NET *} $line]} {
      set block [list $line]
      continue
    }
    if {[llength $block]} {
      lappend block $line
      if {$line eq "*END"} {
        if {!([lindex $block 1] eq "*CONN" && [lindex $block 2] eq "*CAP")} {
          lappend kept {*}$block
        }
        set block {}
      }
      continue
    }
    lappend kept $line
  }
  return [join $kept "\n"]
}

proc extract_corners {folder corners} {
  set tech [[ord::get_db] getTech]
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
  if {![info exists ::extraction_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner_defined 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $folder/extracted_typ.spef
  set source [open $folder/extracted_typ.spef]
  set text [drop_unconnected_nets [read $source]]
  close $source
  set units {slow 1.12 typ 1 fast 0.88}
  foreach corner $corners {
    set scaled [open $folder/extracted_$corner.spef w]
    puts -nonewline $scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $units $corner] PF"]
    close $scaled
    if {[llength $corners] > 1} {
      read_spef -corner $corner $folder/extracted_$corner.spef
    } else {
      read_spef $folder/extracted_$corner.spef
    }
  }
}
