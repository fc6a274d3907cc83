# ============================================================================
# eco_synth.tcl : the release's synthesis script, run for the ECO
# ============================================================================
# Runs tools/synth.tcl unchanged, with two additions that the ECO needs:
# - SYNTH_CHOICES: after the build, how each operator was built and which
#   polarity each register took (report_choices), written to this file;
# - SYNTH_LIKE: the build follows such a file of an earlier run, so that the
#   operators that a patch leaves alone come out as they did there
#   (synthesize -like). Without it, the patched RTL rebuilt the sixteen-
#   product estimate sums of the reconstruction otherwise than release 1.1,
#   and no proof could pair the two structures.
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  rename synthesize release_synthesize
  proc synthesize {args} {
    release_synthesize {*}$args -like $::env(SYNTH_LIKE)
  }
}

source [file join [file dirname [info script]] synth.tcl]

if {[info exists ::env(SYNTH_CHOICES)] && $::env(SYNTH_CHOICES) ne ""} {
  report_choices > $::env(SYNTH_CHOICES)
}
