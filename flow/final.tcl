source flow/load.tcl
source flow/settings_clock.tcl
source flow/settings_route.tcl
read_db $out/antennas.odb
source $rc_settings
set_routing_layers -signal $signal_layers -clock $clock_layers

# Layout views
# The database and the DEF are written ahead of extraction, which drops the router's patches.
global_connect
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat $fill_cells $antenna_master] $out/final.v

# Parasitics
# The kit gives one set of extraction rules, which is nominal. The slow corner takes 12% more capacitance and the
# fast corner 12% less, as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/final_typ.spef
file copy -force $out/final_typ.spef $out/final.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/final_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $out/final_fast.spef

# Timing with extracted parasitics
set ::clock_tree_built 1
read_sdc constraints/monal_cqe_func.sdc
foreach corner $corners {
  read_spef -corner $corner $out/final_$corner.spef
}
set stage final
source flow/report.tcl
