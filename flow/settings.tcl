# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256}
set slow_libs {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
set fast_libs {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend fast_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]
  }
}
foreach master $macro_masters {
  lappend slow_libs $platform_dir/lib/NLDM/$master.lib
  lappend fast_libs $platform_dir/lib/NLDM/$master.lib
}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# floorplan
set utilization 0.52
set aspect 0.5
# outline frozen at the RTL freeze from the netlist of release 1.0 at 52%:
# 523 rows by 5,230 sites, a 286.74 x 145.53 um die
set core_rows 523
set core_sites 5230
set core_margin 2.16
set signal_layers {M2 M7}
set supply_layers {M8 M9}

# macros
set macro_sides {
  line_bank0 north_west R0
  line_bank1 north_west MY
  line_bank2 north_east R0
  line_bank3 north_east MY
  cp_store0 north R0
  cp_store1 north MY
  fmv_bank* south R0
  fref_bank* south MY
}
set macro_halo 1.08
set edge_strip 10.8
set channel_depth 2.16

# pins
set pin_layer_vertical M5
set pin_layer_horizontal M6
set pin_spacing_tracks 2
set pin_sides {
  ci_* north M5
  axi_* north M5
  core_clk north M5
  cfg_clk north M5
  core_rst_n north M5
  cfg_rst_n north M5
  fo_* south M5
  scan_* south M5
  byp_in_* west M6
  byp_clk west M6
  byp_rst_n west M6
  byp_out_* east M6
}

# power grid
set rail_width 0.018
set rail_strap_width 0.12
set rail_strap_pitch 2.16
set mesh_width 1.6
set mesh_pitch 10.8
set bump_strap_pitch 10.8
set bump_strap_width 1.92
set stack_rows 5
set macro_strap_width 0.216
set macro_strap_pitch 1.08
set tap_distance 25

# scan
set scan_chains 16
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_flops {*stage1_q* *stage2_q*}
set scan_en_fanout 24

# placement
set place_density 0.62
set bypass_column_width 5.4
set bypass_column_at {0.25 0.5 0.75}
set place_seed 1
set CORNER_ROLE slow
set utilization_tolerance 0.005
set placed_utilization_limit 0.70

# spare cells for metal-only ECOs
# The mix follows the functions of functional ECO 1 by count, with x1 twins of the
# 2-input gates, since the xp cells are kept from every other step.
set spare_mix {
  AO32x1_ASAP7_75t_L 2
  OA332x1_ASAP7_75t_L 1
  AND2x2_ASAP7_75t_L 1
  OR2x2_ASAP7_75t_L 1
  AO21x1_ASAP7_75t_L 1
  OA21x2_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 1
  NOR2x1_ASAP7_75t_L 1
  INVx1_ASAP7_75t_L 2
  BUFx2_ASAP7_75t_L 2
  BUFx4_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 1
  TIEHIx1_ASAP7_75t_L 1
  TIELOx1_ASAP7_75t_L 1
}
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_reach 30
set spare_pitch 24
set spare_control_pitch 12
set spare_area_share 0.015
# control units: registers that name the unit, less its data buses
set spare_control_units {
  intake u_intake.* u_intake.in_data*
  axi_registers u_axi_regs.* {}
  core_status u_core_status.* {}
  builder_control u_builder.* {u_builder.u_* u_builder.cu*}
  writeback_control u_writeback.* {u_writeback.u_* u_writeback.slot_mv* u_writeback.slot_field*}
}

# clock tree
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}
set clock_trunk_layers {M6 M7}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_slew 48
set clock_max_skew 45
set macro_clock_chain {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_clock_long_chain {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_clock_long_distance 80
set macro_clock_levels_ahead 3
set balance_buffer BUFx4_ASAP7_75t_L
set balance_step 20

# timing repair
set hold_margin 10
set scan_in_hold_pad 10
# Setup is repaired to the +40 ps that the block keeps at SS. At a margin of 0 a
# run with copied clock gates ended at +38.8 ps in sign-off.
set setup_margin 40

# routing
set eco_rounds 3
set eco_data_slew 81
# Hold repair pads only the ends that miss its margin, so they sit at the margin
# and lose a few ps when their wires are routed again; a round that leaves the
# extracted hold under this floor is followed by another.
set eco_hold_floor 9.5
set filler_cells {}
foreach vt {L SL} {
  foreach master {FILLERxp5 FILLER} {
    lappend filler_cells ${master}_ASAP7_75t_$vt
  }
}
