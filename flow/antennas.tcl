# Antenna finish on the ECO's routed database
# The ECO's antenna repair can fail on a long Metal2 piece at a gate. In run 24 its rounds left net26745
# (u_dat.block[1] after its slew buffer, through the east corridor to two channel buffers) at a Metal2 ratio of
# 241 against 200 at channel_buffer_18522311/A, a sg13g2_buf_4. Each round added a diode beside that buffer, nine
# in all, which took the slew buffer's fanout to 11 against the kit's limit of 8, but the router joined every diode
# to the net on Metal3, so none counted for the Metal2 piece. A diode placed beside the pin here joined on Metal3
# too, and jumpers from the global router's repair were not inserted (trials on run 24's ECO result). The ratio is
# the metal's area over the gate's, and sg13g2_buf_8's input has 2.3 times the gate area of sg13g2_buf_4's. So here
# each net that still breaks the rule loses the diodes that the rounds gave it, each violating gate that is a
# buffer takes the next larger buffer, and the changed nets are routed again and checked, up to
# antenna_finish_rounds times. A violating gate that is no buffer, or the largest one, stops the stage. A layout
# with no violation passes through unchanged.
source flow/load.tcl
source flow/settings_clock.tcl
source flow/settings_route.tcl
read_db $out/eco.odb
source $rc_settings
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set antenna_finish_rounds 3

# Violating gate pins by net, from the checker's report
proc violations {file} {
  check_antennas -report_file $file
  set found [dict create]
  set net ""
  set pin ""
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$net eq "" || $pin eq ""} {
        error "antennas: a violation in $file names no net or pin"
      }
      dict set found $net $pin 1
    }
  }
  close $handle
  return $found
}

proc trunk_wires_off {} {
  global block
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set route_arguments [list -output_drc $out/reports/antennas_drc.rpt -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1]
set report $out/reports/antennas.txt
set found [violations $report]
set round 0
while {[dict size $found] && $round < $antenna_finish_rounds} {
  incr round
  remove_fillers
  global_route -start_incremental
  set resized {}
  set nets {}
  dict for {net_name pins} $found {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "antennas: no net $net_name"
    }
    lappend nets $net_name
    set removed 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $antenna_master} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    dict for {pin_name value} $pins {
      set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
      if {$inst eq "NULL"} {
        error "antennas: no instance for $pin_name"
      }
      set master_name [[$inst getMaster] getName]
      set size [lsearch -exact $buffer_sizes $master_name]
      if {$size < 0 || $size == [llength $buffer_sizes] - 1} {
        error "antennas: $pin_name is on a $master_name, which has no larger buffer"
      }
      set larger [lindex $buffer_sizes [expr {$size + 1}]]
      $inst swapMaster [[ord::get_db] findMaster $larger]
      lappend resized $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend nets [[$iterm getNet] getName]
        }
      }
      puts "antennas: round $round, $net_name: $removed diodes removed, [$inst getName] from $master_name to $larger"
    }
  }
  # The router's antenna repair names its diodes ANTENNA_1, ANTENNA_2 and so on, and in a new session it goes on
  # from the number of diodes that the block holds (run 23's layout held ANTENNA_1 to ANTENNA_258, and its ECO's
  # result ANTENNA_1 to ANTENNA_285). A name that is taken stops it: revision B's route of run 24 ended in a
  # segmentation fault in its diode placement once nine diodes had gone here. So the diodes with the highest
  # numbers take the names that came free.
  set numbers [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $antenna_master && [regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
      dict set numbers $number $inst
    }
  }
  set count [dict size $numbers]
  set gaps {}
  for {set number 1} {$number <= $count} {incr number} {
    if {![dict exists $numbers $number]} {
      lappend gaps $number
    }
  }
  set movers [lsort -integer [lmap number [dict keys $numbers] {expr {$number > $count ? $number : [continue]}}]]
  foreach gap $gaps number $movers {
    [dict get $numbers $number] rename "ANTENNA_$gap"
  }
  puts "antennas: [llength $gaps] diodes renamed, so that ANTENNA_1 to ANTENNA_$count are all taken"
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  foreach net_name [lsort -unique $nets] {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  filler_placement $fill_cells
  global_connect
  trunk_wires_off
  detailed_route {*}$route_arguments
  set found [violations $report]
}
if {[dict size $found]} {
  error "antennas: violations left after $round rounds: [dict keys $found]"
}
if {![design_is_routed]} {
  error "Nets are left unrouted"
}
write_db $out/antennas.odb
