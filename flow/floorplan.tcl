# ============================================================================
# floorplan.tcl : outline, macros, keep-out and pins of cci
# ============================================================================
source flow/read_design.tcl

read_verilog $::env(BUILD_DIR)/synth.v
link_design $::env(TOP)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die_width   $::env(DIE_WIDTH)
set full_height $::env(DIE_HEIGHT)
set margin      $::env(CORE_MARGIN)

# The second outline (OUTLINE = strip) removes a strip of the die's height at
# the north edge. Macros and the west, east and south pins stay below the
# core top of that outline less one margin, so both outlines share their
# positions, and only the north pins follow the edge.
set strip    [expr {round($::env(STRIP_SHARE) * $full_height)}]
set kept_top [expr {$full_height - $strip - 2 * $margin}]
if {$::env(OUTLINE) eq "strip"} {
  set die_height [expr {$full_height - $strip}]
} elseif {$::env(OUTLINE) eq "full"} {
  set die_height $full_height
} else {
  error "floorplan: unknown outline $::env(OUTLINE)"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $::env(SITE)

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal $::env(SIGNAL_LAYERS)

# ----------------------------------------------------------------------------
# Macro query
# ----------------------------------------------------------------------------
set banks  [dict create]
set fifos  [dict create]
set tables {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {lane\W*(\d+)\W.*u_buffer\W+u_(victim|aggr)_ram(\d+)\W+u_macro$} $name -> lane kind carrier]} {
    dict set banks $lane $kind $carrier $inst
  } elseif {[regexp {lane\W*(\d+)\W.*u_fifo\W.*u_macro$} $name -> lane]} {
    dict set fifos $lane $inst
  } elseif {[regexp {u_sched\W.*u_macro$} $name]} {
    lappend tables $inst
  } else {
    error "floorplan: macro $name belongs to no region"
  }
}

set lanes [lsort -integer [dict keys $banks]]
if {[llength $lanes] < 1 || [llength $lanes] > 2 || [dict size $fifos] != [llength $lanes] || [llength $tables] != 1} {
  error "floorplan: found banks [dict keys $banks], fifos [dict keys $fifos], [llength $tables] descriptor tables"
}

set sram_2p   [[dict get $banks 0 victim 0] getMaster]
set sram_1p   [[lindex $tables 0] getMaster]
set macro_w   [expr {double([$sram_2p getWidth]) / $dbu}]
set macro_h   [expr {double([$sram_2p getHeight]) / $dbu}]
set table_w   [expr {double([$sram_1p getWidth]) / $dbu}]
set table_h   [expr {double([$sram_1p getHeight]) / $dbu}]

set channel   $::env(CHANNEL_WIDTH)
set back_gap  $::env(BACK_GAP)
set pair_h    [expr {2 * $macro_h + $channel}]
set bank_h    [expr {4 * $pair_h + 3 * $back_gap}]

if {$lanes ne {0}} {
  error "floorplan: the outline holds one lane, found lanes $lanes"
}

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------
# Macro corners go down to the site grid in x and to the manufacturing grid
# in y, so that channels and gaps keep their exact widths.
set core_box   [$block getCoreArea]
set core_x0    [expr {double([$core_box xMin]) / $dbu}]
set core_y0    [expr {double([$core_box yMin]) / $dbu}]
set core_right [expr {double([$core_box xMax]) / $dbu}]
set site_w   0.48
set grid     0.005

proc on_grid {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

proc put_macro {inst x y orient} {
  global core_x0 site_w grid
  set x [on_grid $x $core_x0 $site_w]
  set y [on_grid $y 0 $grid]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# The bank is one column of four facing pairs, from the south: victim
# carriers 0 and 1, aggressor 0 and 1, victim 2 and 3, aggressor 2 and 3.
# In each pair the lower macro is flipped so that both face the channel
# between them, and every channel opens west to the sample registers and
# east to the lane logic. A two-column bank made the west column's read data
# cross the east column's channel, which overflowed global routing.
proc place_bank {lane x0 y0} {
  global banks macro_h channel pair_h back_gap
  set pair 0
  foreach first {0 2} {
    foreach kind {victim aggr} {
      set y [expr {$y0 + $pair * ($pair_h + $back_gap)}]
      put_macro [dict get $banks $lane $kind $first]              $x0 $y MX
      put_macro [dict get $banks $lane $kind [expr {$first + 1}]] $x0 [expr {$y + $macro_h + $channel}] R0
      incr pair
    }
  }
}

# The bank stands beside the keep-out with a gap that carries the write data
# of the lowest channel from the sample registers above the keep-out.
set keepout $::env(KEEPOUT_SIZE)
set bank_x0 [expr {$keepout + $::env(KEEPOUT_GAP)}]
if {$core_y0 + $bank_h > $kept_top} {
  error "floorplan: bank top [expr {$core_y0 + $bank_h}] above the kept top $kept_top"
}
place_bank 0 $bank_x0 $core_y0

# The output FIFO sits on the east core edge with its pins up, toward the
# lane logic and its own east pins.
set fifo_x [expr {$core_right - $macro_w}]
put_macro [dict get $fifos 0] $fifo_x $core_y0 MX

# The descriptor table sits under the north pins, where the MAC link enters,
# below the cell band that both outlines keep under those pins.
set north_mid [expr {($::env(NORTH_PIN_LEFT) + $::env(NORTH_PIN_RIGHT)) / 2.0}]
set table_x   [expr {$north_mid - $table_w / 2}]
set table_y   [expr {$kept_top - $::env(NORTH_BAND) - $table_h}]
put_macro [lindex $tables 0] $table_x $table_y R0

# ----------------------------------------------------------------------------
# Keep-out and blockages
# ----------------------------------------------------------------------------
set keepout_dbu [expr {round($keepout * $dbu)}]
odb::dbBlockage_create $block 0 0 $keepout_dbu $keepout_dbu
foreach layer $::env(KEEPOUT_LAYERS) {
  odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 $keepout_dbu $keepout_dbu
}

# The gaps between back-to-back pairs are too narrow to route into, so cells
# are kept out of them. In the channels, cells other than the anchored read
# registers would take the tracks that the macro pins need, so placement
# density there is capped (percent).
set order {{victim 1 aggr 0} {aggr 1 victim 2} {victim 3 aggr 2}}
foreach gap $order {
  lassign $gap lower_kind lower_carrier upper_kind upper_carrier
  set lower [[dict get $banks 0 $lower_kind $lower_carrier] getBBox]
  set upper [[dict get $banks 0 $upper_kind $upper_carrier] getBBox]
  odb::dbBlockage_create $block [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]
}
foreach kind {victim aggr} {
  foreach first {0 2} {
    set lower [[dict get $banks 0 $kind $first] getBBox]
    set upper [[dict get $banks 0 $kind [expr {$first + 1}]] getBBox]
    set channel_blockage [odb::dbBlockage_create $block [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
    $channel_blockage setMaxDensity $::env(CHANNEL_DENSITY)
  }
}

set row_min_width 10
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width $row_min_width

# Rows are removed under the keep-out, so no rail or cell is drawn there. A
# piece left beside it narrower than a strap pitch would have no supply, so it
# goes too.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $keepout_dbu && [$box yMin] < $keepout_dbu} {
    if {[$box xMax] - $keepout_dbu < $row_min_width * $dbu} {
      odb::dbRow_destroy $row
    } else {
      set site     [$row getSite]
      set site_dbu [$site getWidth]
      set first    [expr {int(ceil(double($keepout_dbu - [$box xMin]) / $site_dbu))}]
      set name     [$row getName]
      set count    [expr {[$row getSiteCount] - $first}]
      set x        [expr {[$box xMin] + $first * $site_dbu}]
      set y        [$box yMin]
      set orient   [$row getOrient]
      odb::dbRow_destroy $row
      odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $site_dbu
    }
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc spread {names side layer from to} {
  global die_width die_height
  set count [llength $names]
  set step  [expr {$count > 1 ? double($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    switch $side {
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Synthesis names a one-bit port of a one-lane build without an index.
proc lane_pin {base lane} {
  if {[[ord::get_db_block] findBTerm $base] ne "NULL"} {
    return $base
  }
  return "$base\[$lane\]"
}

# West: samples
set west {}
foreach lane $lanes {
  lappend west {*}[bits smp_data [expr {64 * $lane}] [expr {64 * $lane + 63}]]
  lappend west {*}[bits smp_carrier [expr {2 * $lane}] [expr {2 * $lane + 1}]]
  lappend west [lane_pin smp_valid $lane] [lane_pin smp_frame $lane]
  lappend west {*}[bits smp_clip [expr {2 * $lane}] [expr {2 * $lane + 1}]]
}
spread $west west $::env(SIDE_LAYER) $::env(WEST_PIN_LOW) $::env(WEST_PIN_HIGH)

# East: soft outputs on the pin side of each lane's FIFO
proc soft_bits {lane} {
  set names [bits soft_data [expr {30 * $lane}] [expr {30 * $lane + 29}]]
  lappend names {*}[bits soft_carrier [expr {2 * $lane}] [expr {2 * $lane + 1}]]
  lappend names [lane_pin soft_last $lane] [lane_pin soft_valid $lane]
  return $names
}

set east_pitch $::env(EAST_PIN_PITCH)
set east_gap   $::env(EAST_PIN_GAP)
set soft0      [soft_bits 0]
set fifo0_top  [expr {double([[[dict get $fifos 0] getBBox] yMax]) / $dbu}]
set from       [expr {$fifo0_top + $east_gap}]
spread $soft0 east $::env(SIDE_LAYER) $from [expr {$from + ([llength $soft0] - 1) * $east_pitch}]

# North: MAC link, then the register port
set north [bits mac_data 0 31]
lappend north mac_valid mac_ready reg_req reg_we
lappend north {*}[bits reg_addr 0 7] {*}[bits reg_wdata 0 15] {*}[bits reg_rdata 0 15] reg_ack
spread $north north $::env(END_LAYER) $::env(NORTH_PIN_LEFT) $::env(NORTH_PIN_RIGHT)

# South: clocks, resets and scan, clk_core at the west end
set south {clk_core clk_reg rst_core_n rst_reg_n test_mode scan_en}
lappend south {*}[bits scan_in 0 15] {*}[bits scan_out 0 15]
spread $south south $::env(END_LAYER) $::env(SOUTH_PIN_LEFT) $::env(SOUTH_PIN_RIGHT)

# Every port must have been placed by the lists above.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $::env(BUILD_DIR)/floorplan.odb
write_def $::env(BUILD_DIR)/floorplan.def
