# floorplan
set core_width 155.628
set core_height 233.55
set core_margin 2.16
set target_utilization 0.50

# The outline is fixed at RTL freeze for 50 % of the frozen design. A placed layout still lacks the clock
# trees and hold buffers, which add about 2 % of the core after placement, so it may lie up to 2.5 % below
# the target and 0.5 % above it.
set utilization_below 0.025
set utilization_above 0.005
set macro_halo 1.08
set bank_channel 24.0
set west_strip 16.4
set east_strip 20.1
set return_buffer_gap 44.0

# routing
set signal_layers M2-M7
set reserved_layer M7
set reserved_track_period 3

# routing
set clock_layers M4-M7
set layer_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# power grid
set strap_width 1.6
set strap_pitch 10.752
set strap_offset 2.752
set mesh_strap_width 0.12
set mesh_strap_pitch 11.34
set mesh_strap_offset 2.295
set macro_strap_width 0.12
set macro_strap_pitch 2.304
set macro_strap_offset 1.072
set macro_m8_pitch 5.4

# placement
set place_density 0.60

# spare cells
set spare_mix {
    tielo TIELOx1_ASAP7_75t_R 2
    tiehi TIEHIx1_ASAP7_75t_R 1
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2 NOR2x1_ASAP7_75t_R 2
    inv INVx1_ASAP7_75t_R 2
    aoi21 AOI21x1_ASAP7_75t_R 1
    oai21 OAI21x1_ASAP7_75t_R 1
    aoi22 AOI22x1_ASAP7_75t_R 1
    oai22 OAI22x1_ASAP7_75t_R 1
    buffer BUFx3_ASAP7_75t_R 1
    scanflop SDFHx1_ASAP7_75t_R 1
    flop DFFHQNx1_ASAP7_75t_R 1
    resetflop DFFASRHQNx1_ASAP7_75t_R 1
}
set spare_low_ties 2
set spare_strips {west buffers centre bankwest channel bankeast east}
set spare_half_width 13.0
set spare_row_pitch 22.0
set spare_reach 25.0

# clock trees
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 40
set clock_insertion_target 250.0
set macro_clock_lead 30.0
set hold_margin 10
set eco_hold_margin 5
set thread_count 4

# metal-only ECO
# A metal-only change is priced by its masks, so its nets keep to these layers. Every cell pin is on M1,
# so V1 and M2 change with any change.
set eco_bottom_layer M2
set eco_top_layer M3
