# FILES
set design       remote_pair
set build_dir    $::env(FLOW_BUILD)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
set netlist      $build_dir/synth/remote_pair.v
set sdc_file     constraints/remote_pair_func.sdc
set shift_sdc_file constraints/remote_pair_shift.sdc

# LIBRARIES
set tech_lef   $platform_dir/lef/sg13g2_tech.lef
set cell_lefs  [list $platform_dir/lef/sg13g2_stdcell.lef]
set macro_names {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
set macro_lefs [lmap name $macro_names { string cat $sram_dir/lef/$name.lef }]
set liberty_files [concat $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    [lmap name $macro_names { string cat $sram_dir/lib/${name}_slow_1p08V_125C.lib }]]
set rc_script  $platform_dir/setRC.tcl
set dont_use   {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# FLOORPLAN
set site              CoreSite
set target_utilization 0.56
set cell_growth       1.104      ;# tree and repairs: 12.4% measured from scan netlist to routing with the clock gates of release 3.1 (runs r51 to r53), less a margin so routing lands at or above 56%
set aspect_ratio      1.27
set frozen_core       {}         ;# width and height in um once the outline is frozen, else derived
set core_margin       {4.8 3.78}   ;# x, y: ten sites and one row
set macro_halo        20.0
set macro_channel     40.0
set north_pin_strip   200.0
set signal_layers     {Metal1 Metal5}
set west_pin_layer    Metal3
set north_pin_layers  {Metal2 Metal4}
set track_pitch       {x 0.48 y 0.42}

# SPARE CELLS
# One group to a grid tile of this pitch (x, y in um) over the free rows, for about 1% of the cell
# area. The count follows the outline.
set spare_pitch       {200.0 200.0}
set spare_share       0.014      ;# spare groups against the scan netlist's cell area, 40 groups measured

# POWER GRID
set rail_width        0.44
set topmetal1_width   4.0
set topmetal1_pitch   75.6
set sram_metal5_width 2.0
set sram_metal5_pitch 20.0

# SCAN
# Flops of the 2-flop synchronizers stay plain, and no chain may end on a first stage.
set synchronizer_flops {*sync*.stage1* *sync*.stage2*}
set synchronizer_first {*sync*.stage1*}
set scan_chains {
    clk_core {0 1 2 3}
    clk_rx   {4 5}
}
set scan_buffer sg13g2_buf_8

# PLACEMENT
set place_density       0.66
set place_timing_driven 1
set place_seed          1

# TIMING REPAIR
# The SRAMs ask up to 0.34 ns of hold at the fast corner, and routed wires and sign-off's derates
# move it. With 0.1 ns in hand the peak macro's address kept only 0.021 ns in sign-off, so hold is
# repaired with 0.15 ns in hand everywhere.
set hold_margin       0.15
# The window's gated subtree reaches its flops up to 0.4 ns after the judge stage's free flops, and
# the judge sum from the neighbour flags reads about 0.3 ns slower with the kit's cell Liberty
# revision 0.1.4 than with sign-off's. Setup is repaired with 0.25 ns in hand.
set setup_margin      0.25
# The ingress data may change 2.5 ns ahead of the registers' edge at the slow corner and 1.3 ns at
# the fast one. Each ingress input gets one chain of four delay cells (0.7 ns each, slow) behind its
# port, ahead of the port buffer and the 24 FIFO rows that it fans out to.
set input_padding {{rx0_tdata[*] rx0_tuser[*] rx0_tlast rx0_tvalid rx1_tdata[*] rx1_tuser[*] rx1_tlast rx1_tvalid}
    sg13g2_dlygate4sd3_1 4}

# ROUTING
# Metal2 and Metal3 carry the pin access under the dense rows and get the largest cuts.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell      sg13g2_antennanp
set antenna_margin    10           ;# percent under the LEF's ratios

# FILL
set filler_cells      {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
