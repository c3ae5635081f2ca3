# ---------------------------------------------------------------------------
# settings.tcl : layout settings by stage
# ---------------------------------------------------------------------------

# ---- floorplan ------------------------------------------------------------

# The placed design holds 76,640 um2 of cells, taps and macros, and a 2:1 core
# of 137,750 um2 (972 x 9720 sites) puts that at 56 %. Rows come in steps of
# eight (2.16 um, 45 M4 pitches), so the M4 pins of the R0 macros in the
# south row and of the MX macros in the north row stay on track. The 2.16 um
# margin is a whole number of sites, rows and M4 pitches, so core and die
# share one grid.
set core_margin            2.16
set core_rows              972
set core_sites             9720
set site_name              asap7sc7p5t

set utilization_target     56.0
set utilization_tolerance  6.0
set pin_channel            5.0
set stack_gap              0.48
set corner_pocket          20.0
set macro_halo_x           2.5
set macro_halo_y           2.0
set row_min_width          14.0
set tap_distance           25.0

set pin_layer_horizontal   M4
set pin_layer_vertical     M5

# ---- power grid -----------------------------------------------------------

set rail_strap_width       0.12
set grid_strap_width       1.2
set grid_strap_pitch       10.8
# M8 straps narrower than the 0.64 um that the M6 rule allows a pad across a
# horizontal layer, at half the M9 pitch, so that the M5-to-M8 via stacks keep
# their full height and M8 keeps the metal of 1.2 um straps at 10.8 um.
set grid_m8_width          0.544
set grid_m8_pitch          5.4
set grid_m6_pad_max        0.64
set macro_strap_width      0.12
# The grid's halo round a macro is the placement halo, except where it would
# stop a core M5 strap short of the rails of the row next to the macro. Round
# such a macro the grid stage builds the grid again with a halo of 1.0 um in
# y. With the placement halo of 2.0 um the VDD strap at x 318.06 um stopped
# 0.5 um short of row 808, whose rail end then lay 12.4 um from its nearest
# feed and gave the worst VDD drop of R14.
set grid_macro_halo_near   1.0
# No rail end may lie further from its nearest feed than one strap pitch.
set grid_rail_end_max      $grid_strap_pitch
set macro_strap_pitch      4.0

# The default cut pitch of the V6 and V8 arrays is below the spacing of the
# kit's rule deck, so the grid's via stacks take a wider one.
set grid_cut_pitch         0.114

# ---- placement ------------------------------------------------------------

set place_density          0.60
set port_buffer_cell       BUFx2_ASAP7_75t_R
set setup_margin           0.0
set max_fanout             24
set slvt_share_max         32.0
# Bank stations are held near their banks during global placement (run 13,
# form C). With them the routed skew meets 60 ps and every bus plan segment
# passes (R14).
set station_regions        1
set station_depth          30.0
set signal_layers          {M2 M7}
set clock_layers           {M4 M7}

# ---- clock tree -----------------------------------------------------------

set clock_root_cell        BUFx24_ASAP7_75t_SL
set clock_trunk_cell       BUFx16f_ASAP7_75t_SL
set clock_tree_cells       {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_trunk_layers     {M6 M7}
set clock_trunk_step       125.0
set clock_root_offset      20.0
set clock_max_skew         20.0
set clock_max_slew         70.0
set hold_margin            10.0

# ---- clock tree from the sinks (CLOCK_TREE = sinks) ------------------------

set sinks_trunk_step       240.0
set clock_centre_cell      BUFx24_ASAP7_75t_SL
set clock_wire_resistance  0.0039
set clock_wire_capacitance 0.175
set clock_net_resistance   0.0119
set clock_net_capacitance  0.176
set clock_sram_weight      50
set clock_branch_cell      BUFx24_ASAP7_75t_SL
set clock_tap_cell         BUFx24_ASAP7_75t_SL
set clock_tap_weight_max   1200
set clock_tap_box_max      70.0
set clock_drive_leaves_max 8
set clock_leaf_weight_max  24
set clock_leaf_box_max     20.0
set clock_gate_cells       {ICGx1_ASAP7_75t_SL 4 ICGx4_ASAP7_75t_SL 12 ICGx8DC_ASAP7_75t_SL 1e9}
set clock_drive_cells      {BUFx4_ASAP7_75t_SL 8 BUFx8_ASAP7_75t_SL 16 BUFx12f_ASAP7_75t_SL 40 BUFx16f_ASAP7_75t_SL 1e9}
set clock_leaf_cells       {BUFx4_ASAP7_75t_SL 8 BUFx8_ASAP7_75t_SL 16 BUFx12f_ASAP7_75t_SL 40 BUFx16f_ASAP7_75t_SL 1e9}
set clock_branches         8
set clock_centre_halves    0
set clock_tap_fanout_max   8
set clock_gate_leaves_max  12
set clock_small_gate_leaves 4
set clock_centre_gate_leaves 1e9
set clock_sram_driver_each 0
set clock_drive_gates_max  8
set clock_gate_sizes       [lmap size {1 2 3 4 5 5p33DC 6p67DC 8DC} { format ICGx%s_ASAP7_75t_SL $size }]
set clock_drive_sizes      [lmap size {2 3 4 5 6f 8 10 12f 16f 24} { format BUFx%s_ASAP7_75t_SL $size }]
set clock_tap_sizes        [lmap size {8 10 12f 16f 24} { format BUFx%s_ASAP7_75t_SL $size }]
set clock_leaf_sizes       [lmap size {3 4 5 6f 8 10 12f 16f 24} { format BUFx%s_ASAP7_75t_SL $size }]
set clock_balance_slew_max 65.0
set clock_balance_quantile 0.99
set clock_balance_margin   6.0
set clock_pad_early       15.0
# After routing, the levels below the taps are sized again on the extraction
# into a window of arrival at SS (flow/clock_balance.tcl).
set clock_balance_late     362.0
set clock_balance_window   52.0
set clock_balance_rounds   3

# ---- routing --------------------------------------------------------------

set route_layer_adjustment 0.25
set route_hold_margin      20.0
set eco_hold_margin        10.0
set eco_setup_margin       10.0
set eco_rounds             4
