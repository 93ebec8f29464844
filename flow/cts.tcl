source flow/load.tcl
source flow/settings_clock.tcl
read_db $out/stitch.odb
source $rc_settings
read_sdc constraints/monal_cqe_func.sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]

# Trunk wiring rule
create_ndr -name clock_trunk \
  -width {Metal2 0.4 Metal3 0.4 Metal4 0.4 Metal5 0.4} \
  -spacing {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}
set trunk_rule [$block findNonDefaultRule clock_trunk]

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Sinks into clusters
# Recursive bisection at the median of the longer side gives clusters of equal size, so the trees below the taps
# come out equally deep.
proc clusters {points count} {
  if {$count == 1} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set centre [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    return [list [list $centre] [list $points]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set first_count [expr {$count / 2}]
  set split [expr {round([llength $points] * $first_count / double($count))}]
  lassign [clusters [lrange $sorted 0 [expr {$split - 1}]] $first_count] first_centres first_members
  lassign [clusters [lrange $sorted $split end] [expr {$count - $first_count}]] second_centres second_members
  return [list [concat $first_centres $second_centres] [concat $first_members $second_members]]
}

proc branch_centre {points} {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  return [list $x $y]
}

proc add_buffer {name x y} {
  global block trunk_master
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name} {
  global block trunk_rule
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $net setNonDefaultRule $trunk_rule
  return $net
}

# Buffers along an L-shaped path, east first and then north or south
proc path_points {from to count} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set points {}
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {$length * $step / double($count + 1)}]
    if {$along <= abs($x1 - $x0)} {
      lappend points [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}] $y0]
    } else {
      set rest [expr {$along - abs($x1 - $x0)}]
      lappend points [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $rest}]]
    }
  }
  return $points
}

# A chain of repeaters from a driver to a load, on new trunk nets
# A driver that already has a net, such as a hub, keeps it and drives every chain from it.
proc drive {driver name} {
  set net [$driver getNet]
  if {$net eq "NULL"} {
    set net [add_net $name]
    $driver connect $net
  }
  return $net
}

proc chain {name driver load from to count} {
  set index 0
  foreach point [path_points $from $to $count] {
    incr index
    set repeater [add_buffer "${name}_$index" {*}$point]
    [$repeater findITerm A] connect [drive $driver "${name}_net_$index"]
    set driver [$repeater findITerm X]
    lappend ::trunk_cells $repeater
  }
  set net [drive $driver "${name}_net_[incr index]"]
  $load connect $net
  return $net
}

source flow/channel_mouths.tcl
set channels [macro_channels]
set core [$block getCoreArea]

# Clock gates cloned by register group
# A gate whose registers stand in groups far apart drove them all from one tree, and the far group's leaves hung on
# a long wire. Run 19's u_dma.u_sg_fetch.u_low_gate drove 24 registers at x 860 to 960 um, y 190 to 460 um, and 9
# fetch_entry registers about 400 um away at 540, 810 um. Once routed, those nine came out 0.08 to 0.2 ns later
# than the rest of the gate's registers (2.54 ns, the latest core_clk sinks, against 2.46 ns for the next) and set
# run 19's core_clk spread of 0.699 ns at the slow corner. The gate's loads are cut at the widest gap along the
# longer side of their box; while that gap is over gate_clone_gap with at least gate_clone_least loads on each
# side, the side away from the gate gets a copy of it, with the same clock, enable and test enable inputs. Each
# part is cut again the same way. Sign-off's equivalence proves clock gates as enables.
proc gate_load_points {inst} {
  set points {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} continue
    lappend points [concat [pin_location $iterm] [list $iterm]]
  }
  return $points
}

proc widest_gap {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set gap 0
  set at 0
  for {set index $::gate_clone_least} {$index <= [llength $sorted] - $::gate_clone_least} {incr index} {
    set width [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$width > $gap} {
      set gap $width
      set at $index
    }
  }
  return [list [expr {$gap / double($::dbu)}] [lrange $sorted 0 [expr {$at - 1}]] [lrange $sorted $at end]]
}

# A copy of a gate, with the same clock, enable and test enable inputs, for the given loads, placed at their centre
proc copy_gate {inst moved} {
  global block gate_clones
  set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone_[incr gate_clones]"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "GCLK"} {
      continue
    }
    [$clone findITerm [[$iterm getMTerm] getName]] connect $net
  }
  set clone_net [odb::dbNet_create $block "[[[$inst findITerm GCLK] getNet] getName]_clone_$gate_clones"]
  $clone_net setSigType CLOCK
  [$clone findITerm GCLK] connect $clone_net
  foreach point $moved {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $clone_net
  }
  lassign [branch_centre $moved] x y
  $clone setLocation [expr {int($x)}] [expr {int($y)}]
  $clone setPlacementStatus PLACED
  return [list $clone $x $y]
}

set gate_clones 0
set clone_report [open $out/reports/clock_gate_clones.txt w]
set gate_queue [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} continue
  set inst
}]
while {[llength $gate_queue]} {
  set gate_queue [lassign $gate_queue inst]
  set points [gate_load_points $inst]
  if {[llength $points] < 2 * $gate_clone_least} {
    continue
  }
  lassign [widest_gap $points] gap first second
  if {$gap <= $gate_clone_gap} {
    continue
  }
  # The copy takes the side that does not hold the gate
  lassign [pin_location [$inst findITerm GCLK]] gate_x gate_y
  lassign [branch_centre $first] first_x first_y
  lassign [branch_centre $second] second_x second_y
  set moved [expr {abs($first_x - $gate_x) + abs($first_y - $gate_y) > abs($second_x - $gate_x) + abs($second_y - $gate_y) ?
    $first : $second}]
  lassign [copy_gate $inst $moved] clone x y
  puts $clone_report [format "%s: %d of %d loads to %s at %.0f %.0f um, %.0f um gap" [$inst getName] \
    [llength $moved] [llength $points] [$clone getName] [expr {$x / $dbu}] [expr {$y / $dbu}] $gap]
  lappend gate_queue $inst $clone
}

# Stray registers of a gate
# The cut above needs a wide gap on one axis with four registers on each side, and leaves registers that stand
# apart from all of their gate's others. In run 21 each slot's direction register stood 500 to 700 um from the
# slot's 16 other descriptor registers, hung on the far end of a leaf net shared with four of them, and had the
# design's worst clock slew (172.78 ps at the typical corner against a 150 ps limit). In run 22's first route the
# tree under u_dma.u_sg_fetch.u_low_gate put five fetch_entry registers, 250 to 650 um apart, on one leaf net
# (0.46 ns of slew at the slow corner), and its sibling gate's copy hung list_ram_wdata[19], 240 um below the rest,
# on a leaf 420 um away. Each gate's loads are therefore joined into groups in which every load has another
# within gate_clone_link um; the largest group keeps the gate and every other group gets a copy.
proc find_group {groups_name index} {
  upvar 1 $groups_name groups
  while {$groups($index) != $index} {
    set index $groups($index)
  }
  return $index
}

proc link_groups {points limit} {
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    set group($index) $index
  }
  for {set first 0} {$first < $count} {incr first} {
    lassign [lindex $points $first] first_x first_y
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      lassign [lindex $points $second] second_x second_y
      if {hypot($first_x - $second_x, $first_y - $second_y) <= $limit} {
        set group([find_group group $first]) [find_group group $second]
      }
    }
  }
  set groups [dict create]
  for {set index 0} {$index < $count} {incr index} {
    dict lappend groups [find_group group $index] [lindex $points $index]
  }
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [dict values $groups]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  set points [gate_load_points $inst]
  if {[llength $points] < 2} {
    continue
  }
  set groups [link_groups $points [expr {$gate_clone_link * $dbu}]]
  foreach moved [lrange $groups 1 end] {
    lassign [copy_gate $inst $moved] clone x y
    puts $clone_report [format "%s: %d of %d loads to %s at %.0f %.0f um, apart from the rest" [$inst getName] \
      [llength $moved] [llength $points] [$clone getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}
puts $clone_report "clock gate clones $gate_clones"
close $clone_report
puts "Clock gate clones: $gate_clones"

# Clock gates next to their registers
# The tree builder moves each clock gate to the centre of its registers. We move them there first, so that the
# clusters below see where the gates will stand, and a gate whose registers fill a channel joins that channel's tap.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} continue
    pin_location $iterm
  }]
  if {[llength $loads]} {
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  }
}
detailed_placement

# The enables of gates that moved into a channel pass its mouth too
buffer_channel_mouths gate_channel_buffer $out/reports/gate_channels.txt
detailed_placement

# Macro blocks, each the box of macros that overlap in x and stand less than a channel apart
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set merged 1
while {$merged} {
  set merged 0
  for {set first 0} {$first < [llength $blocks] && !$merged} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $blocks]} {incr second} {
      lassign [lindex $blocks $first] x0 y0 x1 y1
      lassign [lindex $blocks $second] u0 v0 u1 v1
      set gap [expr {max($v0 - $y1, $y0 - $v1)}]
      if {$u0 < $x1 && $x0 < $u1 && $gap < $strip_max_height * $dbu} {
        lset blocks $first [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
        set blocks [lreplace $blocks $second $second]
        set merged 1
        break
      }
    }
  }
}

# Trunks
# Each clock enters at the southwest corner. A root buffer at the pin drives a spine to a hub at the centre of the
# domain's clusters, the hub drives the branch buffers, and each branch buffer drives the taps of its clusters.
set trunk_cells {}
set tap_nets {}
set open_tap_nets {}
set tap_sinks [dict create]
set gate_sinks [dict create]
set report [open $out/reports/clock_trunk.txt w]
foreach clock {core_clk card_clk} {
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set sinks [lmap iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {set iterm} else continue
  }]
  set points [lmap iterm $sinks {
    concat [pin_location $iterm] [list $iterm]
  }]

  # Sinks in a channel between facing macros form a cluster of their own, tapped in the passage at the channel's
  # mouth, so that no tree below a tap has to cross a macro row. The rest are cut by halving.
  set channel_groups [dict create]
  set open_points {}
  foreach point $points {
    lassign $point x y
    set found -1
    set index 0
    foreach channel $channels {
      lassign $channel left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom - $dbu && $y <= $top + $dbu} {
        set found $index
        break
      }
      incr index
    }
    if {$found >= 0} {
      dict lappend channel_groups $found $point
    } else {
      lappend open_points $point
    }
  }
  set centres {}
  set members {}
  dict for {index group} $channel_groups {
    lassign [lindex $channels $index] left bottom right top
    set mouth_x [expr {$right + $mouth_offset * $dbu}]
    lappend centres [list $mouth_x [expr {($bottom + $top) / 2}]]
    lappend members $group
  }
  lassign [clusters $open_points [expr {$tap_count($clock) - [dict size $channel_groups]}]] open_centres open_members

  # A cluster whose sinks stand on two sides of a macro block, an L round its corner, gets a tree whose inner
  # buffers fall on the block (run 21's first route: core_clk tap 6, sinks north and east of the southwest block).
  # Such a cluster, when its box covers a tenth of the block or more, is split by side, each side with at least
  # split_least sinks getting a tap of its own.
  set split_centres {}
  set split_members {}
  set split_least [expr {$sink_cluster_size * $fanout_limit}]
  foreach group $open_members {
    set parts [list $group]
    foreach box $blocks {
      lassign $box x0 y0 x1 y1
      set next {}
      foreach part $parts {
        set xs [lmap point $part {lindex $point 0}]
        set ys [lmap point $part {lindex $point 1}]
        set overlap_x [expr {min($x1, [tcl::mathfunc::max {*}$xs]) - max($x0, [tcl::mathfunc::min {*}$xs])}]
        set overlap_y [expr {min($y1, [tcl::mathfunc::max {*}$ys]) - max($y0, [tcl::mathfunc::min {*}$ys])}]
        if {$overlap_x <= 0 || $overlap_y <= 0 || double($overlap_x) * $overlap_y < 0.1 * ($x1 - $x0) * ($y1 - $y0)} {
          lappend next $part
          continue
        }
        set sides [dict create]
        foreach point $part {
          lassign $point x y
          set beyond [dict create north [expr {$y - $y1}] south [expr {$y0 - $y}] east [expr {$x - $x1}] west [expr {$x0 - $x}]]
          set side north
          dict for {name distance} $beyond {
            if {$distance > [dict get $beyond $side]} {
              set side $name
            }
          }
          dict lappend sides $side $point
        }
        set large [dict filter $sides script {name side_points} {expr {[llength $side_points] >= $split_least}}]
        if {[dict size $large] < 2} {
          lappend next $part
          continue
        }
        dict for {name side_points} $sides {
          if {[dict exists $large $name]} {
            continue
          }
          set nearest {}
          foreach {other other_points} $large {
            set distance [expr {abs([lindex [branch_centre $other_points] 0] - [lindex [branch_centre $side_points] 0]) + abs([lindex [branch_centre $other_points] 1] - [lindex [branch_centre $side_points] 1])}]
            if {$nearest eq {} || $distance < [lindex $nearest 0]} {
              set nearest [list $distance $other]
            }
          }
          dict set large [lindex $nearest 1] [concat [dict get $large [lindex $nearest 1]] $side_points]
        }
        puts $report [format "%s cluster of %d sinks split round the block at %.0f %.0f um: %s" $clock [llength $part] \
          [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [join [lmap {name side_points} $large {list $name [llength $side_points]}] ", "]]
        dict for {name side_points} $large {
          lappend next $side_points
        }
      }
      set parts $next
    }
    foreach part $parts {
      lappend split_members $part
      lappend split_centres [branch_centre $part]
    }
  }
  set open_centres $split_centres
  set open_members $split_members

  # Registers far from the rest of their cluster move to its centre. The reset synchronizers stand by their reset
  # pins in the southwest corner, far from their clock's other registers, and the tree below a tap then ran a leaf
  # net across the die to them (run 11: 243 ps of clock slew at the card reset synchronizer). A register is that far
  # when fewer than a fanout limit of its cluster's sinks lie within sink_outlier_distance of it.
  set moved_registers 0
  for {set index 0} {$index < [llength $open_members]} {incr index} {
    set cluster_points [lindex $open_members $index]
    set limit [expr {$sink_outlier_distance * $dbu}]
    set outliers {}
    foreach point $cluster_points {
      lassign $point x y
      set near 0
      foreach other $cluster_points {
        if {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) <= $limit && [incr near] > $fanout_limit} {
          break
        }
      }
      if {$near <= $fanout_limit && $near < [llength $cluster_points] / 2} {
        lappend outliers $point
      }
    }
    if {![llength $outliers]} {
      continue
    }
    set kept [lmap point $cluster_points {if {$point in $outliers} continue; set point}]
    if {![llength $kept]} {
      continue
    }
    lassign [branch_centre $kept] centre_x centre_y
    set group $kept
    foreach point $outliers {
      lassign $point x y iterm
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getName] eq $clock_gate_master || [$inst getPlacementStatus] ne "PLACED"} {
        lappend group $point
        continue
      }
      $inst setLocation [expr {int($centre_x) - [$master getWidth] / 2}] [expr {int($centre_y) - [$master getHeight] / 2}]
      puts $report [format "%s register %s moved %.0f um to its cluster's centre" $clock [$inst getName] \
        [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / $dbu}]]
      lappend group [list $centre_x $centre_y $iterm]
      incr moved_registers
    }
    lset open_members $index $group
    lset open_centres $index [branch_centre $group]
  }
  if {$moved_registers} {
    detailed_placement
  }
  set centres [concat $centres $open_centres]
  set members [concat $members $open_members]

  # Root at the pin
  set pin_box [$port getBBox]
  set pin [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set root_at [list [expr {[lindex $pin 0] + $pin_clearance * $dbu}] [expr {[lindex $pin 1] + $pin_clearance * $dbu}]]
  foreach iterm $sinks {
    $iterm disconnect
  }
  set root [add_buffer "${clock}_root" {*}$root_at]
  lappend trunk_cells $root
  [$root findITerm A] connect $port_net

  # Hub at the weighted centre of the taps
  set hub_x 0.0
  set hub_y 0.0
  foreach centre $centres group $members {
    set hub_x [expr {$hub_x + [lindex $centre 0] * [llength $group]}]
    set hub_y [expr {$hub_y + [lindex $centre 1] * [llength $group]}]
  }
  set hub_at [list [expr {$hub_x / [llength $sinks]}] [expr {$hub_y / [llength $sinks]}]]
  set hub [add_buffer "${clock}_hub" {*}$hub_at]
  lappend trunk_cells $hub
  set spine_length [expr {(abs([lindex $hub_at 0] - [lindex $root_at 0]) + abs([lindex $hub_at 1] - [lindex $root_at 1])) / $dbu}]
  set spine_count [expr {int(ceil($spine_length / $repeater_spacing)) - 1}]
  chain "${clock}_spine" [$root findITerm X] [$hub findITerm A] $root_at $hub_at $spine_count
  puts $report [format "%s spine %.0f um, %d repeaters" $clock $spine_length $spine_count]

  # Branches
  # The hub drives at most a fanout limit of branch buffers, so the nearest clusters share one until the clusters
  # fit. A branch buffer stands at the centre of its clusters and drives their taps, one for the registers and one
  # for the clock gates of each cluster, so two branches merge only while their taps stay within the limit too.
  set branches [lmap centre $centres {list $centre}]
  set branch_clusters {}
  set branch_taps {}
  for {set index 0} {$index < [llength $centres]} {incr index} {
    lappend branch_clusters [list $index]
    set taps 1
    foreach point [lindex $members $index] {
      if {[[[[lindex $point 2] getInst] getMaster] getName] eq $clock_gate_master} {
        set taps 2
        break
      }
    }
    lappend branch_taps $taps
  }
  while {[llength $branches] > $fanout_limit} {
    set best {}
    for {set first 0} {$first < [llength $branches]} {incr first} {
      for {set second [expr {$first + 1}]} {$second < [llength $branches]} {incr second} {
        if {[lindex $branch_taps $first] + [lindex $branch_taps $second] > $fanout_limit} {
          continue
        }
        lassign [branch_centre [lindex $branches $first]] x0 y0
        lassign [branch_centre [lindex $branches $second]] x1 y1
        set distance [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $first $second]
        }
      }
    }
    if {$best eq {}} {
      error "$clock: [llength $branches] branches, and no two can share a buffer within the fanout limit of $fanout_limit"
    }
    lassign $best distance first second
    lset branches $first [concat [lindex $branches $first] [lindex $branches $second]]
    lset branch_clusters $first [concat [lindex $branch_clusters $first] [lindex $branch_clusters $second]]
    lset branch_taps $first [expr {[lindex $branch_taps $first] + [lindex $branch_taps $second]}]
    set branches [lreplace $branches $second $second]
    set branch_clusters [lreplace $branch_clusters $second $second]
    set branch_taps [lreplace $branch_taps $second $second]
  }

  set branch_index 0
  foreach branch $branches clusters_of_branch $branch_clusters {
    set branch_at [branch_centre $branch]
    set branch_buffer [add_buffer "${clock}_branch_$branch_index" {*}$branch_at]
    lappend trunk_cells $branch_buffer
    set length [expr {(abs([lindex $branch_at 0] - [lindex $hub_at 0]) + abs([lindex $branch_at 1] - [lindex $hub_at 1])) / $dbu}]
    set count [expr {max(0, int(ceil($length / $repeater_spacing)) - 1)}]
    chain "${clock}_branch_${branch_index}_feed" [$hub findITerm X] [$branch_buffer findITerm A] $hub_at $branch_at $count
    set branch_net [drive [$branch_buffer findITerm X] "${clock}_branch_${branch_index}_net"]
    puts $report [format "%s branch %d at %.0f %.0f um, %.0f um from the hub, %d repeaters" $clock $branch_index \
      [expr {[lindex $branch_at 0] / $dbu}] [expr {[lindex $branch_at 1] / $dbu}] $length $count]

    foreach index $clusters_of_branch {
      set centre [lindex $centres $index]
      set group [lindex $members $index]
      set tap [add_buffer "${clock}_tap_$index" {*}$centre]
      lappend trunk_cells $tap
      [$tap findITerm A] connect $branch_net
      set tap_net [odb::dbNet_create $block "${clock}_tap_net_$index"]
      $tap_net setSigType CLOCK
      [$tap findITerm X] connect $tap_net
      lappend tap_nets [$tap_net getName]
      if {$index >= [dict size $channel_groups]} {
        lappend open_tap_nets $tap_net
      }
      set gates {}
      foreach point $group {
        set iterm [lindex $point 2]
        if {[[[$iterm getInst] getMaster] getName] eq $clock_gate_master} {
          lappend gates $iterm
        } else {
          $iterm connect $tap_net
          if {![[[$iterm getInst] getMaster] isBlock]} {
            dict lappend tap_sinks "${clock}_tap_$index" [[$iterm getInst] getName]
          }
        }
      }

      # Clock gates hang on a tap of their own beside the register tap, so a gated branch starts one tree earlier
      # and comes out near the registers' latency.
      if {[llength $gates]} {
        set gate_tap [add_buffer "${clock}_gate_tap_$index" [expr {[lindex $centre 0] + 10 * $dbu}] [lindex $centre 1]]
        lappend trunk_cells $gate_tap
        [$gate_tap findITerm A] connect $branch_net
        set gate_net [odb::dbNet_create $block "${clock}_gate_tap_net_$index"]
        $gate_net setSigType CLOCK
        [$gate_tap findITerm X] connect $gate_net
        foreach iterm $gates {
          $iterm connect $gate_net
        }
        lappend tap_nets [$gate_net getName]
      }
      puts $report [format "%s tap %d at %.0f %.0f um on branch %d, %d sinks, %d clock gates" $clock $index \
        [expr {[lindex $centre 0] / $dbu}] [expr {[lindex $centre 1] / $dbu}] $branch_index [llength $group] [llength $gates]]
    }
    incr branch_index
  }
}
close $report

# Trunk cells stay as built
detailed_placement
global_connect
foreach cell $trunk_cells {
  $cell setPlacementStatus FIRM
}
set_dont_touch [lmap cell $trunk_cells {get_cells [$cell getName]}]

# Trees below the taps
# The tree builder only works on the nets it is given, so the taps' nets and every clock gate's output are listed.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  lappend gated_nets [$gated_net getName]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend gate_sinks [$inst getName] [[$iterm getInst] getName]
    }
  }
}
clock_tree_synthesis -clk_nets [join [concat $tap_nets $gated_nets] " "] \
  -buf_list $tree_buffers -root_buf $tap_tree_root \
  -sink_clustering_enable -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter \
  -distance_between_buffers $tree_buffer_distance -apply_ndr none

# Tree buffers over macro blocks
# The tree builder places a tree's inner buffers at the centres of their sink groups. Below a tap whose cluster
# wraps round a macro block those centres fall on the macros, and legalization then puts the buffers into the
# block's channels, from where every wire has to find its way out round the macro rows. In run 21's first route a
# level-3 net below core_clk tap 6 took 0.41 pF that way, and its leaves came 0.3 ns after the rest of core_clk.
# So the buffers below the open clusters' taps that stand inside a block move to the nearest point outside it
# before legalization.
set core [$block getCoreArea]
set block_margin [expr {$tree_block_margin * $dbu}]
set moved_tree_buffers 0
set pending $open_tap_nets
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [dict exists $seen [$inst getName]] || [lsearch -exact $tree_buffers [[$inst getMaster] getName]] < 0} {
      continue
    }
    dict set seen [$inst getName] 1
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} {
      lappend pending $output
    }
    lassign [$inst getLocation] x y
    foreach box $blocks {
      lassign $box x0 y0 x1 y1
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        continue
      }
      set choices [list [list [expr {$x1 + $block_margin}] $y] [list $x [expr {$y1 + $block_margin}]]]
      if {$x0 - $block_margin > [$core xMin]} {
        lappend choices [list [expr {$x0 - $block_margin}] $y]
      }
      if {$y0 - $block_margin > [$core yMin]} {
        lappend choices [list $x [expr {$y0 - $block_margin}]]
      }
      set best {}
      foreach choice $choices {
        set distance [expr {abs([lindex $choice 0] - $x) + abs([lindex $choice 1] - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance {*}$choice]
        }
      }
      $inst setLocation [expr {int([lindex $best 1])}] [expr {int([lindex $best 2])}]
      incr moved_tree_buffers
      break
    }
  }
}
puts "Tree buffers moved out of macro blocks: $moved_tree_buffers"
detailed_placement
check_placement

# Timing with the tree built
set ::clock_tree_built 1
read_sdc constraints/monal_cqe_func.sdc
estimate_parasitics -placement
repair_clock_nets
detailed_placement
check_placement

# Fanout
# The tree builder leaves some small nets on one buffer with more loads than the kit allows, so those get one
# more level before balancing.
source flow/split_fanout.tcl
set split_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [llength [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} continue
    set iterm
  }]]
  if {$loads > $fanout_limit} {
    incr split_buffers [split_fanout [$net getName] $fanout_limit $tree_split_buffer clock_split_[$net getId]]
  }
}
puts "Clock fanout buffers: $split_buffers"
detailed_placement
estimate_parasitics -placement

# Balancing
# The trees below the taps are built one net at a time, so register taps, gated branches and SRAM clock pins come
# out at different latencies. Each group's mean latency at the slow corner is brought up to the latest group's by
# buffers in front of it: a register tap's input, a clock gate's clock pin or an SRAM clock pin. SRAM clock pins are
# aimed a little early, which their address and data hold needs.

proc group_latencies {} {
  global block tap_sinks gate_sinks
  set latency [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict set latency [[sta::sta_to_db_inst [$pin instance]] getName] [list $clock [dict get $corners slow]]
    }
  }
  set groups {}
  foreach {kind sinks_of} [list tap $tap_sinks gate $gate_sinks] {
    dict for {owner sinks} $sinks_of {
      set values {}
      set clock ""
      foreach name $sinks {
        if {[dict exists $latency $name]} {
          lassign [dict get $latency $name] clock value
          lappend values $value
        }
      }
      if {[llength $values]} {
        if {$kind eq "tap"} {
          set pins {}
          foreach iterm [[[[$block findInst $owner] findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
              lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
          }
        } else {
          set pins [list "$owner/CLK"]
        }
        lappend groups [list $clock $pins [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] 0]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name {A_CLK B_CLK CLK} {
      set pin [get_pins -quiet [$inst getName]/$name]
      if {$pin eq ""} {
        continue
      }
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        lappend groups [list $clock [list [$inst getName]/$name] [dict get $corners slow] 1]
      }
    }
  }
  return $groups
}

# Register groups within balance_tolerance of the latest are left alone, which keeps the mean latency down. At 0.2 ns
# the worst path of run 12 lost 0.59 ns to skew: the register write data flops at 2.31 ns, the DMA context flops at
# 1.72 ns.
set balance_tolerance 0.1
set added 0
for {set round 0} {$round < $balance_rounds} {incr round} {
  set groups [group_latencies]
  set inserted 0
  foreach clock {core_clk card_clk} {
    set register_means [lmap group $groups {
      if {[lindex $group 0] ne $clock || [lindex $group 3]} continue
      lindex $group 2
    }]
    set latest [tcl::mathfunc::max {*}$register_means]
    foreach group $groups {
      lassign $group group_clock pin mean is_macro
      if {$group_clock ne $clock} {
        continue
      }
      set target [expr {$is_macro ? $latest - $macro_clock_lead * 1e-9 : $latest - $balance_tolerance * 1e-9}]
      set step_delay [expr {($is_macro ? $balance_macro_step : $balance_step) * 1e-9}]
      set count [expr {min($balance_most, int(($target - $mean) / $step_delay))}]
      set load_pins [lmap name $pin {get_pins $name}]
      if {[llength $load_pins] != [llength $pin]} {
        error "Balancing lost pins of $pin"
      }
      for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell $balance_buffer -load_pins $load_pins \
          -buffer_name "clock_balance_$added" -net_name "clock_balance_net_$added"
        incr added
        incr inserted
      }
    }
  }
  puts "Balancing round $round: $inserted buffers, latest groups [lrange [lsort -real -decreasing -index 2 $groups] 0 2]"
  if {$inserted == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

set report [open $out/reports/clock_balance.txt w]
foreach group [group_latencies] {
  puts $report [format "%s %s %.3f ns%s" [lindex $group 0] [lindex [lindex $group 1] 0] [expr {[lindex $group 2] * 1e9}] [expr {[lindex $group 3] ? " (SRAM)" : ""}]]
}
puts $report "balance buffers $added"
close $report
check_placement
global_connect

write_db $out/cts.odb
