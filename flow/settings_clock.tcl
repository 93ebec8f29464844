# Settings of scan stitching, the clock trees and timing repair

# Scan chains
set chain_count 8
set scan_enable_buffer sg13g2_buf_4
set port_buffer sg13g2_buf_4

# Clock trees
set clock_layers Metal4-Metal5
set trunk_buffer sg13g2_buf_16
set tap_count(core_clk) 14
set tap_count(card_clk) 8
set pin_clearance 30
set repeater_spacing 1000
set clock_gate_master sg13g2_slgcp_1
# A clock gate whose registers stand in groups more than gate_clone_gap um apart gets a copy for each group of at
# least gate_clone_least registers. After that, a gate's loads are joined into groups in which each has another
# within gate_clone_link um, and every group but the largest gets a copy (flow/cts.tcl). The leaf clusters are
# sink_cluster_diameter across; a register farther than twice that from all of its gate's others stood alone on a
# long leaf wire in runs 21 and 22.
set gate_clone_gap 250
set gate_clone_least 4
set gate_clone_link 200
set tree_buffers {sg13g2_buf_8 sg13g2_buf_16}
set tap_tree_root sg13g2_buf_8
set tree_split_buffer sg13g2_buf_8
set fanout_split_buffer sg13g2_buf_4
set sink_cluster_size 8
set sink_cluster_diameter 100
set sink_outlier_distance 200
set tree_buffer_distance 200
# Distance from a macro block at which a tree buffer that stood inside it is placed
set tree_block_margin 10
# Run 11 left three RAM inputs 0.011 ns short of hold at sign-off with a margin of 0.05 ns.
set hold_margin 0.08
set axi_input_delay 3.0
set axi_output_delay 3.4
set balance_buffer sg13g2_buf_4
set balance_step 0.12
set balance_macro_step 0.3
set balance_rounds 6
set balance_most 4
set macro_clock_lead 0.15
# The ECO reads the SRAM clock pins' lead over the latest register on the extraction. A buffer four on an SRAM clock
# pin adds 0.12 to 0.13 ns at the slow corner (run 13).
set eco_lead_limit 0.3
set eco_lead_aim 0.2
set eco_lead_step 0.125

# Routing
set route_adjustment {Metal2 0.25 Metal3 0.35 Metal4 0.1 Metal5 0.1}
set antenna_cell sg13g2_antennanp
set antenna_master sg13g2_antennanp
set antenna_margin 30
set antenna_rounds 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64
set route_seed 42
set rcx_rules $platform/IHP_rcx_patterns.rules
