source flow/load.tcl
source flow/settings_clock.tcl
source flow/settings_route.tcl
read_db $out/$::env(ECO_INPUT).odb
source $rc_settings
set ::clock_tree_built 1
read_sdc constraints/monal_cqe_func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set round $::env(ECO_ROUND)

# Parasitics of the routed layout, from flow/eco_extract.tcl
foreach corner $corners {
  read_spef -corner $corner $out/$::env(ECO_INPUT)_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# SRAM clock lead
# Clock balancing works on placement estimates, which read the trunk's wide wires slow and the trees below the taps
# fast. SRAM clock pins hang right below their taps, so they came out 0.5 to 0.8 ns ahead of the latest registers
# once routed (run 13), against the 0.3 ns that their hold needs. Here the lead is read on the extraction, and a
# pin more than eco_lead_limit ahead gets buffers in front of it to bring it to eco_lead_aim.
set register_latest [dict create]
set register_earliest [dict create]
set register_arrivals {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    lappend register_arrivals [list $pin $name $arrival]
    if {![dict exists $register_latest $name] || $arrival > [dict get $register_latest $name]} {
      dict set register_latest $name $arrival
    }
    if {![dict exists $register_earliest $name] || $arrival < [dict get $register_earliest $name]} {
      dict set register_earliest $name $arrival
    }
  }
}
# Late gated groups
# Balancing works on placement estimates, and a clock gate's branch can come out of the route well behind the rest
# of its clock (run 23's route at the slow corner: core_clk registers mostly at 1.95 to 2.25 ns, but the 41
# registers behind u_queue.u_command_gate at 2.65 to 2.69 ns, with those of u_wdata_gate and of a u_low_gate copy
# close behind, all three gates on one leaf buffer of their gate tap's tree that reached them over up to 400 um of
# wire). Lifting every other register towards such a group took 3,566 clock buffers in that run's first ECO round
# and still left the spread at 0.76 ns. A gate whose registers all arrive more than late_gate_lag after the median
# register of its clock moves its clock pin from its leaf buffer's output to that buffer's input net, which takes
# the buffer and its wire out of the branch. The move is made only where the leaf is a buffer, its input net stays
# within the fanout limit, and the gate's enable and the inputs of the registers behind it keep at least
# -eco_setup_margin of setup slack once the gain (the arrival at the gate's clock pin less that at the buffer's
# input) is taken off; the round's setup repair closes what is left, as it closes other misses of that size.
# Registers behind a moved gate are then counted at their arrival less the gain for the SRAM trims, the useful skew
# trims and the lifts below, and take no trim or lift in the round. A later round can move the gate again.
set late_gate_lag 0.3
set eco_setup_margin 0.05
set late_gate_most 8
proc gate_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found $inst
      }
    }
  }
  return $found
}
proc sta_pin {inst pin_name} {
  set pin [get_pins -quiet [$inst getName]/$pin_name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$inst getName]]/$pin_name]
  }
  return $pin
}
set clock_arrivals [dict create]
foreach entry $register_arrivals {
  lassign $entry pin clock arrival
  dict lappend clock_arrivals $clock $arrival
}
set median [dict create]
dict for {clock arrivals} $clock_arrivals {
  set sorted [lsort -real $arrivals]
  dict set median $clock [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set gate_candidates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [sta_pin $inst CLK]
  set clocks [get_property $clock_pin clocks]
  if {![llength $clocks]} {
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set registers [gate_registers $inst]
  if {![llength $registers] || [lsearch -glob [lmap register $registers {[$register getMaster] getName}] sg13g2_slgcp*] >= 0} {
    continue
  }
  set earliest ""
  set setup_room [get_property [sta_pin $inst GATE] slack_max]
  foreach register $registers {
    set arrival [get_property [sta_pin $register CLK] arrival_max_rise]
    set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
    foreach iterm [$register getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE}} {
        continue
      }
      set slack [get_property [sta_pin $register [[$iterm getMTerm] getName]] slack_max]
      if {$slack ne "INF" && $slack ne ""} {
        set setup_room [expr {min($setup_room, $slack)}]
      }
    }
  }
  if {$earliest - [dict get $median $clock] > $late_gate_lag} {
    lappend gate_candidates [list $inst $clock $registers $earliest $setup_room]
  }
}
set gate_moves {}
set moved_registers [dict create]
foreach candidate [lsort -real -decreasing -index 3 $gate_candidates] {
  lassign $candidate inst clock registers earliest setup_room
  if {[llength $gate_moves] >= $late_gate_most} {
    break
  }
  set leaf_output ""
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_output $iterm
    }
  }
  if {$leaf_output eq "" || ![string match sg13g2_buf_* [[[$leaf_output getInst] getMaster] getName]]} {
    continue
  }
  set leaf [$leaf_output getInst]
  set upper [[$leaf findITerm A] getNet]
  if {[llength [$upper getITerms]] > $fanout_limit} {
    continue
  }
  set gain [expr {[get_property [sta_pin $inst CLK] arrival_max_rise] - [get_property [sta_pin $leaf A] arrival_max_rise]}]
  if {$setup_room - $gain < -$eco_setup_margin} {
    puts [format "ECO: %s stays on %s: %.3f ns of setup room for a gain of %.3f ns" [$inst getName] [$leaf getName] $setup_room $gain]
    continue
  }
  puts [format "ECO: %s, registers from %.3f ns, to move off %s: %.3f ns of setup room, %.3f ns of gain" [$inst getName] \
    $earliest [$leaf getName] $setup_room $gain]
  lappend gate_moves [list $inst $upper $leaf $gain]
  foreach register $registers {
    dict set moved_registers [$register getName] $gain
  }
}
# Registers' arrivals as the moves should leave them
set predicted_latest [dict create]
foreach entry $register_arrivals {
  lassign $entry pin clock arrival
  set name [[sta::sta_to_db_inst [$pin instance]] getName]
  if {[dict exists $moved_registers $name]} {
    set arrival [expr {$arrival - [dict get $moved_registers $name]}]
  }
  if {![dict exists $predicted_latest $clock] || $arrival > [dict get $predicted_latest $clock]} {
    dict set predicted_latest $clock $arrival
  }
}
if {[llength $gate_moves]} {
  puts "ECO: latest registers after the gate moves, as predicted: $predicted_latest"
}

set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {A_CLK B_CLK CLK} {
    set pin [get_pins -quiet [$inst getName]/$name]
    if {$pin ne ""} {
      lappend macro_clock_pins [list $inst $name $pin]
    }
  }
}
set worst_lead [dict create]
set trims {}
foreach entry $macro_clock_pins {
  lassign $entry inst name pin
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  set lead [expr {[dict get $register_latest $clock] - [get_property $pin arrival_max_rise]}]
  if {![dict exists $worst_lead $clock] || $lead > [dict get $worst_lead $clock]} {
    dict set worst_lead $clock $lead
  }
  set lead [expr {[dict get $predicted_latest $clock] - [get_property $pin arrival_max_rise]}]
  if {$lead > $eco_lead_limit} {
    lappend trims [list $inst $name $pin [expr {max(1, round(($lead - $eco_lead_aim) / $eco_lead_step))}] $lead]
  }
}

# Clock spread as the project's clock tree check reads it: every sink of the clock, SRAM clock pins included, at the
# rising arrival of the slow corner
set spread [dict create]
dict for {clock latest} $register_latest {
  set earliest [dict get $register_earliest $clock]
  foreach entry $macro_clock_pins {
    set pin [lindex $entry 2]
    if {[get_name [lindex [get_property $pin clocks] 0]] eq $clock} {
      set arrival [get_property $pin arrival_max_rise]
      set latest [expr {max($latest, $arrival)}]
      set earliest [expr {min($earliest, $arrival)}]
    }
  }
  dict set spread $clock [expr {($latest - $earliest)}]
}

# Useful skew at late registers
# Clock balancing leaves about 0.5 ns between the registers of one clock, and the worst paths run from a late
# register to an early one (run 16 at global route: discard_request, clocked at 2.45 ns, to u_queue.chosen_slot at
# 2.17 ns). A late register's clock pin gets buffers in front of it, as many as the paths that it launches and its
# hold allow, and never past the latest register of its clock, so the clock's spread does not grow.
# The trims aim at skew_margin of slack on the captured side, and take registers up to that slack as well as those
# that miss. While each round laid every net again, worst slacks moved by 0.1 to 0.2 ns from round to round and the
# margin was 0.15 ns. The incremental route keeps the launched paths' wires, and the margin is the repairs' own.
set skew_margin 0.05
set skew_most 4
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set late_ends {}
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 2000 -endpoint_path_count 1 -slack_max $skew_margin] {
  lappend late_ends [list [[get_property $path endpoint] instance] [get_property $path slack]]
}
set skew_trims [dict create]
set skew_trimmed [dict create]
foreach end $late_ends {
  lassign $end register slack
  set inst [sta::sta_to_db_inst $register]
  if {![dict exists $registers [get_full_name $register]] || [[$inst getMaster] isBlock] ||
      [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set inputs [get_pins -of_objects $register -filter "direction == input"]
  set clock_pin [lsearch -inline -all -exact -index 1 [lmap pin $inputs {list $pin [get_property $pin lib_pin_name]}] CLK]
  if {![llength $clock_pin]} {
    continue
  }
  set clock_pin [lindex $clock_pin 0 0]
  if {[dict exists $moved_registers [$inst getName]]} {
    continue
  }
  set room [expr {[dict get $predicted_latest [get_name [lindex [get_property $clock_pin clocks] 0]]] - [get_property $clock_pin arrival_max_rise]}]
  # The launched paths only need to stay met, since the round's setup repair that follows works on them as on any
  # other path. At run 18's eco_3, u_queue.chosen_slot[1] missed by 0.047 ns with 0.169 ns on the paths that it
  # launches, and a launched margin of 0.05 ns left no room for one buffer of 0.125 ns.
  set launched [lindex [find_timing_paths -path_delay max -from $clock_pin -sort_by_slack] 0]
  if {$launched ne ""} {
    set room [expr {min($room, [get_property $launched slack])}]
  }
  # The hold bound reads the functional inputs only. The scan input's hold from the chain's previous register
  # (0.19 ns at u_queue.chosen_slot[1] in run 17's trial, which allowed no buffer against its 0.24 ns miss) is
  # mended by this round's hold repair, with a delay cell on a net that carries no functional path.
  set functional [lmap pin $inputs {expr {[get_property $pin lib_pin_name] in {SCD SCE} ? [continue] : $pin}}]
  set held [lindex [find_timing_paths -path_delay min -to $functional -sort_by_slack] 0]
  if {$held ne ""} {
    set room [expr {min($room, [get_property $held slack] - $hold_margin)}]
  }
  set count [expr {min($skew_most, int(ceil((-$slack + $skew_margin) / $eco_lead_step)), int(floor($room / $eco_lead_step)))}]
  if {$count < 1} {
    continue
  }
  dict lappend skew_trims [list [[[$inst findITerm CLK] getNet] getName] $count] [list $inst $clock_pin]
  dict set skew_trimmed [get_full_name $register] 1
}

# Registers far ahead of their clock's latest
# Balancing works on placement estimates, and the routed trees come out wider (run 19's route: core_clk registers
# from 1.851 to 2.544 ns at the slow corner; u_core_reset_sync.stages[1] alone stood more than 0.6 ns ahead of the
# latest once the fetch_entry group was off). Each register more than spread_aim ahead of its clock's latest gets
# buffers in front of its clock pin, as many as bring it within spread_aim and as its launched paths and its hold
# allow, as the useful skew trims are bounded. The aim leaves 0.05 ns of the check's 0.6 ns to the other corners
# and to the round's own changes. On run 19's route, with the fetch_entry group 0.08 ns later than any other, an aim
# of 0.5 ns would have taken 591 registers, and the cause there is the late group, not the early registers.
set spread_aim 0.55
set lifts 0
foreach entry $register_arrivals {
  lassign $entry clock_pin clock arrival
  set latest [dict get $predicted_latest $clock]
  if {$latest - $arrival <= $spread_aim} {
    continue
  }
  set register [$clock_pin instance]
  set inst [sta::sta_to_db_inst $register]
  if {[dict exists $moved_registers [$inst getName]]} {
    continue
  }
  if {[dict exists $skew_trimmed [get_full_name $register]] || [string match sg13g2_slgcp* [[$inst getMaster] getName]] ||
      [get_property $clock_pin lib_pin_name] ne "CLK"} {
    continue
  }
  set room [expr {($latest - $arrival)}]
  set launched [lindex [find_timing_paths -path_delay max -from $clock_pin -sort_by_slack] 0]
  if {$launched ne ""} {
    set room [expr {min($room, [get_property $launched slack])}]
  }
  set inputs [get_pins -of_objects $register -filter "direction == input"]
  set functional [lmap pin $inputs {expr {[get_property $pin lib_pin_name] in {SCD SCE} ? [continue] : $pin}}]
  set held [lindex [find_timing_paths -path_delay min -to $functional -sort_by_slack] 0]
  if {$held ne ""} {
    set room [expr {min($room, [get_property $held slack] - $hold_margin)}]
  }
  set count [expr {min($skew_most, int(ceil(($latest - $arrival - $spread_aim) / $eco_lead_step)),
    int(floor($room / $eco_lead_step)))}]
  if {$count < 1} {
    continue
  }
  dict lappend skew_trims [list [[[$inst findITerm CLK] getNet] getName] $count] [list $inst $clock_pin]
  incr lifts
}

# Long nets over the slew limit
# The route stage's repair left a single repeater on some channel nets (run 16: wire23023, a buffer eight in the
# channel between banks 2 and 3, drives their port B data pins 600 um to the west, 0.79 ns against 0.595), and
# repair_design cannot split a net that has extracted parasitics (RSZ-0075). Loads over the limit far from their
# driver get a buffer of their own at their centre.
set split_distance 150.0
set split_buffer sg13g2_buf_8
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set splits [dict create]
foreach line [split $slew_report \n] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  if {hypot($load_x - $driver_x, $load_y - $driver_y) / 1000.0 > $split_distance} {
    dict lappend splits [get_full_name $net] $pin
  }
}

# Drivers over their capacitance limit
# repair_design cannot buffer a net that has extracted parasitics either. In run 20's ECO,
# u_dma.u_bank_core.g_channel[0].u_mux.cell_27, a sg13g2_mux4_1 in the gap between the bank columns, drove 0.32 pF
# against its 0.30 pF limit on one load 390 um to the south, and every round after the first left it so. Such a
# driver gets a buffer beside it, which takes over all of the net's loads, so the driver sees one short wire.
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set cap_report [sta::redirect_string_end]
set cap_splits [dict create]
foreach line [split $cap_report \n] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$pin eq ""} {
    error "ECO: capacitance report names $name, which is not a pin"
  }
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] && ![dict exists $splits [get_full_name $net]]} {
    dict set cap_splits [get_full_name $net] [list $pin $loads]
  }
}

# Clock leaves far from their sinks
# The tree under a clock gate can leave a leaf buffer far from the registers that it drives (run 16:
# clkbuf_3_5_0_u_dma.u_sg_fetch.low_clk, 263 um from its four registers, 253 ps of slew at them at the typical
# corner and the latest core_clk sinks at 2.397 ns). Such a buffer moves to the centre of its sinks, so that its
# short input wire carries the distance instead of the wire to the sinks.
set leaf_distance 200.0
set leaf_moves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![llength $sinks] || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach iterm $sinks {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_slgcp* [$master getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      set x ""
      break
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / 1000.0 / [llength $sinks]}]
    set y [expr {$y + $pin_y / 1000.0 / [llength $sinks]}]
  }
  if {$x eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  if {hypot($x - $driver_x / 1000.0, $y - $driver_y / 1000.0) > $leaf_distance} {
    lappend leaf_moves [list [$driver getInst] $x $y]
  }
}

# Round figures
# The slew and load limits here are the kit's and the constraints' own, as sign-off reads them, before the repairs'
# tighter ones are set below. The fanout limit is the kit's.
set_max_fanout $fanout_limit [current_design]
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e9}]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
set antennas [check_antennas]
set figures [format "round %d input %s setup_wns %.3f setup_tns %.3f hold_wns %.3f electrical %d antennas %d core_lead %.3f card_lead %.3f core_spread %.3f card_spread %.3f trims %d skew_trims %d lifts %d splits %d cap_splits %d leaf_moves %d gate_moves %d" \
  $round $::env(ECO_INPUT) $setup_wns $setup_tns $hold_wns $electrical $antennas \
  [dict get $worst_lead core_clk] [dict get $worst_lead card_clk] [dict get $spread core_clk] [dict get $spread card_clk] \
  [llength $trims] [dict size $skew_trims] $lifts [dict size $splits] [dict size $cap_splits] [llength $leaf_moves] [llength $gate_moves]]
puts "ECO $figures"
set previous {}
if {[file exists $out/reports/eco_rounds.txt]} {
  set summary [open $out/reports/eco_rounds.txt]
  set previous [lindex [split [string trim [read $summary]] \n] end]
  close $summary
}
set summary [open $out/reports/eco_rounds.txt a]
puts $summary $figures
close $summary
if {[info exists ::env(ECO_MEASURE_ONLY)] && $::env(ECO_MEASURE_ONLY)} {
  puts "ECO: $::env(ECO_INPUT) measured only"
  exit
}
if {$setup_wns >= 0 && $hold_wns >= 0 && $electrical == 0 && $antennas == 0 && ![llength $trims] && ![llength $leaf_moves] &&
    !$lifts && ![llength $gate_moves]} {
  puts "ECO: $::env(ECO_INPUT) needs no repair"
  exit
}

# A round that gained nothing over the one before, in setup, hold, electrical misses, antennas, SRAM trims and clock
# spread alike, ends the rounds, since another route would only repeat it.
if {$previous ne ""} {
  array set before [lrange $previous 2 end]
  if {$setup_wns <= $before(setup_wns) + 0.005 && $setup_tns <= $before(setup_tns) + 0.005 &&
      $hold_wns <= $before(hold_wns) + 0.005 && $electrical >= $before(electrical) && [llength $trims] >= $before(trims) &&
      (![info exists before(antennas)] || $antennas >= $before(antennas)) &&
      (![info exists before(core_spread)] || max([dict get $spread core_clk], [dict get $spread card_clk]) >=
       max($before(core_spread), $before(card_spread)) - 0.005)} {
    puts "ECO: round [expr {$round - 1}] gained nothing"
    exit
  }
}

set_max_transition $repair_max_transition [current_design]
# New nets are timed on estimates until the next extraction, and a one- or two-drive buffer on a long estimated wire
# is where run 13's slew misses at the descriptor RAM's address pins (0.94 ns against 0.595) and a 0.68 ns stage on
# a result gate's enable path came from. The round's buffers are therefore four-drive or larger. The delay cells are
# buffers too, and with the small buffers barred repair_design took them for fanout splits (run 14: a
# sg13g2_dlygate4sd3_1 on eight loads gave 1.25 ns, round 1's -0.736 ns), so they serve hold repair only.
set delay_cells [lsort -unique [lmap cell [get_lib_cells sg13g2_dlygate*] {get_name $cell}]]
set_dont_use [concat $dont_use $eco_dont_use $delay_cells]

# Cells and connections as routed
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set connections [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# Repair
# The extracted parasitics hold for every net that keeps its pins. The AXI ports are repaired to their revision B
# budgets as before.
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

# Gate moves
# They are made on the database ahead of the placement estimate, which then covers the nets that they change; a
# pin moved after it leaves those nets marked for estimation, and the next buffer insertion stops on them (EST-0104,
# in run 24's second round). A leaf buffer left with no load goes, with its net.
set moved_nets {}
foreach move $gate_moves {
  lassign $move inst upper leaf gain
  set clock_iterm [$inst findITerm CLK]
  set lower [$clock_iterm getNet]
  set leaf_name [$leaf getName]
  $clock_iterm disconnect
  $clock_iterm connect $upper
  lappend moved_nets [$upper getName]
  if {[llength [$lower getITerms]] <= 1} {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $lower
    puts [format "ECO: %s moved from the output of %s to %s, %.3f ns earlier; %s removed" [$inst getName] $leaf_name \
      [$upper getName] $gain $leaf_name]
  } else {
    lappend moved_nets [$lower getName]
    puts [format "ECO: %s moved from the output of %s to %s, %.3f ns earlier" [$inst getName] $leaf_name \
      [$upper getName] $gain]
  }
}

# Parasitics for the repairs
# The placement estimate comes first and the extraction then replaces it on every net. A net that a repair changes
# (a buffer's two halves, a swapped or moved pin) loses its extracted parasitics, and the resizer estimates it
# again from placement. Without the estimate such a net had no parasitics at all (EST-0027, wire load models,
# which the kit has none of): a split net read as its pin loads alone, so that the repairs read too fast, and run 17's
# rounds measured 0.1 to 0.25 ns worse once routed than their repairs had read. The estimate follows the removal of
# the filler, which the resizer would otherwise take for an edit that it has not seen (EST-0104).
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $out/$::env(ECO_INPUT)_$corner.spef
}
# The extraction knows the moved gates' nets with their old pins, so those nets take the estimate again
foreach name [lsort -unique $moved_nets] {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net ne ""} {
    est::estimate_parasitic_net $net
  }
}

# SRAM clock trims
foreach trim $trims {
  lassign $trim inst name pin count lead
  lassign [[$inst findITerm $name] getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set below [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])}]
  set trim_y [expr {($below ? [$box yMin] - 8000 : [$box yMax] + 8000) / 1000.0}]
  for {set step 0} {$step < $count} {incr step} {
    set buffer_name "clock_trim_${round}_[$inst getId]_$name"
    insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins [$inst getName]/$name] \
      -location [list [expr {$pin_x / 1000.0}] $trim_y] -buffer_name $buffer_name -net_name "${buffer_name}_net"
    [[$inst findITerm $name] getNet] setSigType CLOCK
  }
  puts [format "ECO: %s/%s %.3f ns ahead, %d buffers" [$inst getName] $name $lead $count]
}

# Useful skew trims, one chain for the registers of a leaf that take the same count
set skew_index 0
dict for {key members} $skew_trims {
  lassign $key leaf count
  set pins [lmap member $members {lindex $member 1}]
  set x 0.0
  set y 0.0
  foreach member $members {
    lassign [[[lindex $member 0] findITerm CLK] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / 1000.0 / [llength $members]}]
    set y [expr {$y + $pin_y / 1000.0 / [llength $members]}]
  }
  for {set step 0} {$step < $count} {incr step} {
    set buffer_name "skew_trim_${round}_${skew_index}_$step"
    insert_buffer -buffer_cell $balance_buffer -load_pins $pins -location [list $x $y] -buffer_name $buffer_name \
      -net_name "${buffer_name}_net"
    [[[lindex $members 0 0] findITerm CLK] getNet] setSigType CLOCK
  }
  puts [format "ECO: %d registers on %s, %d buffers: %s" [llength $members] $leaf $count \
    [join [lmap member $members {[lindex $member 0] getName}]]]
  incr skew_index
}

# Clock leaf moves
# The move is made before legalization, which then places the buffer at the nearest free site.
foreach move $leaf_moves {
  lassign $move inst x y
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  puts [format "ECO: %s moved to %.1f %.1f" [$inst getName] $x $y]
}

# Long net splits
set split_index 0
dict for {net entry} $cap_splits {
  lassign $entry driver loads
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
  set buffer_name "cap_split_${round}_$split_index"
  insert_buffer -buffer_cell $split_buffer -load_pins $loads -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name $buffer_name -net_name "${buffer_name}_net"
  puts [format "ECO: %s buffered at its driver %s for %d loads" $net [get_full_name $driver] [llength $loads]]
  incr split_index
}
dict for {net pins} $splits {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / 1000.0 / [llength $pins]}]
    set y [expr {$y + $pin_y / 1000.0 / [llength $pins]}]
  }
  set buffer_name "split_${round}_$split_index"
  insert_buffer -buffer_cell $split_buffer -load_pins $pins -location [list $x $y] -buffer_name $buffer_name \
    -net_name "${buffer_name}_net"
  puts [format "ECO: %s split at %.1f %.1f for %s" $net $x $y [join [lmap pin $pins {get_full_name $pin}]]]
  incr split_index
}

set axi_arrival [at_mean_arrival core_clk]
set_input_delay {*}$axi_arrival -max $axi_repair_input_delay $axi_inputs
set_output_delay {*}$axi_arrival -max $axi_repair_output_delay $axi_outputs

# With ECO_BUFFERING the round may buffer. New nets have no extracted parasitics and are estimated from the
# wire RC fitted to an earlier extraction (flow/layer_rc.tcl).
# Pin swaps are left out. A swapped pin's net is timed on the placement estimate until the next extraction, and in
# run 18's fourth round 13 swaps and one resize read +0.104 ns at u_queue.chosen_slot[1] and gave -0.024 ns once
# routed.
if {$::env(ECO_BUFFERING)} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  source flow/rebuffer_chains.tcl
  # The buffering pass can stop on a net whose global route no longer reaches all its pins (RSZ-0074 at
  # discard_request in a trial round from run 18's eco_3). The round then goes on with sizing alone.
  if {[catch {repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_pin_swap} message]} {
    puts "ECO: setup repair with buffering stopped: $message"
  }
  remove_rebuffer_chains
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_buffering -skip_pin_swap
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_input_delay {*}$axi_arrival -max $axi_input_delay $axi_inputs
set_output_delay {*}$axi_arrival -max $axi_output_delay $axi_outputs

# Nets over the fanout limit
# The repairs can leave a net over the kit's fanout limit (run 17: wire25186 drove 3 loads up to round 2 and 11
# after round 3), so each net that the timer reports over it gets a buffer for each eight loads, as at global route.
# Nets that the mode holds constant, such as the scan enable tree's, are not reported and stay as built.
source flow/split_fanout.tcl
set_max_fanout $fanout_limit [current_design]
sta::redirect_string_begin
report_check_types -max_fanout -violators
set fanout_report [sta::redirect_string_end]
set fanout_buffers 0
foreach line [split $fanout_report \n] {
  if {![regexp {^\s*(\S+)\s+\d+\s+\d+\s+-?\d+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$pin eq ""} {
    error "ECO: fanout report names $name, which is not a pin"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  incr fanout_buffers [split_fanout [$net getName] $fanout_limit $fanout_split_buffer eco_fanout_${round}_[$net getId]]
}
puts "ECO: $fanout_buffers fanout buffers"

# Legalization of the changed cells
# Unchanged cells are locked, so that only resized and new cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets to route again
# The round routes incrementally: the router keeps the wires of every net that the round left alone. The global
# route's incremental end lays the changed nets again and takes their detailed wires off; any changed net that
# still has wires loses them here. With every net laid again in each round (runs 12 to 17), a round moved the
# worst slacks by 0.1 to 0.25 ns from what its repairs had read, and a round took 35 minutes of detailed routing.
# The clock trunk nets are the exception. Given their wires, the incremental route lays all 28 again and left five
# of them open, with Metal4 and Metal5 minimum-area markers at their pins (run 18's trial on run 17's route, as in
# runs 10 and 11). Without wires, it lays them from their global route with their rule, as the route stage does,
# and they came out whole (same trial: sign-off's routing check passed). So the trunks lose their wires before
# each detailed route of the round. FLOW_ECO_FULL_ROUTE = 1 lays every net again instead.
set full_route [expr {[info exists ::env(FLOW_ECO_FULL_ROUTE)] && $::env(FLOW_ECO_FULL_ROUTE)}]
set changed 0
set changed_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set changed_insts $name 1
    incr changed
  }
}
global_route -end_incremental
proc touched {net} {
  global connections changed_insts
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}
set rerouted 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {$full_route || [touched $net]} {
    incr rerouted
  } else {
    incr kept
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $changed cells new, resized or moved; $rerouted nets to route again, $kept kept"

proc trunk_wires_off {} {
  global block
  set count 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "ECO: $count trunk nets to route again"
}

# Detailed routing
filler_placement $fill_cells
global_connect
set route_arguments [list -output_drc $out/reports/$::env(ECO_OUTPUT)_drc.rpt -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1]
trunk_wires_off
detailed_route {*}$route_arguments
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  filler_placement $fill_cells
  global_connect
  trunk_wires_off
  detailed_route {*}$route_arguments
}
check_antennas -report_file $out/reports/$::env(ECO_OUTPUT)_antennas.txt
if {![design_is_routed]} {
  error "Nets are left unrouted"
}

write_db $out/$::env(ECO_OUTPUT).odb
