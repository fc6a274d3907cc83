# ============================================================================
# place.tcl : global and detailed placement of cci
# ============================================================================
source flow/read_design.tcl
read_db $::env(BUILD_DIR)/pdn.odb

# Repairs size, buffer and clone but never rebuild logic, so that both
# outlines hold the synthesized logic and can be compared cell for cell.
# Slack beyond the placement aim goes for area, which the utilization target
# of the outline needs.
set_opt_config -keep_logic 1 -spend_slack 1
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)

set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_dont_use $::env(LAYOUT_DONT_USE)

# ----------------------------------------------------------------------------
# Synthesis buffers
# ----------------------------------------------------------------------------
# Synthesis buffers its nets on the wire load of its own estimate. They go
# before placement, and repair_design buffers again on placed wires. Buffers
# that drive ports stay, because the stitch stage turns the tied scan outputs'
# buffers into the chains' last cells.
if {$::env(REMOVE_SYNTH_BUFFERS)} {
  set synth_buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || ![regexp {^_[0-9]+_$} [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [llength [$output getBTerms]] > 0} {
      continue
    }
    lappend synth_buffers [$inst getName]
  }
  puts "place: [llength $synth_buffers] synthesis buffers"
  if {[llength $synth_buffers] > 0} {
    remove_buffers {*}$synth_buffers
  }
}

# ----------------------------------------------------------------------------
# Anchored registers
# ----------------------------------------------------------------------------
# Registers at the ports and the SRAM read registers have no logic on their
# critical side, so the placer pulls them toward their many loads and leaves
# the pin-to-flop wire unbuffered. They are anchored at their pins for global
# placement and released for legalization.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set row_dbu  [[[lindex [$block getRows] 0] getSite] getHeight]
set halo     [expr {round($::env(MACRO_HALO) * $dbu)}]
set anchored {}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc blocked {x y width} {
  global macro_boxes row_dbu
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $row_dbu > $y0} {
      return 1
    }
  }
  return 0
}

# Puts a register at the free spot nearest to x y, searching along the edge.
proc anchor {inst x y along} {
  global core row_dbu anchored
  set master [$inst getMaster]
  set width  [$master getWidth]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $row_dbu))}]
  for {set step 0} {$step < 400} {incr step} {
    foreach sign {1 -1} {
      set offset [expr {$sign * $step * $row_dbu}]
      set try_x [expr {$along eq "y" ? $x : $x + $offset}]
      set try_y [expr {$along eq "y" ? $y + $offset : $y}]
      if {$try_x < [$core xMin] || $try_x + $width > [$core xMax]
          || $try_y < [$core yMin] || $try_y + $row_dbu > [$core yMax]} {
        continue
      }
      if {![blocked $try_x $try_y $width]} {
        $inst setLocation $try_x $try_y
        $inst setPlacementStatus LOCKED
        lappend anchored $inst
        return
      }
    }
  }
  error "place: no free spot for [$inst getName]"
}

proc registers_on {net pins} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] in $pins} {
      lappend found $inst
    }
  }
  return $found
}

# Port registers. The reset synchronizers stay free, because their output
# drives every clear pin and belongs in the middle of the die.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set registers [registers_on $net {D Q}]
  if {[llength $registers] == 0 || [llength $registers] > 4} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach inst $registers {
    if {$x <= [$core xMin]} {
      anchor $inst [$core xMin] $y y
    } elseif {$x >= [$core xMax]} {
      anchor $inst [$core xMax] $y y
    } elseif {$y <= [$core yMin]} {
      anchor $inst $x [$core yMin] x
    } else {
      anchor $inst $x [$core yMax] x
    }
  }
}

# SRAM read registers, on the pin edge of their macro
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box    [$inst getBBox]
  set pins_up [expr {[$inst getOrient] eq "MX"}]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set net  [$iterm getNet]
    if {![string match *_DOUT* $name] || $net eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {$pins_up} {
      set y [expr {[$box yMax] + 2 * $halo}]
    } else {
      set y [expr {[$box yMin] - 2 * $halo - $row_dbu}]
    }
    foreach register [registers_on $net {D}] {
      anchor $register [expr {$x - [[$register getMaster] getWidth] / 2}] $y y
    }
  }
}
puts "place: [llength $anchored] registers anchored"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Timing-driven placement weights nets only. Its own buffering strung chains
# of dozens of buffers on the reset net, which repair_design then could not
# undo, so the netlist is left to repair_design.
set placement_options [list -density $::env(PLACE_DENSITY)]
if {$::env(TIMING_DRIVEN)} {
  lappend placement_options -timing_driven -keep_resize_below_overflow 0
}
if {$::env(ROUTABILITY_DRIVEN)} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options

foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

# The density caps in the bank channels steer global placement only. The
# legalizer takes any partial blockage as a full one and would push the read
# registers out of their channels, so the caps go now.
set partial 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr partial
  }
}
puts "place: $partial channel density caps removed"

# ----------------------------------------------------------------------------
# Ports, ties and electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_tie_fanout $::env(TIE_HIGH)
repair_tie_fanout $::env(TIE_LOW)

# Tied SRAM pins of one bus share a tie cell, up to the kit's fanout limit of
# 8 pins, since a tie for each of the 2,400 BIST, mask and spare data pins took
# 0.4% of the core. The middle tie of each run of adjacent pins is kept, and
# its net is kept whole, since repair_design otherwise splits it up again.
set tie_group 8
set tied_runs [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set net   NULL
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    continue
  }
  set load [lindex $loads 0]
  set bus  [regsub {\[[0-9]+\]$} [[$load getMTerm] getName] {}]
  set box  [$load getBBox]
  dict lappend tied_runs [list [[$load getInst] getName] $bus [[$inst getMaster] getName]] \
    [list [expr {[$box xMin] + [$box yMin]}] $inst $net $load]
}

set shared_ties 0
dict for {key ties} $tied_runs {
  set ties [lsort -integer -index 0 $ties]
  for {set first 0} {$first < [llength $ties]} {incr first $tie_group} {
    set run  [lrange $ties $first [expr {$first + $tie_group - 1}]]
    set kept [lindex $run [expr {[llength $run] / 2}]]
    lassign $kept position kept_inst kept_net
    foreach tie $run {
      lassign $tie position inst net load
      if {$inst eq $kept_inst} {
        continue
      }
      $load disconnect
      $load connect $kept_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr shared_ties
    }
    $kept_net setDoNotTouch 1
  }
}
puts "place: $shared_ties SRAM tie cells shared"
# No wire length limit is given: a limit under the buffers' critical length
# strung repeaters along the reset tree, whose recovery paths then failed.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
check_placement

# The database keeps the setting, and under it the later repairs spent the
# slack of the final aim on area, so it ends here.
set_opt_config -spend_slack 0
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $::env(BUILD_DIR)/place.odb
write_def $::env(BUILD_DIR)/place.def

set report_stage place
source flow/report.tcl
