# ============================================================================
# views.tcl : abstract, netlist and parasitics of cci
# ============================================================================
source flow/read_design.tcl
if {[file extension $::env(VIEWS_INPUT)] eq ".def"} {
  read_def $::env(VIEWS_INPUT)
} else {
  read_db $::env(VIEWS_INPUT)
}

set views $::env(VIEWS_DIR)
set top   $::env(TOP)
set step  $::env(VIEWS_STEP)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $views

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer that the block uses is blocked over the whole die, so the chip
# routes across it on TopMetal2 alone.
if {$step eq "layout"} {
  set lef_file $views/$top.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # The keep-out's layers belong to the chip, which places its own cells
  # there. The abstract blocks them over the whole die, so each keep-out
  # obstruction of the layout is cut out of the blocked area of its layer.
  set keepout {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend keepout [[$box getTechLayer] getName] \
      [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }

  set file [open $lef_file]
  set lines [split [read $file] \n]
  close $file

  set die [$block getDieArea]
  set die_width  [expr {double([$die xMax]) / $dbu}]
  set die_height [expr {double([$die yMax]) / $dbu}]
  set output {}
  set layer ""
  set in_obs 0
  set cut_layers {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obs && [dict exists $keepout $layer] \
                && [regexp {^(\s*)RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;} $line -> indent width height]} {
      if {[llength [dict get $keepout $layer]] != 1 || $width != $die_width || $height != $die_height} {
        error "views: obstruction of $layer is not one keep-out in a blocked die"
      }
      lassign [lindex [dict get $keepout $layer] 0] x0 y0 x1 y1
      set pieces {}
      if {$x0 > 0} { lappend pieces [list 0 0 $x0 $height] }
      if {$x1 < $width} { lappend pieces [list $x1 0 $width $height] }
      if {$y0 > 0} { lappend pieces [list $x0 0 $x1 $y0] }
      if {$y1 < $height} { lappend pieces [list $x0 $y1 $x1 $height] }
      foreach piece $pieces {
        lappend output "${indent}RECT  [join [lmap value $piece {format %.3f $value}] { }] ;"
      }
      lappend cut_layers $layer
      continue
    }
    lappend output $line
  }
  if {[lsort $cut_layers] ne [lsort [dict keys $keepout]]} {
    error "views: keep-out layers [dict keys $keepout], cut from [lsort $cut_layers] only"
  }
  set file [open $lef_file w]
  puts -nonewline $file [join $output \n]
  close $file
  puts "views: keep-out cut out of [join $cut_layers {, }] in the abstract"
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
if {$step eq "layout"} {
  write_verilog $views/$top.v
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Each RC corner is extracted in a session of its own, which OpenROAD runs on
# the DEF with the command that sign-off runs, from rules with one model. The
# corners of one session would add up in every later SPEF.
if {$step eq "parasitics"} {
  set corner $::env(VIEWS_RC_CORNER)
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
  write_spef $views/${top}_rc_$corner.spef
}
