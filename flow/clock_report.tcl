# ============================================================================
# clock_report.tcl : register and macro clock arrivals of a stage
# ============================================================================
set file [open $::env(BUILD_DIR)/${report_stage}_clock.rpt w]
puts $file [format "%-6s %-64s %9s %9s %9s %9s" kind name first mean last spread]

# ----------------------------------------------------------------------------
# Registers by clock
# ----------------------------------------------------------------------------
set register_means [dict create]
foreach clock [all_clocks] {
  set name  [get_name $clock]
  set first 1e9
  set last  -1e9
  set sum   0.0
  set count 0
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[[sta::sta_to_db_pin $pin] getInst] ne "NULL"
        && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set first [expr {min($first, $arrival)}]
    set last  [expr {max($last, $arrival)}]
    set sum   [expr {$sum + $arrival}]
    incr count
  }
  set mean [expr {$sum / $count}]
  dict set register_means $name $mean
  puts $file [format "%-6s %-64s %9.3f %9.3f %9.3f %9.3f" clock $name $first $mean $last [expr {$last - $first}]]
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The spread column of a macro pin holds its lead over the register mean.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set pin  [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    set mean [dict get $register_means clk_core]
    puts $file [format "%-6s %-64s %9.3f %9.3f %9.3f %9.3f" macro [get_full_name $pin] $arrival $arrival $arrival \
      [expr {$mean - $arrival}]]
  }
}

# ----------------------------------------------------------------------------
# SRAM leads and read paths
# ----------------------------------------------------------------------------
# One line per SRAM: the least and greatest lead of its clock pins over the
# clk_core register mean, and the worst setup slack from its clock pins
# through the read data to the read registers.
puts $file ""
puts $file [format "%-6s %-64s %9s %9s %9s" kind name lead_min lead_max read_slack]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set mean [dict get $register_means clk_core]
  set pins {}
  set lead_min 1e9
  set lead_max -1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    lappend pins $pin
    set lead [expr {$mean - [get_property $pin arrival_max_rise]}]
    set lead_min [expr {min($lead_min, $lead)}]
    set lead_max [expr {max($lead_max, $lead)}]
  }
  if {[llength $pins] == 0} {
    continue
  }
  set read_slack 1e9
  foreach path_end [find_timing_paths -from $pins -path_delay max -group_path_count 1 -sort_by_slack] {
    set read_slack [expr {min($read_slack, [get_property $path_end slack])}]
  }
  puts $file [format "%-6s %-64s %9.3f %9.3f %9.3f" sram [string map {\\ {}} [$inst getName]] $lead_min $lead_max $read_slack]
}
close $file
