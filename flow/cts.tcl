# ============================================================================
# cts.tcl : clock trees, macro subtree and timing repair of cci
# ============================================================================
source flow/read_design.tcl
read_db $::env(BUILD_DIR)/stitch.odb
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)

set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_dont_use $::env(LAYOUT_DONT_USE)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The SRAM clock pins are taken off clk_core while the register tree is
# built, and get a subtree of their own from the clock port afterwards, so
# that they are clocked ahead of the read registers.
set macro_pins {}
foreach iterm [[[$block findBTerm $::env(MACRO_CLOCK)] getNet] getITerms] {
  if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "cts: [llength $macro_pins] macro clock pins set aside"

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none
report_cts -out_file $::env(BUILD_DIR)/cts_tree.rpt

# ----------------------------------------------------------------------------
# Propagated constraints
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# ----------------------------------------------------------------------------
# Macro subtree
# ----------------------------------------------------------------------------
# The macros are split into groups of at most four within one bank column,
# so that no leaf buffer drives more than eight clock pins. Each leaf buffer sits at the
# middle of its pins and taps the ungated register tree at the nearest net
# whose arrival leaves the planned lead over the register mean.
proc mean_register_arrival {clock} {
  set sum   0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$sum / $count}
}

set register_mean [mean_register_arrival $::env(MACRO_CLOCK)]
set macro_target  [expr {$register_mean - $::env(MACRO_CLOCK_LEAD)}]

set taps     {}
set frontier [list [[$block findBTerm $::env(MACRO_CLOCK)] getNet]]
while {[llength $frontier] > 0} {
  set frontier [lassign $frontier net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr loads
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set out [$inst findITerm X]
        lappend frontier [$out getNet]
        lappend taps [list [$out getNet] $inst]
      }
    }
  }
}

set placed {}
foreach iterm $macro_pins {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  lappend placed [list [expr {$x / (700 * $dbu)}] $y $x [$inst getName]]
}
set placed [lsort -unique $placed]
set placed [lsort -integer -index 1 $placed]
set placed [lsort -integer -index 0 $placed]

set groups {}
set members {}
foreach macro $placed {
  lassign $macro column y x name
  if {[llength $members] > 0} {
    lassign [lindex $members 0] first_x first_y
    if {[llength $members] == $::env(MACRO_GROUP_SIZE)
        || abs($x - $first_x) + abs($y - $first_y) > $::env(MACRO_GROUP_SPAN) * $dbu} {
      lappend groups $members
      set members {}
    }
  }
  lappend members [list $x $y $name]
}
lappend groups $members

set group 0
foreach group_members $groups {
  set members {}
  foreach member $group_members {
    lappend members [lindex $member 2]
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::env(MACRO_CLOCK_LEAF)] "macro_clock_leaf_$group"]
  set net    [odb::dbNet_create $block "clk_core_macro_$group"]
  $net setSigType CLOCK
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm $macro_pins {
    if {[[$iterm getInst] getName] ni $members} {
      continue
    }
    $iterm connect $net
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $net

  # nearest tap within the window, counting 0.4 ns per mm of wire beyond it
  set best {}
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap tap_net driver
    set fanout [llength [$tap_net getITerms]]
    if {$fanout > $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    lassign [$driver getLocation] tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set arrival  [get_property [get_pins "[$driver getName]/X"] arrival_max_rise]
    set arrival  [expr {$arrival + $::env(MACRO_LEAF_DELAY) + 0.0004 * $distance}]
    set cost     [expr {abs($arrival - $macro_target) * 1000 + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap_net
    }
  }
  [$buffer findITerm A] connect $best
  puts "cts: macro group $group ([llength $members] macros) taps [$best getName]"
  incr group
}
detailed_placement
estimate_parasitics -placement

proc macro_lead {} {
  global macro_pins register_mean
  set latest -1e9
  set earliest 1e9
  foreach iterm $macro_pins {
    set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    set latest   [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  list $register_mean $earliest $latest
}
lassign [macro_lead] mean earliest latest
puts [format "cts: register mean %.3f, macros %.3f to %.3f" $mean $earliest $latest]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold into the SRAMs is repaired with a wider margin than elsewhere, by an
# extra hold uncertainty on their clock pins that holds for the repair alone.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

set sram_clock_pins {}
foreach iterm $macro_pins {
  lappend sram_clock_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN) - $::env(HOLD_MARGIN)}] [get_pins $sram_clock_pins]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
read_sdc $::env(SDC_FUNC)

detailed_placement
check_placement
estimate_parasitics -placement

lassign [macro_lead] mean earliest latest
puts [format "cts: register mean %.3f, macros %.3f to %.3f after repair" $mean $earliest $latest]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $::env(BUILD_DIR)/cts.odb
write_def $::env(BUILD_DIR)/cts.def

set report_stage cts
source flow/report.tcl
source flow/clock_report.tcl
