# ============================================================================
# eco.tcl : cone patch on the routed database of cci
# ============================================================================
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(SRAM_FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $::env(ECO_START)
set_opt_config -keep_logic 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
# The platform's RC script sets each via to a tenth of the resistance that
# the technology LEF gives it (2 ohm for 20); sign-off extracts with the
# LEF's values, so these are put back after it.
set via_ohms [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    dict set via_ohms $layer [$layer getResistance]
  }
}
source $::env(RC_TCL)
dict for {layer ohms} $via_ohms {
  $layer setResistance $ohms
}
set_extraction_rules_file $::env(RCX_RULES)

set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_dont_use $::env(LAYOUT_DONT_USE)
foreach {layer share} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
set out    $::env(BUILD_DIR)
source $::env(ECO_PATCH)

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  global block
  set inst [$block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

proc find_net {name} {
  global block
  set net [$block findNet [escaped $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  return $net
}

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# ----------------------------------------------------------------------------
# Nets of the patch
# ----------------------------------------------------------------------------
set new_cells {}
set tie_count 0
proc patch_net {desc} {
  global block db prefix tie_count new_cells
  set kind [lindex $desc 0]
  switch $kind {
    net - own {
      set net [find_net [lindex $desc 1]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [escaped [lindex $desc 1]]]
      }
      return $net
    }
    layout {
      set net [find_net [lindex $desc 1]]
      if {$net eq "NULL"} {
        error "eco: no net [lindex $desc 1] in the layout"
      }
      touch $net
      return $net
    }
    pin {
      set inst [find_inst [lindex $desc 1]]
      if {$inst eq "NULL"} {
        error "eco: no instance [lindex $desc 1] in the layout"
      }
      set iterm [$inst findITerm [lindex $desc 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_[lindex $desc 2]"]
        $iterm connect $net
      }
      touch $net
      return $net
    }
    port {
      set net [[$block findBTerm [lindex $desc 1]] getNet]
      touch $net
      return $net
    }
    const {
      lassign [split [expr {[lindex $desc 1] ? $::env(TIE_HIGH) : $::env(TIE_LOW)}] /] master pin
      # A net of the patch never takes the name of its cell, which a Verilog
      # reader of the netlist refuses.
      set name "${prefix}tie_$tie_count"
      incr tie_count
      set tie [odb::dbInst_create $block [$db findMaster $master] $name]
      set net [odb::dbNet_create $block "${name}_net"]
      [$tie findITerm $pin] connect $net
      lappend new_cells $tie
      return $net
    }
  }
  error "eco: descriptor $desc is not handled here"
}

# ----------------------------------------------------------------------------
# Slack of the start nets that the patch loads
# ----------------------------------------------------------------------------
# New loads on a start net whose worst path has less than ECO_ISOLATE_SLACK
# get a buffer of their own beside its driver. Unbuffered, the wires into the
# new cones slowed a demodulator path of the first outline by 0.2 ns that the
# held start cells could not win back.
extract_parasitics -for_timing
set start_slack [dict create]
foreach entry $eco_cells {
  foreach pair [lindex $entry 2] {
    set desc [lindex $pair 1]
    if {[lindex $desc 0] eq "layout"} {
      set net [find_net [lindex $desc 1]]
    } elseif {[lindex $desc 0] eq "pin"} {
      set net [[[find_inst [lindex $desc 1]] findITerm [lindex $desc 2]] getNet]
    } else {
      continue
    }
    if {$net eq "NULL" || [dict exists $start_slack [$net getName]]} {
      continue
    }
    set slack 1e9
    foreach path_end [find_timing_paths -through [get_nets [$net getName]] -path_delay max -group_path_count 1] {
      set slack [get_property $path_end slack]
    }
    dict set start_slack [$net getName] $slack
  }
}

# ----------------------------------------------------------------------------
# Edit session
# ----------------------------------------------------------------------------
# The fillers go for the edit, so that the new cells find free sites, and
# come back after the repairs.
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Added flops
# ----------------------------------------------------------------------------
# Each takes the scan twin of its synthesized cell. Clock, reset and scan
# enable come later from a leaf beside its final site.
set twins [dict create]
foreach pair $::env(SCAN_PAIRS) {
  lassign [split $pair :] plain scan
  dict set twins $plain $scan
}

set added_flops {}
set shared_pins {}
foreach entry $eco_added {
  lassign $entry name cell wiring
  if {![dict exists $twins $cell]} {
    error "eco: $name ($cell) has no scan twin"
  }
  # Flops keep the escaped brackets of the start layout's names, since a DEF
  # reader pairs pins with components by the written name.
  set flop [odb::dbInst_create $block [$db findMaster [dict get $twins $cell]] [escaped $name]]
  lappend added_flops $flop
  lappend new_cells $flop
  foreach pair $wiring {
    lassign $pair pin desc
    if {[lindex $desc 0] eq "share"} {
      lappend shared_pins [list $flop $pin {*}[lrange $desc 2 3]]
      continue
    }
    [$flop findITerm $pin] connect [patch_net $desc]
  }
}

# ----------------------------------------------------------------------------
# New cone cells
# ----------------------------------------------------------------------------
set gained [dict create]
foreach entry $eco_cells {
  lassign $entry name cell wiring
  set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
  lappend new_cells $inst
  foreach pair $wiring {
    lassign $pair pin desc
    set net [patch_net $desc]
    [$inst findITerm $pin] connect $net
    if {[lindex $desc 0] in {layout pin}} {
      dict lappend gained [$net getName] [$inst findITerm $pin]
    }
  }
}

# A new gate of a rebuilt cone that does the work of a start gate, by the
# values of scripts/eco_cones.py, starts on that gate's site, which the sweep
# below frees: the rebuilt cone then keeps the start layout's placement where
# it can, and the gates without a hint start between their hinted neighbours.
set hinted [dict create]
if {[info exists ::env(ECO_HINTS)] && $::env(ECO_HINTS) ne ""} {
  set file [open $::env(ECO_HINTS)]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign $line new_name old_name
    set inst [find_inst $new_name]
    if {$inst eq "NULL"} {
      error "eco: hint for $new_name, which the patch does not add"
    }
    if {![dict exists $start_cells $old_name]} {
      error "eco: hint names $old_name, which is no start cell"
    }
    lassign [dict get $start_cells $old_name] master x y
    dict set hinted $inst [list $x $y]
  }
  close $file
  puts "eco: [dict size $hinted] new gates start on the sites of start gates"
}

# ----------------------------------------------------------------------------
# Changed pins
# ----------------------------------------------------------------------------
set old_nets {}
foreach entry $eco_endpoints {
  lassign $entry name pin desc
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the layout"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set net [patch_net $desc]
  $iterm disconnect
  $iterm connect $net
  touch $net
  if {$old ne "NULL"} {
    touch $old
    lappend old_nets $old
  }
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
# Combinational cells, repair buffers among them, that drive nothing once the
# changed pins have left their nets are removed, back along their inputs.
set removed_cells {}
proc sweep {nets} {
  global block removed_cells
  set names [lmap net $nets {$net getName}]
  while {[llength $names] > 0} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [sinks $net] > 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set master [$driver getMaster]
      if {[$master isSequential] || [$master isBlock] || [$driver isDoNotTouch]} {
        continue
      }
      set busy 0
      set inputs {}
      foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL"} {
          continue
        }
        if {[$iterm isOutputSignal] && $pin_net ne $net && [sinks $pin_net] > 0} {
          set busy 1
        }
        if {[$iterm isInputSignal]} {
          lappend inputs [$pin_net getName]
          touch $pin_net
        }
      }
      if {$busy} {
        continue
      }
      lappend removed_cells [list [$driver getName] [$master getName]]
      odb::dbInst_destroy $driver
      lappend names {*}$inputs
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset ::touched $name
      odb::dbNet_destroy $net
    }
  }
}
sweep $old_nets

# New loads on a start net whose worst path had less than ECO_ISOLATE_SLACK
# get a driver of their own beside the start driver, where start loads
# remain on the net after the sweep.
set isolated 0
set cloned 0
set isolated_nets [dict create]
dict for {name iterms} $gained {
  if {![dict exists $start_slack $name] || [dict get $start_slack $name] >= $::env(ECO_ISOLATE_SLACK)} {
    continue
  }
  set net [$block findNet $name]
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  # A net whose start loads the sweep removed feeds only the patch now.
  set start_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $start_cells [[$iterm getInst] getName]]} {
      incr start_loads
    }
  }
  if {$start_loads == 0} {
    continue
  }
  # A driving gate of one output is copied, with the same inputs, so that
  # the new loads pay no buffer delay: buffers in front of the new loads of
  # the carrier decode cost the new reference sums 0.36 ns. Flops, macros
  # and gates of several outputs get a buffer.
  set outputs 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  set master [$driver getMaster]
  # The copy loads the driver's input nets once more, so it is made only
  # where each of them has room below the fanout limit; a repair that
  # buffers a full start net slows its start paths.
  set room 1
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {[$iterm isInputSignal] && $pin_net ne "NULL" && [sinks $pin_net] >= $::env(ECO_MAX_FANOUT)} {
      set room 0
    }
  }
  if {$::env(ECO_ISOLATE_CLONE) && $room && $outputs == 1 && ![$master isSequential] && ![$master isBlock]
      && ![string match sg13g2_slgcp* [$master getName]]} {
    set copy [odb::dbInst_create $block $master "${prefix}clone_$cloned"]
    set branch [odb::dbNet_create $block "${prefix}clone_${cloned}_net"]
    incr cloned
    foreach iterm [$driver getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $branch
      } else {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $pin_net
        touch $pin_net
      }
    }
  } else {
    set copy [odb::dbInst_create $block [$db findMaster $::env(ECO_ISOLATE_BUFFER)] "${prefix}isolate_$isolated"]
    set branch [odb::dbNet_create $block "${prefix}isolate_${isolated}_net"]
    incr isolated
    [$copy findITerm A] connect $net
    [$copy findITerm X] connect $branch
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  $copy setLocation {*}[center $driver]
  lappend new_cells $copy
  dict set isolated_nets $name 1
}
puts "eco: $isolated start nets give their new loads a buffer, $cloned a copy of their driving gate"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The chains of the start layout are read from its order file. A flop that
# synthesis renamed takes the place of its old name, and other new flops go
# into the shortest chains of their clock, next to their nearest flop.
set chains {}
set chain_clock {}
set order [open $::env(ECO_SCAN_ORDER) r]
while {[gets $order line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set names [lassign $line index clock_port]
  lappend chains $names
  lappend chain_clock $clock_port
}
close $order

proc chain_of {name} {
  global chains
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set position [lsearch -exact [lindex $chains $index] $name]
    if {$position >= 0} {
      return [list $index $position]
    }
  }
  return {}
}

# new flop ahead of a chain member, whose scan input it takes over
proc insert_ahead {flop member} {
  global chains
  lassign [chain_of [$member getName]] index position
  set scan_pin [$member findITerm SCD]
  set scan_net [$scan_pin getNet]
  touch $scan_net
  [$flop findITerm SCD] connect $scan_net
  $scan_pin disconnect
  set q_net [[$flop findITerm Q] getNet]
  $scan_pin connect $q_net
  touch $q_net
  lset chains $index [linsert [lindex $chains $index] $position [$flop getName]]
}

# removed flop: every load of its output that remains is on the scan path
# A bare wire from the flop ahead to the flop behind missed hold at sign-off
# by 4 ps where the two sit on different clock branches, so a delay cell
# takes the removed flop's place on the chain.
set scan_delays 0

proc remove_flop {flop} {
  global chains removed_cells block db prefix new_cells scan_delays
  set name [$flop getName]
  set scan_net [[$flop findITerm SCD] getNet]
  set q_net [[$flop findITerm Q] getNet]
  set d_net [[$flop findITerm D] getNet]
  if {$q_net ne "NULL"} {
    set delay_name "${prefix}scan_delay_[incr scan_delays]"
    set delay [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd1_1] $delay_name]
    set delay_net [odb::dbNet_create $block "${delay_name}_net"]
    [$delay findITerm A] connect $scan_net
    [$delay findITerm X] connect $delay_net
    lappend new_cells $delay
    foreach iterm [$q_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $delay_net
      }
    }
    touch $delay_net
  }
  touch $scan_net
  lassign [chain_of $name] index position
  lset chains $index [lreplace [lindex $chains $index] $position $position]
  lappend removed_cells [list $name [[$flop getMaster] getName]]
  odb::dbInst_destroy $flop
  set dead {}
  foreach net [list $q_net $d_net] {
    if {$net ne "NULL"} {
      lappend dead $net
    }
  }
  sweep $dead
}

# ----------------------------------------------------------------------------
# First sites
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the cells that it connects to, found
# over a few passes so that positions spread from the layout inwards. Nets of
# more than 40 pins are left out of the mean.
proc first_sites {cells {fixed {}}} {
  set sites $fixed
  for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $cells {
      if {[dict exists $fixed $inst]} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[dict exists $sites $neighbour]} {
            lassign [dict get $sites $neighbour] x y
          } elseif {[$neighbour getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
            lassign [center $neighbour] x y
          } else {
            continue
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count > 0} {
        dict set sites $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      }
    }
  }
  return $sites
}

set sites [first_sites [concat $added_flops $new_cells] $hinted]

# Clock, reset and scan enable reach a new flop from the nearest net of its
# siblings' trees that has room below the fanout limit and lies within
# ECO_LEAF_REACH, new leaves made for earlier flops included. Otherwise the
# nearest net's buffer is copied, beside the flop at the leaf level and
# beside the copied buffer further up, and hung one level up in the same way
# with twice the reach. The new leaf then has the depth of its siblings' leaf.
set leaf_count 0
set made_nets [dict create]

proc nearest_with_room {nets site reach} {
  lassign $site x y
  set best NULL
  set best_distance 1e12
  set nearest NULL
  set nearest_distance 1e12
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [center $driver] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
    if {[sinks $net] < $::env(CTS_CLUSTER_SIZE) && $distance <= $reach && $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  list $best $nearest
}

proc hang {iterm nets key site reach} {
  global block db dbu prefix leaf_count new_cells made_nets
  if {[dict exists $made_nets $key]} {
    lappend nets {*}[dict get $made_nets $key]
  }
  lassign [nearest_with_room [lsort -unique $nets] $site [expr {$reach * $dbu}]] best nearest
  if {$best ne "NULL"} {
    $iterm connect $best
    touch $best
    return
  }
  if {$nearest eq "NULL"} {
    error "eco: no net for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set driver [driver_of $nearest]
  if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    $iterm connect $nearest
    touch $nearest
    return
  }
  set buffer [odb::dbInst_create $block [$driver getMaster] "${prefix}leaf_$leaf_count"]
  set net [odb::dbNet_create $block "${prefix}leaf_${leaf_count}_net"]
  $net setSigType [$nearest getSigType]
  incr leaf_count
  [$buffer findITerm X] connect $net
  if {[string match */up* $key]} {
    set site [center $driver]
  }
  lassign $site x y
  $buffer setLocation $x $y
  lappend new_cells $buffer
  dict lappend made_nets $key $net
  $iterm connect $net
  touch $net

  set parents {}
  foreach other $nets {
    set other_driver [driver_of $other]
    if {$other_driver ne "NULL" && [string match sg13g2_buf_* [[$other_driver getMaster] getName]]} {
      lappend parents [[$other_driver findITerm A] getNet]
    }
  }
  hang [$buffer findITerm A] $parents "$key/up" [list $x $y] [expr {2 * $reach}]
}

set flop_sites [dict create]
foreach flop $added_flops {
  if {[dict exists $sites $flop]} {
    dict set flop_sites $flop [dict get $sites $flop]
  }
}

# Scan enable follows the siblings of the clock pin.
foreach share $shared_pins {
  lassign $share flop pin key candidates
  if {![dict exists $flop_sites $flop]} {
    dict set flop_sites $flop [center [find_inst [lindex $candidates 0]]]
  }
  set pins [list $pin]
  if {$pin eq "CLK"} {
    lappend pins SCE
  }
  foreach pin $pins {
    set nets {}
    foreach name $candidates {
      set inst [find_inst $name]
      if {$inst ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm $pin] getNet]
      }
    }
    hang [$flop findITerm $pin] $nets "$pin/$key" [dict get $flop_sites $flop] $::env(ECO_LEAF_REACH)
  }
}
foreach flop $added_flops {
  if {[[$flop findITerm SCE] getNet] eq "NULL"} {
    error "eco: [$flop getName] shares no clock with a sibling flop"
  }
}

# ----------------------------------------------------------------------------
# Chain places of added and removed flops
# ----------------------------------------------------------------------------
set replaced [dict create]
foreach pair $eco_replaces {
  lassign $pair name old_name
  dict set replaced $name $old_name
}

# clock port behind a flop, up through buffers and clock gates
proc chain_clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  error "eco: no clock port found behind [$flop getName]"
}

# New flops go into the chains of their clock that are shorter than the
# shortest by less than ECO_CHAIN_SPREAD, ahead of their nearest member, so
# that no scan wire of a new flop crosses the die.
set member_sites [dict create]
foreach chain $chains {
  foreach name $chain {
    dict set member_sites $name [center [find_inst $name]]
  }
}

foreach flop $added_flops {
  if {[dict exists $replaced [$flop getName]]} {
    insert_ahead $flop [find_inst [dict get $replaced [$flop getName]]]
    dict set member_sites [$flop getName] [dict get $flop_sites $flop]
    continue
  }
  set clock_port [chain_clock_of $flop]
  set shortest 1e9
  for {set index 0} {$index < [llength $chains]} {incr index} {
    if {[lindex $chain_clock $index] eq $clock_port} {
      set shortest [expr {min($shortest, [llength [lindex $chains $index]])}]
    }
  }
  # A synchronizer's first stage keeps its sampler right behind it.
  lassign [dict get $flop_sites $flop] x y
  set best NULL
  set best_distance 1e12
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    if {[lindex $chain_clock $index] ne $clock_port || [llength $chain] >= $shortest + $::env(ECO_CHAIN_SPREAD)} {
      continue
    }
    for {set position 0} {$position < [llength $chain]} {incr position} {
      if {$position > 0 && [string match $::env(SYNC_FIRST_STAGE) [lindex $chain [expr {$position - 1}]]]} {
        continue
      }
      lassign [dict get $member_sites [lindex $chain $position]] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best [lindex $chain $position]
        set best_distance $distance
      }
    }
  }
  insert_ahead $flop [find_inst $best]
  dict set member_sites [$flop getName] [list $x $y]
}

foreach name $eco_removed {
  remove_flop [find_inst $name]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Every start cell is locked while the new cells are legalized, so only
# these move, and the start cells get their own status back afterwards.
set sites [first_sites $new_cells $hinted]
foreach flop $added_flops {
  dict set sites $flop [dict get $flop_sites $flop]
}
set core [$block getCoreArea]
foreach inst $new_cells {
  if {[dict exists $sites $inst]} {
    lassign [dict get $sites $inst] x y
  } else {
    lassign [$inst getLocation] x y
  }
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set statuses $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
# The placer spreads the new cells into the free sites around their cones
# before legalization. Without it a patch of a few thousand cells in the
# crowded lane logic was pushed up to 560 um away by the legalizer alone.
# Hinted gates keep their sites through the spreading and are only
# legalized.
dict for {inst site} $hinted {
  $inst setPlacementStatus LOCKED
}
global_placement -incremental -density $::env(ECO_PLACE_DENSITY)
dict for {inst site} $hinted {
  $inst setPlacementStatus PLACED
}
detailed_placement

# A new flop hangs on a start net within reach of its first site, and the
# placer may then move it far from that net's buffer: new gain flops of the
# second outline loaded a start 2x leaf from up to hundreds of um, at 287.6
# ps of clock slew in sign-off (run S19). Such a pin is hung again from the
# flop's placed site; the start net keeps its own sinks. Copied leaves go to
# their sinks' centre below.
set rehung 0
foreach share $shared_pins {
  lassign $share flop pin key candidates
  set pins [list $pin]
  if {$pin eq "CLK"} {
    lappend pins SCE
  }
  foreach pin $pins {
    set iterm [$flop findITerm $pin]
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![dict exists $start_cells [$driver getName]]} {
      continue
    }
    lassign [center $driver] driver_x driver_y
    lassign [center $flop] flop_x flop_y
    if {abs($driver_x - $flop_x) + abs($driver_y - $flop_y) <= $::env(ECO_LEAF_REACH) * $dbu} {
      continue
    }
    $iterm disconnect
    touch $net
    set nets {}
    foreach name $candidates {
      set inst [find_inst $name]
      if {$inst ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm $pin] getNet]
      }
    }
    hang $iterm $nets "$pin/$key" [center $flop] $::env(ECO_LEAF_REACH)
    incr rehung
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: $rehung flop pins hung again from their placed sites"

# Leaves copied for new flops were put beside the flops' first sites, which
# the placer then moved. Each copied leaf, and each copied buffer above it,
# goes to the centre of its sinks as placed, and is legalized there: a leaf
# left at its first site drove flops 340 um away at 178.9 ps of slew.
proc sink_center {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set net [[$inst findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} {
      continue
    }
    lassign [center [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}
set leaves {}
foreach inst $new_cells {
  if {[string match "${prefix}leaf_*" [$inst getName]]} {
    lappend leaves $inst
  }
}
foreach pass {0 1 2} {
  foreach inst $leaves {
    set site [sink_center $inst]
    if {$site eq {}} {
      continue
    }
    lassign $site x y
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
    $inst setLocation $x $y
  }
}
# A copied clock leaf takes its source leaf's size, which can be too weak
# for sinks that the placer spread: a copied sg13g2_buf_2 drove eight flops
# over 0.179 pF at 0.568 ns of slow-corner slew (second outline). Copied
# clock buffers are sized up by the span of their sinks as placed.
set leaf_sizes {sg13g2_buf_2 2 sg13g2_buf_4 4 sg13g2_buf_8 8 sg13g2_buf_16 16}
set resized_leaves 0
foreach inst $leaves {
  set net [[$inst findITerm X] getNet]
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [center [$iterm getInst]] x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  if {$x_max < $x_min} {
    continue
  }
  set span [expr {(($x_max - $x_min) + ($y_max - $y_min)) / double($dbu)}]
  set need [expr {$span > $::env(ECO_LEAF_SPAN_16) ? 16 : ($span > $::env(ECO_LEAF_SPAN_8) ? 8 : 4)}]
  set master [[$inst getMaster] getName]
  if {[dict exists $leaf_sizes $master] && [dict get $leaf_sizes $master] < $need} {
    $inst swapMaster [$db findMaster sg13g2_buf_$need]
    incr resized_leaves
  }
}
detailed_placement
puts "eco: [llength $leaves] copied leaves stand at the centre of their sinks, $resized_leaves clock leaves sized up"
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement

global_connect

# Start cells and the nets that the patch left alone are held during each
# repair, so that only the new cones are sized and buffered and no start
# cell moves.
proc hold_start {{with_nets 1} {with_cells 1}} {
  global block start_cells touched held_cells held_nets isolated_nets
  set held_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      continue
    }
    if {$with_cells && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {!$with_nets} {
      break
    }
    # A start net whose new loads hang behind their own driver keeps its
    # start loads as they were: left free, the repairs moved a start load of
    # the carrier decode behind the isolation buffer and buffered the start
    # net behind it, and slowed an unchanged reference path by 0.415 ns.
    if {$::env(ECO_HOLD_ISOLATED) && [dict exists $isolated_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
      continue
    }
    if {[dict exists $touched [$net getName]] || [$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set start_only 1
    foreach iterm [$net getITerms] {
      if {![dict exists $start_cells [[$iterm getInst] getName]]} {
        set start_only 0
        break
      }
    }
    if {$start_only} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
}

proc release_start {} {
  global block held_cells held_nets statuses
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
}

# The new cones are repaired on the placement estimate first, with extra
# setup uncertainty on the clock pins of their registers, so that the repair
# works on their paths alone. Routed parasitics read 0.4 ns worse than this
# estimate on the cones of the first patch.
set patch_clock_pins {}
foreach entry $eco_endpoints {
  lappend patch_clock_pins "[escaped [lindex $entry 0]]/CLK"
}
foreach flop $added_flops {
  lappend patch_clock_pins "[$flop getName]/CLK"
}
if {[info exists ::env(ECO_REPAIR_HOOK)]} {
  source $::env(ECO_REPAIR_HOOK)
}
estimate_parasitics -placement
hold_start
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_clock_uncertainty -setup [expr {0.20 + $::env(ECO_PLACE_MARGIN)}] [get_pins $patch_clock_pins]
repair_timing -setup
set_clock_uncertainty -setup 0.20 [get_pins $patch_clock_pins]
detailed_placement
release_start
check_placement

# ----------------------------------------------------------------------------
# Skew of the new leaves
# ----------------------------------------------------------------------------
# A new leaf with few flops comes early against the register mean. It gets
# the delay cell nearest to its lead from the delays that the clock tree
# stage measured, as the macro leaves do there.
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

estimate_parasitics -placement
set register_mean [mean_register_arrival $::env(MACRO_CLOCK)]
set delay_cells {sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_1 0.14}
set delays 0
foreach inst [$block getInsts] {
  if {![string match "${prefix}leaf_*" [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isSequential]} {
      set sum [expr {$sum + [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]}]
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  set lead [expr {$register_mean - $sum / $count}]
  set master {}
  set miss $lead
  foreach {cell delay} $delay_cells {
    if {abs($lead - $delay) < $miss && $delay <= $lead + $::env(ECO_SKEW_BAND)} {
      set master $cell
      set miss [expr {abs($lead - $delay)}]
    }
  }
  if {$lead <= $::env(ECO_SKEW_BAND) || $master eq ""} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set delay [odb::dbInst_create $block [$db findMaster $master] "${prefix}leaf_delay_$delays"]
  set delayed [odb::dbNet_create $block "${prefix}leaf_delay_${delays}_net"]
  $delayed setSigType CLOCK
  incr delays
  [$inst findITerm A] disconnect
  [$delay findITerm A] connect $input
  [$delay findITerm X] connect $delayed
  [$inst findITerm A] connect $delayed
  touch $input
  touch $delayed
  $delay setLocation {*}[$inst getLocation]
  $delay setPlacementStatus PLACED
}
puts "eco: $delays new leaves get a delay cell"
if {$delays > 0} {
  foreach inst [$block getInsts] {
    if {[dict exists $statuses $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
}

# Slow-corner setup of the patched registers with the new cells on their
# sites, before any routing
estimate_parasitics -placement
set endpoints {}
foreach entry $eco_endpoints {
  lappend endpoints [get_pins "[escaped [lindex $entry 0]]/[lindex $entry 1]"]
}
foreach flop $added_flops {
  lappend endpoints [get_pins "[$flop getName]/D"]
}
report_checks -corner slow -path_delay max -to $endpoints -group_path_count 10 -format full_clock_expanded \
  > $out/eco_place_paths.rpt
set place_setup 1e9
foreach path_end [find_timing_paths -corner slow -path_delay max -to $endpoints -group_path_count 1] {
  set place_setup [expr {min($place_setup, [get_property $path_end slack])}]
}
set file [open $out/eco_place_paths.rpt a]
puts $file [format "%-26s %.3f" setup_slack_slow_ns $place_setup]
close $file
puts [format "eco: placed, setup at slow %.3f" $place_setup]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Every net whose pins changed loses its wires, so that the router takes it
# up again from the new guides.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] isFiller]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
global_route -end_incremental

# The new cones read up to 0.9 ns worse on the routed layout than on the
# placement estimate, mostly from detours in the crowded lane logic, so they
# are repaired once more on the global routes before detailed routing.
estimate_parasitics -global_routing
global_route -start_incremental
hold_start
set_clock_uncertainty -setup [expr {0.20 + $::env(ECO_ROUTE_MARGIN)}] [get_pins $patch_clock_pins]
repair_timing -setup
set_clock_uncertainty -setup 0.20 [get_pins $patch_clock_pins]
detailed_placement
release_start
global_route -end_incremental
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] isFiller]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}

detailed_route -output_drc $out/eco_route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
global_connect

# ----------------------------------------------------------------------------
# SRAM hold margin
# ----------------------------------------------------------------------------
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend sram_clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN) - $::env(HOLD_MARGIN)}] [get_pins $sram_clock_pins]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
extract_parasitics -for_timing
puts [format "eco: routed, setup %.3f, hold %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]

hold_start
repair_routed_timing -setup_margin $::env(FINAL_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) -all_gains \
  -route_args [list -droute_end_iter $::env(DROUTE_END_ITER)]

# The routed repair takes back a round that costs setup, its hold buffers
# with it, so hold at the fast corner is mended again on its own where it
# still lies under ECO_HOLD_MARGIN. Sign-off read the hold of a scan input
# that the patch rewired 60 ps below the flow's own figure.
#
# The new leaves also load the start clock buffers above them, which moves
# the arrival of start flops on those branches: sign-off read 10.5 to 18 ps
# of fast hold on scan and data links between start flops (run S16). A
# second pass therefore repairs hold on start nets too, to the release's own
# HOLD_MARGIN, which is what R16 was built to. Hold repair only inserts
# buffers; start cells stay locked in place but are not marked dont_touch
# here, since a held driver took no hold buffer on its output (62 endpoints
# under ECO_HOLD_MARGIN, 34 buffers, the rest left short in run S16's build).
extract_parasitics -for_timing
if {[sta::worst_slack -min -corner fast] < $::env(ECO_HOLD_MARGIN)} {
  global_route -start_incremental
  release_start
  hold_start 1 0
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  release_start
  hold_start 0 0
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] isFiller]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  detailed_route -output_drc $out/eco_hold_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
}

release_start

# ----------------------------------------------------------------------------
# Repair on sign-off's parasitics
# ----------------------------------------------------------------------------
# The router's own extraction read the new cones 0.13 to 0.34 ns faster than
# sign-off (runs S18, S19): sign-off times the slow corner at 1.12 times the
# extracted capacitance and the fast corner at 0.88 times. Each round writes
# the layout, has it extracted as sign-off extracts it (flow/eco_spef.tcl),
# reads the two corners' files and, where setup or hold falls short, repairs
# the new cones on them with the start cells held, and routes the nets that
# changed.
# The last round only measures.
proc mark_new_nets {} {
  global block start_cells touched
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] isFiller]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
}
# A register whose data arrive late while what it launches has room takes
# its clock later: a delay cell of its own goes between its clock pin and
# the leaf, sized to the lack (a single buffer up to ECO_SKEW_STEP, else the
# delay gate), where the paths from its output keep the aim. The cells of
# the patch are all rebuilt cones, so a late end is mostly a start register
# that such a cone feeds. Hold of its inputs is repaired after.
set skew_count 0
proc delay_late_captures {aim} {
  global block db prefix skew_count
  set moved 0
  foreach pin [all_registers -edge_triggered -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack >= $aim} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    set flop [$iterm getInst]
    set clock_pin [$flop findITerm CLK]
    set leaf [$clock_pin getNet]
    set q_slack [get_property [get_pins "[$flop getName]/Q"] slack_max]
    set need [expr {$aim - $slack + 0.02}]
    if {$q_slack eq "INF" || $q_slack - $need < $aim || $need > $::env(ECO_SKEW_MAX)} {
      continue
    }
    set master [expr {$need <= $::env(ECO_SKEW_STEP) ? "sg13g2_buf_1" : "sg13g2_dlygate4sd1_1"}]
    set cell [odb::dbInst_create $block [$db findMaster $master] "${prefix}skew_$skew_count"]
    set net [odb::dbNet_create $block "${prefix}skew_${skew_count}_net"]
    $net setSigType CLOCK
    incr skew_count
    $clock_pin disconnect
    [$cell findITerm A] connect $leaf
    [$cell findITerm X] connect $net
    $clock_pin connect $net
    $cell setLocation {*}[$flop getLocation]
    $cell setPlacementStatus PLACED
    incr moved
  }
  global_connect
  puts "eco: $moved late registers take their clock through a delay cell"
  return $moved
}

# Writes the layout, has it extracted as sign-off extracts it and reads the
# slow and fast corners' files.
proc signoff_parasitics {tag} {
  global out
  set ::env(ECO_SPEF_DEF) $out/eco_spef.def
  set ::env(ECO_SPEF_OUT) $out/eco_spef
  file delete -force $out/eco_spef.slow $out/eco_spef.fast $out/eco_spef.nominal
  write_def $out/eco_spef.def
  if {[catch {exec {*}$::env(ECO_EXTRACTOR) -log $out/logs/eco_spef_$tag.log flow/eco_spef.tcl > /dev/null 2> /dev/null} message]} {
    error "eco: extraction of $tag failed: $message (see $out/logs/eco_spef_$tag.log)"
  }
  foreach corner {slow fast} {
    if {![file exists $out/eco_spef.$corner] || [file size $out/eco_spef.$corner] == 0} {
      error "eco: extraction of $tag wrote no SPEF for the $corner corner"
    }
    read_spef -corner $corner $out/eco_spef.$corner
  }
  if {![file exists $out/eco_spef.nominal] || [file size $out/eco_spef.nominal] == 0} {
    error "eco: extraction of $tag wrote no nominal SPEF"
  }
}

set spef_report [open $out/eco_spef.rpt w]
puts $spef_report "round  setup_slow_ns  hold_fast_ns  action"
set trial_open 0
for {set round 1} {$round <= $::env(ECO_SPEF_ROUNDS)} {incr round} {
  signoff_parasitics round_$round
  set setup [sta::worst_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  # A repair round that left setup or hold worse on sign-off's parasitics
  # is taken back with its wiring, and the rounds end there.
  if {$trial_open} {
    set trial_open 0
    if {$setup < $last_setup - 0.005 || ($hold < $::env(ECO_SPEF_HOLD_AIM) && $hold < $last_hold)} {
      end_trial -undo
      puts [format "eco: sign-off parasitics, round %d: setup %.3f, hold %.3f, worse: round %d taken back" \
        $round $setup $hold [expr {$round - 1}]]
      puts $spef_report [format "%-5d  %13.3f  %12.3f  %s" $round $setup $hold "worse, taken back"]
      puts $spef_report [format "%-5s  %13.3f  %12.3f  %s" "kept" $last_setup $last_hold "as measured in round [expr {$round - 1}]"]
      break
    }
    end_trial -keep
  }
  set met [expr {$setup >= $::env(ECO_SPEF_SETUP_AIM) && $hold >= $::env(ECO_SPEF_HOLD_AIM)}]
  set action [expr {$met ? "met" : ($round == $::env(ECO_SPEF_ROUNDS) ? "last" : "repair")}]
  puts [format "eco: sign-off parasitics, round %d: setup %.3f, hold %.3f, %s" $round $setup $hold $action]
  puts $spef_report [format "%-5d  %13.3f  %12.3f  %s" $round $setup $hold $action]
  if {$action ne "repair"} {
    break
  }
  set last_setup $setup
  set last_hold $hold
  begin_trial
  set trial_open 1
  # The useful skew and the repairs work on the nominal capacitance, to
  # ECO_SPEF_SKEW_AIM and ECO_SPEF_REPAIR_AIM: on the factored files a round
  # of the first outline took setup from -0.462 to -0.576 ns, and skew and
  # repair both aimed at 0.30 ns on the nominal file to -0.523 ns (both taken
  # back), while rounds aimed at 0.05 ns gained 0.26 ns as sign-off reads it,
  # short of paths that only the factor of 1.12 breaks (run record E03).
  read_spef -corner slow $out/eco_spef.nominal
  read_spef -corner fast $out/eco_spef.nominal
  global_route -start_incremental
  delay_late_captures $::env(ECO_SPEF_SKEW_AIM)
  hold_start
  repair_timing -setup -setup_margin $::env(ECO_SPEF_REPAIR_AIM)
  release_start
  hold_start 0 0
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  detailed_placement
  release_start
  global_route -end_incremental
  mark_new_nets
  detailed_route -output_drc $out/eco_spef_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
  global_connect
}

# Useful skew on the corner files. The rounds judge the skew on the nominal
# file, where the paths that only sign-off's factor of 1.12 breaks still
# pass: the first outline ended its rounds at -0.192 ns with them. Once the
# rounds are done, the registers late on the corner files take their delay
# cells (ECO_SPEF_SKEW_AIM), setup that the skew leaves short and hold are
# repaired on the corner files, and the changed nets are routed. Tried as
# the first step of every round instead, the skew left the repair no room
# and the first outline ended at -0.462 ns; on the layout of the rounds one
# such step reached +0.020 ns (run record E03).
signoff_parasitics skew
set setup [sta::worst_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
puts $spef_report [format "%-5s  %13.3f  %12.3f  %s" "skew" $setup $hold "before the useful skew"]
if {$setup < $::env(ECO_SPEF_SETUP_AIM)} {
  begin_trial
  global_route -start_incremental
  set late [delay_late_captures $::env(ECO_SPEF_SKEW_AIM)]
  # What the skew leaves short (registers whose outputs have no room, or
  # that need more than ECO_SKEW_MAX) is repaired on the corner files with
  # the start cells held: on the second outline three endpoints remained
  # after the skew, the worst a new gate driving 89 fF of wire into a gain
  # register (run record E03).
  if {[sta::worst_slack -max -corner slow] < $::env(ECO_SPEF_SETUP_AIM)} {
    hold_start
    repair_timing -setup -setup_margin $::env(ECO_SKEW_REPAIR_AIM)
    release_start
  }
  hold_start 0 0
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  detailed_placement
  release_start
  global_route -end_incremental
  mark_new_nets
  detailed_route -output_drc $out/eco_skew_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
  global_connect
  signoff_parasitics skew_result
  set skew_setup [sta::worst_slack -max -corner slow]
  set skew_hold [sta::worst_slack -min -corner fast]
  if {$skew_setup < $setup - 0.005 || ($skew_hold < $::env(ECO_SPEF_HOLD_AIM) && $skew_hold < $hold)} {
    end_trial -undo
    puts $spef_report [format "%-5s  %13.3f  %12.3f  %s" "skew" $skew_setup $skew_hold "$late delay cells, worse, taken back"]
  } else {
    end_trial -keep
    puts $spef_report [format "%-5s  %13.3f  %12.3f  %s" "skew" $skew_setup $skew_hold "$late delay cells, kept"]
  }
  puts [format "eco: useful skew on the corner files: setup %.3f, hold %.3f" $skew_setup $skew_hold]
}
close $spef_report
file delete -force $out/eco_spef.def $out/eco_spef.slow $out/eco_spef.fast $out/eco_spef.nominal

# ----------------------------------------------------------------------------
# Slew of the copied clock leaves
# ----------------------------------------------------------------------------
# The setup repairs resize copied clock leaves to move clock edges, and took
# some down to sizes that left their flops at 192 ps of clock slew at the
# typical corner (limit 150). A copied leaf whose sinks see more than
# ECO_LEAF_SLEW at the slow corner is sized up again, step by step, and the
# nets of the changed leaves are routed once more.
proc leaf_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
extract_parasitics -for_timing
set upsized {}
# The repairs may have taken copied leaves out, so they are found again.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match "${prefix}leaf_*" [$inst getName]] && ![string match "${prefix}leaf_delay_*" [$inst getName]]} {
    lappend leaves $inst
  }
}
foreach inst $leaves {
  if {[[[$inst findITerm X] getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set master [[$inst getMaster] getName]
  set size [expr {[dict exists $leaf_sizes $master] ? [dict get $leaf_sizes $master] : 1}]
  while {$size < 16 && [leaf_slew $inst] > $::env(ECO_LEAF_SLEW)} {
    set size [expr {max(2, 2 * $size)}]
    $inst swapMaster [$db findMaster sg13g2_buf_$size]
    if {$inst ni $upsized} {
      lappend upsized $inst
    }
  }
}
puts "eco: [llength $upsized] copied clock leaves sized up for slew"
if {[llength $upsized] > 0} {
  global_route -start_incremental
  foreach inst $upsized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $statuses $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  global_route -end_incremental
  detailed_route -output_drc $out/eco_leaf_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
}

read_sdc $::env(SDC_FUNC)

# Fill comes back only now. Laid before the repairs, it left the hold and
# setup repairs of the new cones no free site.
filler_placement $::env(FILL_CELLS)
global_connect

# Cells that the repair added get the patch's prefix, so that they read as
# part of it.
set repair_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [dict exists $start_cells [$inst getName]]
      || [string match "${prefix}*" [$inst getName]] || [$inst getName] in [lmap flop $added_flops {$flop getName}]} {
    continue
  }
  $inst rename "${prefix}repair_$repair_count"
  incr repair_count
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
detailed_route -check_only -output_drc $out/final_drc.rpt
set antenna_count [check_antennas -report_file $out/final_antenna.rpt]
set wiring_faults [check_wiring]
check_placement

set grid_faults 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/final_grid_$net.rpt} message]} {
    puts "eco: $net grid check failed: $message"
    incr grid_faults
  }
}

write_db  $out/final.odb
write_def $out/final.def

# ----------------------------------------------------------------------------
# Scan order of the result
# ----------------------------------------------------------------------------
set order [open $out/scan_order.txt w]
puts $order "# chain clock flops, scan_in to scan_out"
set report [open $out/stitch_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %-60s %s" chain clock flops first last]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  puts $order [list $index [lindex $chain_clock $index] {*}$chain]
  puts $report [format "%-6d %-9s %7d  %-60s %s" $index [lindex $chain_clock $index] [llength $chain] \
    [escaped [lindex $chain 0]] [escaped [lindex $chain end]]]
}
close $order
close $report

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -for_timing
set report_stage final
source flow/report.tcl
source flow/clock_report.tcl

report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded \
  > $out/final_hold_paths.rpt

set violations 0
set file [open $out/final_drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $file

set file [open $out/final_summary.rpt a]
foreach corner {slow fast} {
  puts $file [format "%-26s %.3f" setup_slack_${corner}_ns [sta::worst_slack -max -corner $corner]]
  puts $file [format "%-26s %.3f" hold_slack_${corner}_ns  [sta::worst_slack -min -corner $corner]]
}
puts $file [format "%-26s %d" router_violations $violations]
puts $file [format "%-26s %d" antenna_violations $antenna_count]
puts $file [format "%-26s %d" wiring_faults $wiring_faults]
puts $file [format "%-26s %d" supply_nets_failing $grid_faults]
puts $file [format "%-26s %.3f" place_setup_slack_slow_ns $place_setup]

# Shift mode, timed on the same parasitics
read_sdc $::env(SDC_SHIFT)
puts $file [format "%-26s %.3f" setup_slack_slow_shift_ns [sta::worst_slack -max -corner slow]]
puts $file [format "%-26s %.3f" hold_slack_fast_shift_ns  [sta::worst_slack -min -corner fast]]
close $file
read_sdc $::env(SDC_FUNC)

# ----------------------------------------------------------------------------
# Changes against the start
# ----------------------------------------------------------------------------
set added   {}
set resized {}
set moved   {}
set end_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  set name [$inst getName]
  dict set end_cells $name 1
  if {![dict exists $start_cells $name]} {
    lappend added [list $name [[$inst getMaster] getName]]
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized [list $name $master [[$inst getMaster] getName]]
  }
  if {[list $x $y] ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved [list $name $x $y {*}[$inst getLocation]]
  }
}
set removed {}
dict for {name entry} $start_cells {
  if {![dict exists $end_cells $name]} {
    lappend removed [list $name [lindex $entry 0]]
  }
}

set file [open $out/eco_changes.rpt w]
puts $file [format "%-26s %d" cells_added [llength $added]]
puts $file [format "%-26s %d" cells_removed [llength $removed]]
puts $file [format "%-26s %d" cells_resized [llength $resized]]
puts $file [format "%-26s %d" cells_moved [llength $moved]]
puts $file [format "%-26s %d" nets_rerouted [dict size $touched]]
puts $file [format "%-26s %d" repair_cells $repair_count]
puts $file ""
foreach entry $added {
  puts $file "added    [lindex $entry 0] [lindex $entry 1]"
}
foreach entry $removed {
  puts $file "removed  [lindex $entry 0] [lindex $entry 1]"
}
foreach entry $resized {
  puts $file "resized  [join $entry]"
}
foreach entry $moved {
  puts $file "moved    [join $entry]"
}
foreach name [lsort [dict keys $touched]] {
  puts $file "rerouted $name"
}
close $file
