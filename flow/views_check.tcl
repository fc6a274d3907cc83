# ============================================================================
# views_check.tcl : port slack of cci, flat or through its model
# ============================================================================
set side $::env(VIEWS_CHECK_SIDE)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# The flat side is the written netlist and SPEF under the project's own
# constraints, and the model side the Liberty model in a one-instance top
# under the stand-alone constraints of the corner.
if {$side eq "flat"} {
  read_verilog $::env(VIEWS_NETLIST)
  link_design $::env(TOP)
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
} elseif {$side eq "model"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(VIEWS_ABSTRACT)
  read_liberty $::env(VIEWS_MODEL)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design $::env(VIEWS_WRAPPER_TOP)
  # The model's setup and hold arcs carry the block's derates, and its
  # clock-to-output arcs take them from the stand-alone constraints here,
  # as they will from the chip's own.
  read_sdc $::env(VIEWS_SDC)
} else {
  error "views_check: side $side is neither flat nor model"
}

# ----------------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------------
proc slack_text {value} {
  if {$value eq "" || abs($value) > 1e6} {
    return none
  }
  format %.4f $value
}

set file [open $::env(VIEWS_CHECK_OUT) w]
puts $file [format "%-16s %-6s %10s %10s" port dir setup_ns hold_ns]
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] $port
}
foreach name [lsort -dictionary [dict keys $ports]] {
  set port [dict get $ports $name]
  puts $file [format "%-16s %-6s %10s %10s" $name [get_property $port direction] \
    [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]]
}
close $file
puts "views_check: $side, worst setup [slack_text [sta::worst_slack -max]],\
  worst hold [slack_text [sta::worst_slack -min]]"
