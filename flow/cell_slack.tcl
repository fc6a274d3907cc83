# ============================================================================
# cell_slack.tcl : area and worst setup slack of every cell
# ============================================================================
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
  read_liberty $lib
}

read_db $::env(SLACK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $::env(SLACK_SPEF)

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# A cell's slack is the worst of its outputs; cells whose outputs are not
# timed get none.
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set file [open $::env(SLACK_OUT) w]
puts $file "# cell master area_um2 slack_ns"
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  set worst none
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  puts $file [format "%s %s %.4f %s" [$inst getName] [$master getName] $area $worst]
}
close $file
