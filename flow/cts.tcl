# ============================================================================
# cts.tcl : clock trees, macro subtree and timing repair of cci
# ============================================================================
source flow/read_design.tcl
read_db $::env(BUILD_DIR)/stitch.odb
set_opt_config -keep_logic 1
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
# The macros are split into groups within one bank column, at most
# MACRO_GROUP_SIZE to a leaf buffer. Each leaf buffer sits at the middle of
# its pins and taps the ungated register tree at the nearest net whose
# arrival leaves the planned lead over the register mean.
proc mean_register_arrival {clock} {
  set sum   0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$sum / $count}
}

set register_mean [mean_register_arrival $::env(MACRO_CLOCK)]
set macro_target  [expr {$register_mean - $::env(MACRO_CLOCK_LEAD)}]

# The tree may hold inverters, so only nets behind an even count of them
# are taps.
set taps     {}
set frontier [list [[$block findBTerm $::env(MACRO_CLOCK)] getNet] 0]
while {[llength $frontier] > 0} {
  set frontier [lassign $frontier net inverted]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set out [[$inst findITerm X] getNet]
        lappend frontier $out $inverted
        if {!$inverted} {
          lappend taps [list $out $inst]
        }
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend frontier [[$inst findITerm Y] getNet] [expr {!$inverted}]
      }
    }
  }
}

# nearest tap within the window, counting wire_rate ns per um of wire to it
# A late tap costs four times an early one, since delay cells can only add.
proc choose_tap {buffer target leaf_delay wire_rate} {
  global taps dbu
  lassign [$buffer getLocation] x y
  set best {}
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap tap_net driver
    if {[llength [$tap_net getITerms]] > $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    lassign [$driver getLocation] tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set arrival  [get_property [get_pins "[$driver getName]/X"] arrival_max_rise]
    set arrival  [expr {$arrival + $leaf_delay + $wire_rate * $distance}]
    if {$distance > $::env(MACRO_TAP_REACH)} {
      set arrival [expr {$arrival + $::env(MACRO_LEAF_DELAY)}]
    }
    set error    [expr {$arrival - $target}]
    set cost     [expr {($error > 0 ? 4000 * $error : -1000 * $error) + 0.2 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best_cost $cost
      set best $tap_net
    }
  }
  if {$best eq ""} {
    error "cts: no clock net with room for [$buffer getName] among [llength $taps] taps"
  }
  return $best
}

# A tap further than MACRO_TAP_REACH gets a buffer of its own beside the
# driver, so that the long wire to the leaf does not load the register tree.
set tap_buffers 0
proc hang_on_tap {buffer tap_net} {
  global block db dbu tap_buffers
  lassign [$buffer getLocation] x y
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] tap_x tap_y
  if {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu) <= $::env(MACRO_TAP_REACH)} {
    [$buffer findITerm A] connect $tap_net
    return
  }
  set repeater [odb::dbInst_create $block [$db findMaster $::env(MACRO_CLOCK_LEAF)] "macro_clock_tap_$tap_buffers"]
  set net      [odb::dbNet_create $block "clk_core_macro_tap_$tap_buffers"]
  $net setSigType CLOCK
  $repeater setLocation $tap_x $tap_y
  $repeater setPlacementStatus PLACED
  [$repeater findITerm A] connect $tap_net
  [$repeater findITerm X] connect $net
  [$buffer findITerm A] connect $net
  incr tap_buffers
}

# takes a leaf off its tap, with the tap's own buffer if it has one
proc leave_tap {buffer} {
  set net [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match macro_clock_tap_* [[$iterm getInst] getName]]} {
      set repeater [$iterm getInst]
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $net
      return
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

set leaves {}
set group  0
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
  set pins  {}
  foreach iterm $macro_pins {
    if {[[$iterm getInst] getName] ni $members} {
      continue
    }
    $iterm connect $net
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $net

  set tap [choose_tap $buffer $macro_target $::env(MACRO_LEAF_DELAY) 0.0004]
  hang_on_tap $buffer $tap
  puts "cts: macro group $group ([llength $members] macros) taps [$tap getName]"
  lappend leaves $buffer $pins
  incr group
}
detailed_placement

# ----------------------------------------------------------------------------
# Macro leads on routed clock wires
# ----------------------------------------------------------------------------
# The leads that placement's wire estimate gave were off by up to 0.35 ns at
# global route, so each group is measured on a trial global route, moved
# once if it comes late and trimmed with delay cells in front of its leaf
# buffer if it comes early. The global-route stage routes everything anew.
proc group_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

proc report_leads {label} {
  global leaves register_mean
  set register_mean [mean_register_arrival $::env(MACRO_CLOCK)]
  foreach {buffer pins} $leaves {
    puts [format "cts: %s, %s lead %.3f" $label [$buffer getName] [expr {$register_mean - [group_arrival $pins]}]]
  }
}

foreach {layer share} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion
estimate_parasitics -global_routing
report_leads "first taps"

# late groups move once to an earlier tap
set target [expr {$register_mean - $::env(MACRO_CLOCK_LEAD) - $::env(MACRO_LEAD_BAND)}]
global_route -start_incremental
foreach {buffer pins} $leaves {
  set lead [expr {$register_mean - [group_arrival $pins]}]
  if {$lead >= $::env(MACRO_CLOCK_LEAD) - $::env(MACRO_LEAD_BAND)} {
    continue
  }
  set leaf_delay [expr {[group_arrival $pins] - [get_property [get_pins "[$buffer getName]/A"] arrival_max_rise]}]
  leave_tap $buffer
  set tap [choose_tap $buffer $target $leaf_delay 0.0004]
  hang_on_tap $buffer $tap
  puts "cts: [$buffer getName] moves to [$tap getName]"
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_leads "second taps"

# Early groups get one delay cell a round. Taps are not moved again: in
# repeated moves the leaves crowded onto the same trunk nets and the leads
# swung further each round. The delays are those measured on the trial
# route at the slow corner into a leaf buffer, and the cell nearest to the
# excess is taken, so that a group does not land below the band.
set delay_cells {sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd2_1 0.33 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_1 0.14}
set delays 0
for {set round 1} {$round <= $::env(MACRO_TAP_ROUNDS)} {incr round} {
  set inserted 0
  global_route -start_incremental
  foreach {buffer pins} $leaves {
    set excess [expr {$register_mean - [group_arrival $pins] - $::env(MACRO_CLOCK_LEAD)}]
    if {$excess <= $::env(MACRO_LEAD_BAND)} {
      continue
    }
    set master {}
    set miss $excess
    foreach {cell delay} $delay_cells {
      if {abs($excess - $delay) < $miss && $delay <= $excess + $::env(MACRO_LEAD_BAND)} {
        set master $cell
        set miss [expr {abs($excess - $delay)}]
      }
    }
    if {$master eq ""} {
      continue
    }
    set input [[$buffer findITerm A] getNet]
    set delay [odb::dbInst_create $block [$db findMaster $master] "macro_clock_delay_$delays"]
    set net   [odb::dbNet_create $block "clk_core_macro_delay_$delays"]
    $net setSigType CLOCK
    lassign [$buffer getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$buffer findITerm A] disconnect
    [$delay findITerm A] connect $input
    [$delay findITerm X] connect $net
    [$buffer findITerm A] connect $net
    puts "cts: [$buffer getName] gets $master"
    incr delays
    incr inserted
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_leads "delay round $round"
  if {$inserted == 0} {
    break
  }
}

# Repairs would size or rebuffer the leaves and undo the measured leads.
foreach {buffer pins} $leaves {
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [[[$buffer findITerm X] getNet] getName]]
}
foreach inst [$block getInsts] {
  if {[string match macro_clock_delay_* [$inst getName]] || [string match macro_clock_tap_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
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
set register_mean [mean_register_arrival $::env(MACRO_CLOCK)]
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
