source flow/load.tcl
source flow/settings_clock.tcl
source flow/settings_route.tcl
source flow/revb/settings.tcl
source flow/revb/legalize.tcl
read_db $revb_dir/axi.odb
source $rc_settings
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Nets to route
# The route is incremental, as in revision A's ECO rounds: a net keeps its wires if its pins, their cells and its
# ports are as in revision A's routed database, and every other net is laid again. Laying every net again (runs 16 and 17)
# moved revision A's own paths: run 17's full route left reg_rdata[11] at -0.136 ns from a nand2_2 on 148 fF,
# a path that revision B did not touch. The clock trunk nets lose their wires before each detailed route and are
# laid from their global route with their rule (flow/eco.tcl says why). Cells do not move, so the clock tree keeps
# its cells and places.
set reva_db [odb::dbDatabase_create]
odb::read_db $reva_db $reva_dir/final.odb
set reva_block [[$reva_db getChip] getBlock]
proc net_pins {net} {
  concat [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]] \
    [lsort [lmap bterm [$net getBTerms] {
      set box [$bterm getBBox]
      list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]
}
set reva_cells [dict create]
foreach inst [$reva_block getInsts] {
  dict set reva_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $reva_cells $name] || [dict get $reva_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set changed_cells $name 1
  }
}
set rerouted 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set reva_net [$reva_block findNet [$net getName]]
  set touched [expr {$reva_net eq "NULL" || [net_pins $reva_net] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$touched} {
      break
    }
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {!$touched} {
    incr kept
    continue
  }
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
odb::dbDatabase_destroy $reva_db
puts "[dict size $changed_cells] cells new or changed; $rerouted nets to route again, $kept kept"

proc trunk_wires_off {} {
  global block
  set count 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "$count trunk nets to route again"
}

# Detailed routing
filler_placement $fill_cells
global_connect
set route_arguments [list -output_drc $revb_dir/reports/route_drc.rpt -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1]
trunk_wires_off
detailed_route {*}$route_arguments

# Antennas
# The diodes need free sites, so the filler comes out for each round and goes back before routing. The other cells
# are locked meanwhile, so that only the diodes move.
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  remove_fillers
  with_unchanged_locked [cell_places] {repair_antennas $antenna_cell -ratio_margin $antenna_margin}
  filler_placement $fill_cells
  global_connect
  trunk_wires_off
  detailed_route {*}$route_arguments
}
check_antennas -report_file $revb_dir/reports/route_antennas.txt
if {![design_is_routed]} {
  error "Nets are left unrouted"
}

write_db $revb_dir/route.odb
