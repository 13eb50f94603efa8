# FILES
set design       tromso_uih
set build_dir    $::env(FLOW_BUILD)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
set abstract_dir $::env(FLOW_ABSTRACT)
set netlist      $build_dir/synth/tromso_uih.v
set sdc_file     constraints/tromso_uih_func.sdc
set shift_sdc_file constraints/tromso_uih_shift.sdc

# LIBRARIES
# The partition stands as its abstract: a LEF and the slow-corner timing view of its placed database.
set tech_lef   $platform_dir/lef/sg13g2_tech.lef
set cell_lefs  [list $platform_dir/lef/sg13g2_stdcell.lef]
set partition  remote_pair
set macro_names {RM_IHPSG13_1P_512x64_c2_bm_bist}
set macro_lefs [concat [lmap name $macro_names { string cat $sram_dir/lef/$name.lef }] \
    $abstract_dir/$partition.lef]
set liberty_files [concat $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    [lmap name $macro_names { string cat $sram_dir/lib/${name}_slow_1p08V_125C.lib }] \
    $abstract_dir/${partition}_slow.lib]
set rc_script  $platform_dir/setRC.tcl
set dont_use   {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# FLOORPLAN
set site               CoreSite
set target_utilization 0.56
set cell_growth        1.134      ;# clock tree, the gated subtrees and repairs: 13.5% measured from scan netlist to global route with the clock gates of release 3.1 (runs r53 to r55), less the spine's rounding up to whole rows
set aspect_limits      {1.0 1.6}
set core_margin        {4.8 3.78}   ;# x, y: ten sites and one row
set edge_margin        16.0         ;# west and east, die edge to partition; 17.0 up to release 2.1, which leaves 55.8% at 7.14 ns (run r44)
set south_edge_margin  12.0         ;# die edge to the south partitions, before gcell alignment
set centre_channel     25.0
set partition_halo     2.5          ;# wells of the top's rows stay 1.8 um from the partitions' wells
set sram_halo          20.0
set sram_field_least   58.0         ;# spine left below the result SRAM's halo
set gcell_size         7.2          ;# the router's grid, 15 Metal2 pitches
set gcell_edge_max     2.0          ;# south partitions' top edge above a gcell boundary
set signal_layers      {Metal1 TopMetal1}
set side_pin_layers    {Metal3 Metal5}
set south_pin_layers   {Metal2 Metal4}
set apb_centre_width   60.0         ;# south pin span centred on the channel
set apb_flank_width    40.0         ;# read-back pins at each end of the south edge
set track_pitch        {x 0.48 y 0.42}

# SPARE CELLS
# One group to a grid tile of this pitch (x, y in um) over the free rows, for about 1% of the cell
# area. Only the spine has free rows, and its 272 um take two rows of tiles.
set spare_pitch        {300.0 136.0}
set spare_share        0.010        ;# spare groups against the scan netlist's cell area, 20 groups measured

# POWER GRID
set rail_width         0.44
set topmetal1_width    2.4
set topmetal1_spacing  1.64
set topmetal1_pitch    75.0         ;# largest pitch; the floorplan shortens it to fit the margins
set topmetal2_width    6.0
set topmetal2_pitch    60.0
set sram_metal5_width  2.0
set sram_metal5_pitch  20.0

# SCAN
# Flops of the 2-flop synchronizers stay plain, and no chain may end on a first stage.
set synchronizer_flops {*sync*.stage1* *sync*.stage2*}
set synchronizer_first {*sync*.stage1*}
set scan_chains {
    clk_core {24 25 26 27 28 29}
    clk_apb  {30}
}
set scan_buffer sg13g2_buf_8

# PLACEMENT
set place_density       0.66
set place_timing_driven 1
set place_seed          1

# RESETS
# Repeaters on the raw reset wires, put in at the clock tree stage. By the placement estimate a
# buf_16 every 800 um gave the least delay to the east partitions at the slow corner, about 0.33 ns
# a span. Spans of 600 and 700 um gave the same, 1000 um 0.07 ns more and buf_8 every 600 um 0.2 ns
# more.
set reset_ports           {rst_core_n rst_rx_n rst_apb_n}
set reset_repeater        sg13g2_buf_16
set reset_span            800.0          ;# um between repeaters on the spine
set reset_branch_repeater sg13g2_buf_8   ;# at the spine's edge, one for each partition pin
# scan_mode is static in each mode, so repair leaves its wire alone, and it runs the spine to the
# four partitions and the top's clock and reset bypass muxes as the resets do. Left to placement, a
# buf_1 drove it with 2.69 ns of slew against 2.51 ns (run r57). It gets the same repeaters.
set spine_static_ports    {scan_mode}

# TIMING REPAIR
# The result SRAM asks up to 0.34 ns of hold at the fast corner, as in the partition.
set hold_margin        0.1
set setup_margin       0.0

# ROUTING
# The side margins and the channel carry the read-back, ingress and APB request wires upright on
# Metal2 and Metal4 beside the TopMetal1 straps. Metal2 at 0.3 and Metal4 at 0.15 left them a few
# tracks short, and Metal3 at 0.2 the spine (runs r14 to r18). The spine's east-west wires run on
# Metal3 and Metal5, and its lowest gcell row, which the south partitions' edge and pins share, was
# still one track over at 0.15 on both (runs r24 and r26); at 0.1 the route ends with no overflow.
set route_adjustments {Metal2 0.2 Metal3 0.1 Metal4 0.05 Metal5 0.1 TopMetal1 0.15}
set antenna_cell       sg13g2_antennanp
set antenna_margin     10           ;# percent under the LEF's ratios

# FILL
set filler_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
