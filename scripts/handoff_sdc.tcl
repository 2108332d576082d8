# A mode's SDC for the chip, from the level's final database: the committed constraints with each
# port budget's reference register written out, so that the file stands without the helper that
# finds it, and the same constraints expanded port by port for the pin table.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_EXPANDED)

# The budgets count from the register whose clock arrival is nearest the mean, at this corner.
set source [open $::env(HANDOFF_SDC)]
set text [read $source]
close $source
set lines {}
foreach line [split [string trimright $text "\n"] "\n"] {
  if {$line eq "source /opt/signoff/sdc.tcl"} {
    continue
  }
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
    lassign [set $variable] clock_option clock_name pin_option pin
    if {$pin_option ne "-reference_pin"} {
      error "the budget of $clock has no reference register"
    }
    set line "set $variable \[list -clock $clock_name -reference_pin \[get_pins {[get_full_name $pin]}\]\]"
  }
  lappend lines $line
}
set result [open $::env(HANDOFF_OUT) w]
puts $result "# $::env(HANDOFF_HEADER)"
puts $result [join $lines "\n"]
close $result
