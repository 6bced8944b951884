# ---------------------------------------------------------------------------
# settings.tcl   Layout settings for every stage
# ---------------------------------------------------------------------------
# Only plain "set NAME VALUE" lines stand here, because the floorplan check
# reads this file too.

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
set design            beigel_flp
set netlist           build/synth/beigel_flp.v
set sdc               constraints/flow.sdc
set result_dir        build/pnr
set threads           4

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# Technology, cell and pad views are the platform copies that sign-off reads.
set platform_views    platforms/ihp-sg13g2
set sram_views        ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef          sg13g2_tech.lef
set cell_lefs         {sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef}
set macro_masters     {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set slow_libs         {sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_io_slow_1p08V_3p0V_125C.lib}
set slow_macro_suffix _slow_1p08V_125C.lib

# ---------------------------------------------------------------------------
# Floorplan: outline
# ---------------------------------------------------------------------------
# Macros cover 8 x 150,101 + 3 x 49,489 = 1,349,276 um2. The scan stage
# measures 2,634,397 um2 of cells and macros, so the cells cover 1,285,121
# um2 after the swap, and 53% needs a core of 4.971 mm2, 2,229.6 um square.
# Width is 4,645 sites of 0.48 um (2,229.60 um) and height 590 rows of
# 3.78 um (2,230.20 um), which gives 52.98%. Each side adds a bond pad (70),
# the seal ring offset (70), the pad depth (180) and a 35 um ring margin,
# 355 um in all, so the die is 2,940 um square. The pad row is 2,300 um on
# each edge, 28 pad widths, so both east IO pairs stay among the law outputs.
set site              CoreSite
set site_width        0.48
set row_height        3.78
set core_sites        4645
set core_rows         590
set die_size          2940.0
set core_x            355.2
set core_y            355.32
set utilization_target    53.0
set utilization_tolerance 1.5

# ---------------------------------------------------------------------------
# Floorplan: tracks and layers
# ---------------------------------------------------------------------------
set signal_layers     Metal1-Metal5
set clock_layers      Metal2-Metal5
set track_layers      {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x     0.48
set track_pitch_y     0.42

# ---------------------------------------------------------------------------
# Floorplan: pad ring
# ---------------------------------------------------------------------------
# Slots are listed in pin order, counterclockwise from pin 1 at the west end
# of the south edge. Each group is spread at an equal pitch over its span, and
# "-" is an empty slot. On the west and east edges the lower group stands below
# the bank and the upper group in front of it.
set io_offset         140.0
set pad_depth         180.0
set pad_width         80.0
set corner_master     sg13g2_Corner
set bond_master       bondpad_70x70
set filler_masters    {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set supply_masters    {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}

set pads_south {
    core_clk IOVDD IOVSS rst_n trigger test_mode scan_en VDD VSS
    spi_clk spi_cs_n spi_mosi spi_miso IOVDD IOVSS irq busy
}

# The two IO supply pairs split the 18 law outputs into runs of six or
# fewer, one pair beside law_clk, to hold down ground bounce. The three data
# bits they displace stand in front of the bank.
set pads_east_lower {
    law_data[12] law_data[11] law_data[10] law_data[9] law_data[8] law_data[7]
    IOVDD IOVSS law_clk law_data[6] law_data[5] law_data[4] law_data[3]
}
set pads_east_upper {
    law_data[2] IOVDD IOVSS law_data[1] law_data[0] VDD VSS
    law_data[13] law_data[14] law_data[15] law_valid
}

# Twelve slots put the core pairs at one third and two thirds of the edge.
set pads_north {
    IOVSS IOVDD - VSS VDD - - VSS VDD - IOVSS IOVDD
}

set pads_west_upper {
    echo_valid echo_first VDD VSS IOVDD IOVSS
}
set pads_west_lower {
    echo_data[11] echo_data[10] echo_data[9] echo_data[8] echo_data[7] echo_data[6]
    echo_clk echo_data[5] echo_data[4] echo_data[3] echo_data[2] echo_data[1] echo_data[0]
}

# ---------------------------------------------------------------------------
# Floorplan: macros
# ---------------------------------------------------------------------------
# Each bank is two facing pairs of 784.48 x 191.34 strips: 4 x 191.34 + 2 x 80
# (pin channels) + 20 (back-to-back halo) = 945.36 um tall. The pin channels
# are 80 um, not 60, because global routing overflowed at the inner mouth of
# each lower channel, where the read data of two macros leaves the bank.
set macro_halo        20.0
set pin_channel       80.0
set bank_edge_gap     60.0
set profile_gap       20.0
set profile_drop      100.0
set geometry_lift     60.0
set capture_pattern   {u_capture_bank[./]g_macro\[([0-9]+)\][./]u_sram}
set law_pattern       {u_law_bank[./]g_macro\[([0-9]+)\][./]u_sram}
set profile_pattern   {u_profile([01])[./]}
set geometry_pattern  {u_geometry[./]}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# Peak 120 mW at 1.08 V is 111 mA, 22 mA for each of the five VDD pads, over a
# core of 3.77 mm2 (29.5 mA/mm2). Limits at 56% of DCCURRENTDENSITY: 8.4 mA/um
# TopMetal1, 8.96 mA/um TopMetal2, 1.12 mA/um Metal5, 0.56 mA/um Metal1,
# 0.224 mA a Via1 to Via4 cut, 0.784 mA a TopVia1 cut, 5.6 mA a TopVia2 cut.
# The drop budget at the peak is 17.3 mV (1.6%).
#
# Ring: about 11 mA leaves a pad each way. 12 um on both top metals in
# parallel (0.0086 ohm/sq) gives 0.57 ohm over the 800 um to the midpoint
# between pads, 3.2 mV at a linearly falling current, and 0.9 mA/um.
# Mesh: 6 um stripes at a 100.8 um pitch on both top metals, fed from the
# ring on four sides, give 0.086 ohm/sq in parallel and a centre drop of
# J R L^2 / 8 = 1.2 mV. One stripe carries at most 2.9 mA (0.5 mA/um).
# Rails: each Metal1 rail pair serves 7.56 um of rows between stripes 100.8 um
# apart, 22 uA per via stack (one cut is 0.224 mA) and 0.09 mV along the rail.
# SRAMs: 80 pJ an access at 117.5 MHz is 9.4 mW, 8.7 mA a macro, so at least
# 7.8 um of Metal5 and 39 Via4 cuts a net; 6 um straps at a 40 um pitch give
# five straps a net over a 512x64 (30 um) and hundreds of cuts.
# The sum, about 5 mV, leaves the rest of the budget for the pad straps and
# for current that is not uniform.
set ring_width        12.0
set ring_spacing      3.0
set ring_core_offset  4.0
set stripe_width      6.0
set stripe_pitch      100.8
set stripe_offset     20.0
set rail_width        0.44
set sram_strap_width  6.0
set sram_strap_pitch  40.0
set sram_strap_offset 6.0
set sram_strap_spacing 14.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_chains       4
set scan_flop_map     {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set lockup_master     sg13g2_dllrq_1
set tie_high_master   sg13g2_tiehi
set scan_in_port      echo_data
set scan_out_name     scan_out
set scan_enable_port  scan_en
set synchronizer_first {sync[^/]*[./]stage1}
set scan_chain_file   scan_chains.txt

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Each group stands in two abutting rows, left to right: the design's scan
# flop with its reset, a mux and an XOR in the lower row; two NAND, two NOR
# and two inverters, an AND-OR and an OR-AND gate, a buffer and a delay
# cell in the upper row. The tie-low cells at the end of each row hold the
# row's inputs, shared evenly, so that none drives more than the library's
# fanout limit of 8 (10 inputs on two ties, 18 on three). Two rows keep a
# group 34.1 um wide, so that one fits the 40 um left of the macro halo in
# each pad channel. Groups are fixed before global
# placement on a square grid, and more are added until every point of the
# rows that can hold logic is within the planning reach of a group (sampled
# every spare_sample um along each row); the check allows spare_reach.
set spare_row_lower   {dff sg13g2_sdfrbpq_1 mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 tie0 sg13g2_tielo tie1 sg13g2_tielo}
set spare_row_upper   {nand2_a sg13g2_nand2_2 nand2_b sg13g2_nand2_2 nor2_a sg13g2_nor2_2 nor2_b sg13g2_nor2_2 inv_a sg13g2_inv_2 inv_b sg13g2_inv_2 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 buf sg13g2_buf_4 dly sg13g2_dlygate4sd3_1 tie2 sg13g2_tielo tie3 sg13g2_tielo tie4 sg13g2_tielo}
set spare_reach       150.0
set spare_plan_reach  145.0
set spare_sample      5.0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density     0.62
set timing_driven     1
set dont_use          {sg13g2_IOPad* sg13g2_sighold}
set max_fanout        8
set slew_margin       10
set cap_margin        10
set setup_margin      0.0

# Global route capacity taken off each layer for the congestion probe
set route_reductions  {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}
# Extracted capacitance of each pad net in run 006 (pad cell pin shapes,
# bond pad and port), in pF, which the estimates add by hand
set pad_net_load      1.62

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------
# The layout is drawn at three times the width and averaged down.
set picture_width      600
set picture_oversample 3

# ---------------------------------------------------------------------------
# Clock tree trial
# ---------------------------------------------------------------------------
set clock_name        core_clk
set lane_pattern      {u_search[./]g_lane}
set trunk_buffer      sg13g2_buf_16
set trunk_spacing     450.0
set tree_buffers      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_root_buffer  sg13g2_buf_16
set cluster_size      8
set cluster_diameter  60
set insertion_target  3.5
set skew_target       0.6
# Registers of one clock gate that stand more than this gap apart get a copy
# of the gate each, unless a group is smaller than the minimum.
set clock_gate_master sg13g2_slgcp_1
set gate_group_gap    150.0
set gate_group_min    8
