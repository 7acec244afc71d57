# ==============================================================================
# settings.tcl
# Layout settings of Aswan-CQC by stage
# ==============================================================================

set flow(top)                aswan_cqc
set flow(threads)            8
set flow(seed)               17

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

set flow(platform)           $::env(FLOW_HOME)/platforms/asap7
set flow(site)               asap7sc7p5t
set flow(row_height)         0.270
set flow(site_width)         0.054
set flow(vt_libs)            {RVT LVT SLVT}
set flow(vt_lefs)            {R L SL}
set flow(macro_masters)      {fakeram7_64x28 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46 fakeram7_64x256}
set flow(dont_use)           {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set flow(tap_master)         TAPCELL_ASAP7_75t_R
set flow(tie_cells)          {TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Die width and height in um, fixed at RTL freeze from the outline that the
# frozen netlist gave at the target utilization and aspect ratio. When both
# are 0 the outline is sized from the netlist again.
set flow(die_width)          213.192
set flow(die_height)         177.660
set flow(aspect)             1.2
set flow(utilization)        0.53
set flow(core_margin)        1.08

# North-east corner reserved for the process and voltage monitor
set flow(keepout_size)       25.0
set flow(keepout_halo)       1.0
set flow(keepout_layers)     {M1 M2 M3 M4 M5 M6 M7}

# Macros
set flow(macro_halo_x)       1.5
set flow(macro_halo_y)       1.08
set flow(data_row_y)         18.0
set flow(data_channel)       20.0
set flow(channel_edge)       1.0
set flow(north_row_margin)   2.16
set flow(north_row_channel)  7.0
set flow(north_row_x)        24.0
set flow(tag_gap)            2.16
set flow(legal_orients)      {R0 MY MX R180}

# Pins
set flow(pin_layers_hor)     {M4 M6}
set flow(pin_layers_ver)     {M5 M7}
set flow(pin_corner_gap)     3.0
set flow(pins_west)          {cpl_* db_*}
set flow(pins_south)         {axi_* cs_*}
set flow(pins_east)          {ev_* apb_* pclk presetn scan_* test_mode}
set flow(pins_north)         {clk rst_n}
set flow(pins_north_span)    12.0

# Taps
set flow(tap_distance)       25.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set flow(rail_width)         0.018
set flow(m5_width)           0.120
set flow(m5_spacing)         0.072
set flow(m5_pitch)           4.32
set flow(m6_width)           0.288
set flow(m6_spacing)         0.096
set flow(m6_pitch)           8.64
set flow(m7_width)           0.544
set flow(m7_spacing)         0.160
set flow(m7_pitch)           5.40
set flow(mesh_width)         2.00
set flow(bump_pitch)         50.0
set flow(mesh_pitch)         [expr {$flow(bump_pitch) / 8}]
set flow(bump_offset_x)      12.0
set flow(bump_offset_y)      14.0
set flow(bump_first_net)     VSS
set flow(bump_pad)           16.0
set flow(edge_inset)         1.6
set flow(edge_clearance)     3.0
set flow(edge_step)          0.4
set flow(macro_grid_halo)    0.5
set flow(dense_macro_masters) {fakeram7_64x28 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46}
set flow(macro_m5_pitch)     1.08
set flow(macro_m6_pitch)     1.08
set flow(m67_cut_pitch)      0.078
set flow(m89_cut_pitch)      0.114
set flow(m8_rc)              {8.4e-3 0.0}
set flow(m9_rc)              {8.9e-3 0.0}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set flow(signal_layers)      M2-M7
set flow(clock_layers)       M4-M7
set flow(supply_layers)      {M8 M9}
set flow(route_iterations)   50

# Share of each layer's tracks held back from global routing
set flow(route_adjustment)   {M2 0.25 M3 0.25 M4 0.2 M5 0.2 M6 0.1 M7 0.1}

# Strip in um either side of a macro's pins where its pin layer keeps all
# its tracks
set flow(macro_pin_layer)    M4
set flow(pin_strip)          2.0

set flow(route_bottom)       M2
set flow(route_top)          M7
set flow(port_buffer)        BUFx2_ASAP7_75t_R
set flow(fill_cells)         {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set flow(rc_rules)           rcx_patterns.rules

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set flow(scan_chains)        16
set flow(scan_chain_clocks)  {clk 15 pclk 1}
# 17,282 flops over 15 clk chains; the specification derives 1,153 from the
# netlist, where the first plan's 900 came from an estimate of 13,500 flops.
set flow(scan_chain_limit)   1153
set flow(scan_twins)         {DFFHQN SDFH DFFLQN SDFL}
set flow(scan_enable)        scan_en
set flow(mode_ports)         {scan_en test_mode}
set flow(scan_in)            scan_in
set flow(scan_out)           scan_out
set flow(scan_band)          10.0
set flow(sync_first_stage)   {*first_stage*}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set flow(place_density)      0.62
set flow(setup_margin)       0.0
set flow(max_util_repair)    75

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Hold is repaired at both corners in one session from the tree on.
set flow(corners)            {ss ff}
set flow(hold_margin)        10.0

# Unit gates in a row this far under the clk port, at this pitch in um
set flow(unit_gates)         u_gate_*.u_icg
set flow(unit_gate_clock)    clk
set flow(unit_gate_depth)    4.0
set flow(unit_gate_pitch)    2.16

set flow(clock_root_buffer)  BUFx12f_ASAP7_75t_L
set flow(clock_buffers)      {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set flow(clock_leaf_buffer)  BUFx4f_ASAP7_75t_L
set flow(clock_macro_buffer) BUFx8_ASAP7_75t_L

# Each macro's clock chain from the root buffer starts with this many
# buffers, and its length is then set so that the macro is clocked this long
# after the mean of the registers on its clock net (ps).
set flow(macro_stage_buffer) BUFx4f_ASAP7_75t_L
set flow(macro_clock_stages) 8
set flow(macro_clock_offset) 0.0
set flow(clock_late_margin)  20.0

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# The hold reserve covers the nets that the ECO routes again, which read up
# to 2 ps faster at sign-off (r30 at 5 ps: +6.2 ps estimated, +4.4 ps at
# sign-off on cpl_rx_cqe[160]), and keeps 6 ps at FF for the chip's timing.
set flow(eco_hold_margin)    8.0

# Names that sign-off may give each corner's SPEF
set flow(signoff_corners)    {ss {SS ss slow} ff {FF ff fast}}
