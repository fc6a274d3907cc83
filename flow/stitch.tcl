# ============================================================================
# stitch.tcl : scan chains of cci stitched by location
# ============================================================================
source flow/read_design.tcl
read_db $::env(BUILD_DIR)/place.odb
set_opt_config -keep_logic 1
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)

set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_dont_use $::env(LAYOUT_DONT_USE)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_scan_flop {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# Each flop belongs to the clock port that reaches its CLK pin, through clock
# gates and buffers, so the lane flops on gated clocks fall to clk_core.
set domain_of [dict create]
foreach {clock_port chains} $::env(SCAN_DOMAINS) {
  set frontier [list [[$block findBTerm $clock_port] getNet]]
  set seen {}
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier net]
    if {$net eq "NULL" || [$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_scan_flop $inst]} {
        dict set domain_of [$inst getName] $clock_port
      } else {
        lappend frontier [output_net $inst]
      }
    }
  }
}

set orphans 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $domain_of [$inst getName]]} {
    puts "stitch: [$inst getName] is reached by no scan clock"
    incr orphans
  }
}
if {$orphans > 0} {
  error "stitch: $orphans flops outside every clock domain"
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------
# A first stage is stitched right ahead of the flop that samples it, so its
# output still feeds that one flop alone and no chain can end on it.
set follower [dict create]
set leader   [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || ![string match $::env(SYNC_FIRST_STAGE) [$inst getName]]} {
    continue
  }
  set next {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [is_scan_flop [$iterm getInst]]} {
      lappend next [$iterm getInst]
    }
  }
  if {[llength $next] != 1} {
    error "stitch: first stage [$inst getName] feeds [llength $next] flops"
  }
  dict set follower [$inst getName] [lindex $next 0]
  dict set leader [[lindex $next 0] getName] $inst
}
puts "stitch: [dict size $follower] synchronizer first stages"

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Flops are taken in horizontal bands, alternately west to east and east to
# west, and each domain's order is cut into chains of equal length.
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set chains_of {}
set chain_domain {}

foreach {clock_port chains} $::env(SCAN_DOMAINS) {
  set units {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_scan_flop $inst] || [dict get $domain_of $name] ne $clock_port
        || [dict exists $follower $name]} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    set unit [list $inst]
    if {[dict exists $leader $name]} {
      set unit [list [dict get $leader $name] $inst]
    }
    lappend units [list $row $key $unit]
  }
  set units [lsort -integer -index 1 $units]
  set units [lsort -integer -index 0 $units]

  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set done  0
  set chain {}
  set index [llength $chains_of]
  foreach unit $units {
    lappend chain {*}[lindex $unit 2]
    incr done [llength [lindex $unit 2]]
    set cut [expr {double($total) * ([llength $chains_of] - $index + 1) / $chains}]
    if {$done >= $cut - 0.5} {
      lappend chains_of $chain
      lappend chain_domain $clock_port
      set chain {}
    }
  }
  if {[llength $chain] > 0} {
    lappend chains_of $chain
    lappend chain_domain $clock_port
  }
  if {[llength $chains_of] - $index != $chains} {
    error "stitch: $clock_port gave [expr {[llength $chains_of] - $index}] chains, not $chains"
  }
}

# ----------------------------------------------------------------------------
# Order of another layout
# ----------------------------------------------------------------------------
# The second outline takes the first outline's chains flop for flop, so that
# both layouts hold the same logic. Its chain wires are longer, which only the
# slow shift clock sees.
if {$::env(SCAN_ORDER) ne ""} {
  set chains_of {}
  set chain_domain {}
  set ordered [dict create]
  set order [open $::env(SCAN_ORDER) r]
  while {[gets $order line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set names [lassign $line index clock_port]
    if {$index != [llength $chains_of]} {
      error "stitch: chain $index of $::env(SCAN_ORDER) is out of order"
    }
    set chain {}
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![is_scan_flop $inst]} {
        error "stitch: $name of $::env(SCAN_ORDER) is no scan flop here"
      }
      if {[dict exists $ordered $name]} {
        error "stitch: $name stands twice in $::env(SCAN_ORDER)"
      }
      dict set ordered $name 1
      lappend chain $inst
    }
    lappend chains_of $chain
    lappend chain_domain $clock_port
  }
  close $order
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $ordered [$inst getName]]} {
      error "stitch: [$inst getName] is in no chain of $::env(SCAN_ORDER)"
    }
  }
  puts "stitch: [llength $chains_of] chains taken from $::env(SCAN_ORDER)"
}

set order [open $::env(BUILD_DIR)/scan_order.txt w]
puts $order "# chain clock flops, scan_in to scan_out"
for {set index 0} {$index < [llength $chains_of]} {incr index} {
  set names {}
  foreach inst [lindex $chains_of $index] {
    lappend names [$inst getName]
  }
  puts $order [list $index [lindex $chain_domain $index] {*}$names]
}
close $order

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set input_buffer [$db findMaster $::env(SCAN_PORT_BUFFER)]
set report [open $::env(BUILD_DIR)/stitch_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %-60s %s" chain clock flops first last]

for {set index 0} {$index < [llength $chains_of]} {incr index} {
  set chain [lindex $chains_of $index]

  # scan_in through a buffer at its pin
  set port_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set buffer   [odb::dbInst_create $block $input_buffer "scan_in_buffer_$index"]
  set pin_box  [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMin]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_in_$index"]
  [$buffer findITerm X] connect $net
  # Later repairs removed some of these buffers as redundant, which left the
  # port driving a flop pin directly.
  $buffer setDoNotTouch 1

  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm Q] connect $net
    }
  }

  # scan_out from the last flop, in place of the tie
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    error "stitch: scan_out\[$index\] has no output buffer"
  }
  set tie_net [[$driver findITerm A] getNet]
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $net
  set loads 0
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }

  puts $report [format "%-6d %-9s %7d  %-60s %s" $index [lindex $chain_domain $index] [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# The chain ends run from the south pins to flops anywhere on the die, so
# their wires are buffered before legalization.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

write_db  $::env(BUILD_DIR)/stitch.odb
write_def $::env(BUILD_DIR)/stitch.def

set report_stage stitch
source flow/report.tcl
