# Antenna partition settings

# Views and cells
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set blocks {}
set dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_nor3_1 sg13g2_nor4_1 sg13g2_mux4_1
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set mode func

# Synthesis
# Scan flops come from the flop swap after the floorplan, not from synthesis.
set synthesis_dont_use {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set resets {core_rst_n}

# Floorplan
# The outline is sized for 54% starting utilization of the clock-gated netlist, twelve top straps less one channel wide.
set die_size {897.20 1247.40}
set utilization 54.0
set core_margin 4.8
set core_margin_y 7.56
set channel 10.0
set site CoreSite

# Macros
set coefficient_ram RM_IHPSG13_1P_256x32_c2_bm_bist
set state_ram RM_IHPSG13_1P_64x64_c2_bm_bist
set state_new_pattern *new*
set state_old_pattern *old*
set macro_halo {10.0 20.0}
set interface_depth 120.0
set least_state_gap 100.0

# Pins
set pin_layer Metal4
set pin_side top
set scan_pin_keepout 1.92

# Power grid
set rail_width 0.44
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 8.0
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6

# Scan
set scan_groups {core_clk {0 1 2 3}}
set scan_flow north
set synchronizer_pattern {}

# Placement
set place_density 0.68
set clock_gate_cell sg13g2_slgcp_1

# Bands
# Global placement keeps the interface logic above state RAM new and the engine below it, with the gap beside the RAM for the engine's side of what crosses.
# The wirelength model does not see the RAM, so without the fences logic of both bands lands on either side and its nets go round the RAM.
# The coefficient RAM's address, write data and capture registers sit in the interface band beside its pins.
set band_patterns {
    interface {u_ingress.* u_mixer.* u_fade_sum.* u_regs.* ing_* osc_* cfg_* seq_* underrun_* u_engine.coef_word* u_engine.coef_addr* u_engine.coef_wdata*}
    engine {u_engine.*}
}
set band_widest_net 24
set port_band interface
set macro_bands {*u_coef* interface * engine}
set crossing_buffer sg13g2_buf_4
set gap_strip 100.0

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
# The wire estimates carry sign-off's corner scaling, so repair on the global routes aims only a little past zero.
set route_setup_margin 0.15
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
