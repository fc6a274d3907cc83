# ============================================================================
# scan.tcl : swap every flop for its scan twin
# ============================================================================
source flow/read_design.tcl
read_db $::env(BUILD_DIR)/floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set twins [dict create]
foreach pair $::env(SCAN_PAIRS) {
  lassign [split $pair :] plain scan
  dict set twins $plain [$db findMaster $scan]
}

set enable [$block findNet $::env(SCAN_ENABLE)]
if {$enable eq "NULL"} {
  error "scan: no net $::env(SCAN_ENABLE)"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The placer has not run yet, so each flop is rebuilt in place: its nets are
# noted, the plain cell is removed and the scan cell takes its name. SE goes
# to the scan enable and SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [dict get $twins $plain] $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]]
      && ![string match sg13g2_slgcp* [$master getName]] && ![$master isBlock]} {
    puts "scan: [$inst getName] ([$master getName]) has no scan twin"
    incr left
  }
}
puts "scan: $swapped flops swapped, $left sequential cells left"
if {$left > 0} {
  error "scan: $left flops were not swapped"
}

write_db $::env(BUILD_DIR)/scan.odb
