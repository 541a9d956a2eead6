# synthesis by tools/synth.tcl, whose operators are built as an earlier run
# built them, and whose own choices are written down for a later run
# The command is wrapped, so that the settings stay those of synth.tcl alone.
rename synthesize synthesize_as_set

proc synthesize {args} {
  if {$::env(SYNTH_LIKE) ne ""} {
    lappend args -like $::env(SYNTH_LIKE)
  }
  synthesize_as_set {*}$args
  report_choices > $::env(SYNTH_CHOICES)
}

source [file join [file dirname [info script]] synth.tcl]
