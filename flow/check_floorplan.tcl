# Floorplan and scan targets, held against a placed database and the flow's settings
source flow/load.tcl
read_db $::env(CHECK_DB)
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc check {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    fail $message
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells from global placement are legalized here, in memory only, so that halos and net lengths are judged on
# the rows that the cells will take.
if {[catch {check_placement}]} {
  puts "Legalizing the global placement for the check"
  detailed_placement
}

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set tolerance 0.01

# Targets of the specification and the plan
set target_utilization 0.52
set target_aspect 1.2
set target_halo_pin_edge 10
set target_halo_other_edge 40
set target_channel 90
set target_gap 20
set target_column_gap 60
set target_corridor 80
set target_band_width 1546
set target_output_net_um 300
set target_signal_layers Metal1-Metal5
set target_supply_layer TopMetal1
set target_chains 8
set target_chain_spread 0.10

# Settings
check {$utilization == $target_utilization} "utilization setting $utilization, the target is $target_utilization"
check {$aspect == $target_aspect} "aspect setting $aspect, the target is $target_aspect"
check {$halo_pin_edge == $target_halo_pin_edge && $halo_other_edge == $target_halo_other_edge} \
  "halo settings $halo_pin_edge and $halo_other_edge um, the targets are $target_halo_pin_edge and $target_halo_other_edge"
check {$facing_channel == $target_channel && $back_to_back_gap == $target_gap} "channel settings $facing_channel and $back_to_back_gap um"
check {$column_gap >= $target_column_gap && $east_corridor >= $target_corridor} "column gap $column_gap and corridor $east_corridor um"
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
lassign [split $signal_layers -] lowest highest
lassign [split $target_signal_layers -] target_lowest target_highest
check {[lsearch $layer_order $lowest] >= [lsearch $layer_order $target_lowest] && [lsearch $layer_order $highest] <= [lsearch $layer_order $target_highest]} \
  "signal layers $signal_layers reach beyond $target_signal_layers"

# Outline and utilization
set aspect_found [expr {$core_height / $core_width}]
check {abs($aspect_found - $target_aspect) < $tolerance} [format "core aspect 1:%.3f" $aspect_found]
set synthesized [odb::dbDoubleProperty_find $block synthesized_area]
if {$synthesized eq "NULL"} {
  fail "the database does not record the synthesized area"
} else {
  set start [expr {[$synthesized getValue] / ($core_width * $core_height)}]
  # A core at the band's width was planned again to hold the band and may start lower. The frozen core was sized
  # at RTL freeze and is kept for every later RTL, so there the start is reported and the core itself is judged.
  set at_band [expr {$core_width < $target_band_width + 0.5}]
  set frozen [expr {abs($core_width - $frozen_core_width) < 0.01 && abs($core_height - $frozen_core_height) < 0.01}]
  check {abs($start - $target_utilization) < 0.003 || ($at_band && $start < $target_utilization) || $frozen} \
    [format "starting utilization %.1f %% in a core %.2f x %.2f um" [expr {100 * $start}] $core_width $core_height]
  puts [format "starting utilization %.2f %%%s" [expr {100 * $start}] [expr {$frozen ? " in the core frozen at RTL freeze" : ""}]]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "core %.2f x %.2f um, placed utilization %.1f %%" $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Macro boxes in microns
proc box {inst} {
  set bbox [$inst getBBox]
  return [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
}
proc near {a b} {
  global tolerance
  return [expr {abs($a - $b) < $tolerance}]
}

# Bank band
set banks [instances_of $bank_master]
check {[llength $banks] == 8} "[llength $banks] banks"
set columns [lsort -real -unique [lmap bank $banks {lindex [box $bank] 0}]]
set rows [lsort -real -decreasing -unique [lmap bank $banks {lindex [box $bank] 1}]]
check {[llength $columns] == 2 && [llength $rows] == 4} "the banks stand in [llength $columns] columns and [llength $rows] rows"
set bank_width [um [[[ord::get_db] findMaster $bank_master] getWidth]]
set bank_height [um [[[ord::get_db] findMaster $bank_master] getHeight]]
set band_width [expr {2 * $bank_width + $target_column_gap + $target_corridor}]
check {$band_width <= $target_band_width + $tolerance} [format "band %.1f um wide" $band_width]
check {$core_width >= $band_width} [format "the core is %.1f um wide, narrower than the band" $core_width]
if {[llength $columns] == 2 && [llength $rows] == 4} {
  lassign $columns west east
  check {[near $west $core_left]} "the west column stands [expr {$west - $core_left}] um off the west core edge"
  set gap [expr {$east - $west - $bank_width}]
  check {$gap >= $target_column_gap - $tolerance} [format "column gap %.2f um" $gap]
  set corridor [expr {$core_right - $east - $bank_width}]
  check {$corridor >= $target_corridor - $tolerance} [format "east corridor %.2f um" $corridor]
  check {[near [expr {[lindex $rows 0] + $bank_height}] $core_top]} "the first row stands off the north core edge"
  foreach {upper lower space} [list 0 1 $target_channel 1 2 $target_gap 2 3 $target_channel] {
    set found [expr {[lindex $rows $upper] - [lindex $rows $lower] - $bank_height}]
    check {[near $found $space]} [format "rows %d and %d stand %.2f um apart" [expr {$upper + 1}] [expr {$lower + 1}] $found]
  }
  foreach bank $banks {
    set row [lsearch -real $rows [lindex [box $bank] 1]]
    set wanted [lindex {R0 MX R0 MX} $row]
    check {[$bank getOrient] eq $wanted} "[$bank getName] in row [expr {$row + 1}] is [$bank getOrient], not $wanted"
  }
}

# RAM stack in the southwest, clear of the clock corner
set rams [concat [instances_of $list_master] [instances_of $desc_master]]
check {[llength $rams] == 4} "[llength $rams] single-port RAMs"
set stack [lsort -real -index 2 [lmap ram $rams {list $ram {*}[box $ram]}]]
foreach entry $stack orientation {MX R0 MX R0} {
  lassign $entry ram left bottom right top
  check {[near $left $core_left]} "[$ram getName] stands off the west core edge"
  check {$top <= $core_bottom + $core_height / 2} "[$ram getName] lies outside the south half"
  check {$bottom >= $core_bottom + $corner_clearance - $tolerance} "[$ram getName] reaches into the clock corner"
  check {[$ram getOrient] eq $orientation} "[$ram getName] is [$ram getOrient], not $orientation"
}
foreach {lower upper} {0 1 2 3} {
  set found [expr {[lindex $stack $upper 2] - [lindex $stack $lower 4]}]
  check {[near $found $target_channel]} [format "the RAM pair %d faces across %.2f um" [expr {$upper / 2 + 1}] $found]
}

# Orientation and halos of every macro
set macros [concat $banks $rams]
set blockages [lmap blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set bbox [$blockage getBBox]
  list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]
}]
proc covered {region} {
  global blockages tolerance
  lassign $region left bottom right top
  foreach blockage $blockages {
    lassign $blockage x0 y0 x1 y1
    if {$x0 <= $left + $tolerance && $y0 <= $bottom + $tolerance && $x1 >= $right - $tolerance && $y1 >= $top - $tolerance} {
      return 1
    }
  }
  return 0
}
set halos {}
foreach macro $macros {
  check {[$macro getOrient] in {R0 MX}} "[$macro getName] is [$macro getOrient]"
  lassign [box $macro] left bottom right top
  set below [expr {[$macro getOrient] eq "MX" ? $target_halo_other_edge : $target_halo_pin_edge}]
  set above [expr {[$macro getOrient] eq "MX" ? $target_halo_pin_edge : $target_halo_other_edge}]
  set halo [list \
    [expr {max($core_left, $left - $target_halo_other_edge)}] [expr {max($core_bottom, $bottom - $below)}] \
    [expr {min($core_right, $right + $target_halo_other_edge)}] [expr {min($core_top, $top + $above)}]]
  check {[covered $halo]} "the halo of [$macro getName] is not a hard blockage"
  lappend halos $halo
}
if {[llength $rows] == 4} {
  foreach column_x $columns {
    set gap_region [list $column_x [expr {[lindex $rows 1] - $target_gap}] [expr {$column_x + $bank_width}] [lindex $rows 1]]
    check {[covered $gap_region]} "the gap between rows 2 and 3 is not under a hard blockage"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [box $inst] left bottom right top
  foreach halo $halos {
    lassign $halo x0 y0 x1 y1
    if {$left < $x1 - $tolerance && $right > $x0 + $tolerance && $bottom < $y1 - $tolerance && $top > $y0 + $tolerance} {
      incr intruders
      break
    }
  }
}
check {$intruders == 0} "$intruders cells lie inside macro halos"

# Pins by edge
set band_bottom [tcl::mathfunc::min {*}[lmap bank $banks {lindex [box $bank] 1}]]
set stack_top [tcl::mathfunc::max {*}[lmap ram $rams {lindex [box $ram] 3}]]
set die [$block getDieArea]
# The PHY pins stand on the east edge beside the card logic, or with CHECK_PHY_EDGE=top (revision B) on the north
# edge over the east corridor
set phy_edge [expr {[info exists ::env(CHECK_PHY_EDGE)] ? $::env(CHECK_PHY_EDGE) : "right"}]
set band_right [tcl::mathfunc::max {*}[lmap bank $banks {lindex [box $bank] 2}]]
lassign [expr {$phy_edge eq "top" ? [list $band_right $core_right] : [list $core_bottom $band_bottom]}] phy_low phy_high
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
foreach {patterns edge low high} [list \
  axi_* bottom [expr {$core_left + 40}] $core_right \
  {reg_* irq} left $stack_top $band_bottom \
  phy_* $phy_edge $phy_low $phy_high \
  {core_clk card_clk core_rst_n card_rst_n} bottom 0 [expr {$core_left + 40}] \
  {test_mode scan_*} left 0 [expr {$core_bottom + $corner_clearance}]] {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![matches $name $patterns]} {
      continue
    }
    set pin [lindex [$bterm getBPins] 0]
    set bbox [$pin getBBox]
    set x [um [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
    set y [um [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
    set side [expr {[$bbox yMin] == [$die yMin] ? "bottom" : [$bbox xMin] == [$die xMin] ? "left" : [$bbox xMax] == [$die xMax] ? "right" : [$bbox yMax] == [$die yMax] ? "top" : "inside"}]
    set along [expr {$side in {bottom top} ? $x : $y}]
    check {$side eq $edge && $along >= $low && $along <= $high} \
      [format "pin %s at %.1f, %.1f is not on the %s edge between %.0f and %.0f um" [$bterm getName] $x $y $edge $low $high]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    check {$layer in [list $pin_layer_horizontal $pin_layer_vertical]} "pin [$bterm getName] is on $layer"
  }
}

# Macro output nets stay short enough for the output capacitance limit
set longest 0.0
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set left 1e9
    set bottom 1e9
    set right -1e9
    set top -1e9
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found x y
      if {!$found} {
        set place [[$pin getInst] getLocation]
        lassign $place x y
      }
      set left [expr {min($left, [um $x])}]
      set right [expr {max($right, [um $x])}]
      set bottom [expr {min($bottom, [um $y])}]
      set top [expr {max($top, [um $y])}]
    }
    set length [expr {$right - $left + $top - $bottom}]
    set longest [expr {max($longest, $length)}]
    check {$length <= $target_output_net_um} [format "net %s from %s is %.0f um long" [$net getName] [$macro getName] $length]
  }
}
puts [format "longest macro output net %.0f um" $longest]

# Scan flops
set plain 0
foreach register [all_registers -edge_triggered] {
  set inst [sta::sta_to_db_inst $register]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL"} {
    incr plain
  } elseif {[$enable getNet] eq "NULL" || [[$enable getNet] getName] ne "scan_en"} {
    fail "[$inst getName] has its scan enable off scan_en"
  }
}
check {$plain == 0} "$plain flops are not scan flops"

# Scan chains
# Chains are stitched after placement. Before that, every scan_in port is unread and the chains are not judged.
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [[[$iterm getInst] findITerm [expr {[[$iterm getInst] findITerm CLK] ne "NULL" ? "CLK" : "A"}]] getNet]
      }
    }
    set net $next
  }
  return ""
}
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set found [concat $found [scan_loads [$output getNet]]]
      }
    }
  }
  return $found
}
proc reaches_port {net port} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst findITerm X] getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}
set stitched 0
set lengths [dict create]
set chained [dict create]
for {set index 0} {$index < $target_chains} {incr index} {
  set port [$block findBTerm [format {scan_in[%d]} $index]]
  if {$port eq "NULL"} {
    fail "no scan_in\[$index\] port"
    continue
  }
  set loads [expr {[$port getNet] eq "NULL" ? {} : [scan_loads [$port getNet]]}]
  if {[llength $loads] == 0} {
    continue
  }
  incr stitched
  set flops {}
  set clocks {}
  while {[llength $loads] == 1} {
    set flop [lindex $loads 0]
    if {[dict exists $chained $flop]} {
      fail "[$flop getName] is in two chains"
      break
    }
    dict set chained $flop $index
    lappend flops $flop
    lappend clocks [clock_port_of $flop]
    set loads [scan_loads [[$flop findITerm Q] getNet]]
  }
  check {[llength $loads] == 0} "chain $index branches after [llength $flops] flops"
  check {[llength [lsort -unique $clocks]] == 1} "chain $index runs on clocks [lsort -unique $clocks]"
  set last [lindex $flops end]
  check {[reaches_port [[$last findITerm Q] getNet] [format {scan_out[%d]} $index]]} "chain $index does not end on scan_out\[$index\]"
  check {![regexp {sync\.(first|q|stages)} [$last getName]]} "chain $index ends on the synchronizer flop [$last getName]"
  dict lappend lengths [lindex $clocks 0] [llength $flops]
}
if {$stitched == 0} {
  puts "scan chains not stitched in this database, not judged"
} else {
  check {$stitched == $target_chains} "$stitched of $target_chains chains are stitched"
  set flop_count 0
  foreach register [all_registers -edge_triggered] {
    if {![[[sta::sta_to_db_inst $register] getMaster] isBlock]} {
      incr flop_count
    }
  }
  check {[dict size $chained] == $flop_count} "[dict size $chained] of $flop_count flops are in chains"
  dict for {clock domain_lengths} $lengths {
    set shortest [tcl::mathfunc::min {*}$domain_lengths]
    set longest_chain [tcl::mathfunc::max {*}$domain_lengths]
    check {$longest_chain <= (1 + $target_chain_spread) * $shortest} "$clock chains of $shortest to $longest_chain flops"
    puts "scan chains on $clock: $domain_lengths"
  }
}

# Layers
foreach net [$block getNets] {
  set special [$net isSpecial]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
        fail "supply net [$net getName] has shapes on TopMetal2"
        break
      }
    }
  }
  set wire [$net getWire]
  if {!$special && $wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    for {set step [$decoder next]} {$step != $odb::dbWireDecoder_END_DECODE} {set step [$decoder next]} {
      if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [[$decoder getLayer] getName]
        if {[lsearch $layer_order $layer] > [lsearch $layer_order $target_highest]} {
          fail "signal net [$net getName] is routed on $layer"
          break
        }
      }
    }
  }
}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no $name pin"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      check {[[$shape getTechLayer] getName] eq $target_supply_layer} "a $name pin is on [[$shape getTechLayer] getName]"
    }
  }
}

if {$failures} {
  error "$failures floorplan checks failed"
}
puts "PASS floorplan checks"
