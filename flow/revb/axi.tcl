source flow/load.tcl
source flow/settings_clock.tcl
source flow/settings_route.tcl
source flow/revb/settings.tcl
source flow/revb/legalize.tcl
read_db $revb_dir/pins.odb
source $rc_settings
set ::clock_tree_built 1
read_sdc $revb_func_sdc
set_max_fanout $fanout_limit [current_design]
set_max_transition $repair_max_transition [current_design]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set report [open $revb_dir/reports/axi.txt w]

# Parasitics of revision A's extraction
# The AXI nets kept their wires. The PHY chains are annotated with their revision A wires or none, so their
# paths are not judged here. The placement estimate under the extraction serves the nets that the repair changes
# (flow/eco.tcl says why).
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $reva_dir/final_$corner.spef
}

# AXI port paths at the revision B budgets
proc axi_paths {label} {
  global report axi_revb_margin
  foreach {direction ports} [list inputs [list -from [get_ports axi_*]] outputs [list -to [get_ports axi_*]]] {
    set paths [find_timing_paths {*}$ports -scenes slow -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
    set misses 0
    set short 0
    set total 0.0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < 0} {
        incr misses
        set total [expr {$total + $slack}]
      }
      if {$slack < $axi_revb_margin} {
        incr short
      }
    }
    set line [format "%s, AXI %s: worst %.3f ns over %d endpoints, %d miss (%.3f ns in all), %d within %.2f ns" $label \
      $direction [get_property [lindex $paths 0] slack] [llength $paths] $misses $total $short $axi_revb_margin]
    puts $report $line
    puts $line
  }
  return [expr {$misses + $short}]
}
set short [axi_paths "revision A layout"]

# Repair
# Only the AXI port paths are repaired. In this session the paths between registers and macros are false, so
# that repair_timing leaves the core's own paths as revision A left them, and the delays carry the margin.
if {$short} {
  set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
  set_false_path -from [concat [all_registers] $macros] -to [concat [all_registers] $macros]
  set axi_arrival [at_mean_arrival core_clk]
  set_input_delay {*}$axi_arrival -max [expr {$axi_revb_input_delay + $axi_revb_margin}] $axi_inputs
  set_output_delay {*}$axi_arrival -max [expr {$axi_revb_output_delay + $axi_revb_margin}] $axi_outputs
  global_route -start_incremental
  set places [cell_places]
  repair_timing -setup -setup_margin 0 -skip_buffer_removal
  with_unchanged_locked $places detailed_placement
  global_route -end_incremental
  set_input_delay {*}$axi_arrival -max $axi_revb_input_delay $axi_inputs
  set_output_delay {*}$axi_arrival -max $axi_revb_output_delay $axi_outputs
  estimate_parasitics -global_routing
  axi_paths "after repair, estimated"
}
close $report

write_db $revb_dir/axi.odb
