# Top-level settings

# Views and cells
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist}
set blocks {hduc_antenna}
set dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_nor3_1 sg13g2_nor4_1 sg13g2_mux4_1
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set mode func

# Synthesis
# Scan flops come from the flop swap after the floorplan, not from synthesis.
set synthesis_dont_use {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set resets {core_rst_n ring_rst_n}

# Floorplan
# The outline is four partitions and three channels wide, at about 2.5 to 1.
set die_size {3639.36 1481.76}
set core_margin 10.08
set core_margin_y 11.34
set channel 10.0
set site CoreSite

# Macros
set partition_pattern u_ant*
set table_ram RM_IHPSG13_1P_256x32_c2_bm_bist
set partition_halo {10.0 10.0 10.0 5.0}
set macro_halo {10.0 20.0}
set table_depth 10.0

# Pins
set pin_layer Metal4
set side_pin_layer Metal3
set north_order [file join [file dirname [info script]] hduc_top.north_pins]
set west_ports {ring_clk ring_rst_n ring_in_data[*] ring_in_valid test_mode scan_en scan_in[*]}
set east_ports {ring_out_data[*] ring_out_valid scan_out[*]}

# Power grid
set rail_width 0.44
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 8.0
set top_strap_width 2.2
set top_strap_pitch 75.6

# Scan
set scan_groups {core_clk {16 17 18} ring_clk {19}}
set scan_flow east
set synchronizer_pattern {*first*}

# Placement
set place_density 0.45
set clock_gate_cell sg13g2_slgcp_1

# Routing
set signal_layers Metal2-Metal5
set top_signal_layer Metal5

# Clock tree
# The SRAM branch leads the registers' mean arrival by at least this much at the slow corner.
set cts_cluster_size 8
set sram_clock_pin A_CLK
set sram_clock_lead 0.8
set sram_branch_buffer sg13g2_buf_4
set setup_margin 0.05
set hold_margin 0.08

# Routing and finishing
# Global routing keeps part of each layer's capacity free for the detailed router, most on the crowded lower layers.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}
# The wire estimates carry sign-off's corner scaling. Repair aims further than in the partition, to leave the
# die-wide nets the slack that the kit update's 10% more wire capacitance takes.
set route_setup_margin 0.3
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set fill_cells_pattern sg13g2_fill_*

# Kit update ECO
set banned_cells {sg13g2_nor3_1 sg13g2_nor4_1 sg13g2_mux4_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set eco_replacements {sg13g2_nor3_1 sg13g2_nor3_2 sg13g2_nor4_1 sg13g2_nor4_2
    sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_dlygate4sd2_1 sg13g2_buf_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1}
set eco_setup_margin 0.05
set eco_hold_margin 0.05
