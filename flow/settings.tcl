# ---------------------------------------------------------------------------
# settings.tcl : layout settings by stage
# ---------------------------------------------------------------------------

# ---- floorplan ------------------------------------------------------------

# 956 rows (258.12 um) put the M4 pins of the R0 macros in the south row and of
# the MX macros in the north row on track. The 2.16 um margin is a whole number
# of sites, rows and M4 pitches, so core and die share one grid.
set core_margin            2.16
set core_rows              956
set core_sites             9540
set site_name              asap7sc7p5t

set utilization_target     56.0
set utilization_tolerance  6.0
set pin_channel            5.0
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
set macro_strap_width      0.12
set macro_strap_pitch      4.0

# The default cut pitch of the V6 and V8 arrays is below the spacing of the
# kit's rule deck, so the grid's via stacks take a wider one.
set grid_cut_pitch         0.114

# ---- placement ------------------------------------------------------------

set place_density          0.60
set setup_margin           0.0
set max_fanout             24
set slvt_share_max         32.0
set signal_layers          {M2 M7}
set clock_layers           {M4 M7}
