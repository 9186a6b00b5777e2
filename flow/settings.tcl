# Flow settings for lopburi_bank, read by every stage and by the floorplan check

set design lopburi_bank
set build_dir build/$design
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set report_dir $build_dir/reports

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeram7_256x32}
set site asap7sc7p5t

# Liberty by corner (SS is the kit's WC corner, FF its BC corner)
proc cell_libs {corner flavours} {
  global lib_dir
  set files {}
  foreach flavour $flavours {
    foreach family {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_2*.lib.gz]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  return $files
}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
}

# Timing views and wire parasitics for the OpenROAD stages; the macros have one typical view for every corner
proc read_timing_libraries {corner} {
  global platform_dir macro_libs
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat [cell_libs $corner {LVT SLVT}] $macro_libs] {
    read_liberty $lib
  }
}

# Both sign-off corners in one session, from the clock tree on: setup is repaired at SS and hold at FF
proc read_corner_libraries {} {
  global platform_dir macro_libs
  source $platform_dir/liberty_suppressions.tcl
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [concat [cell_libs $corner {LVT SLVT}] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # The kit gives M8 and M9 no resistance, which stops the power grid analysis. These are its extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Functional constraints as the flow uses them
# The flow leaves scan_en free and times it from both clocks, so that repair buffers its net and later hold repair
# sees the shift paths. Sign-off holds it by case analysis in each mode. Once the tree is built, its arrival counts
# from the tree's mean latency like the other inputs, or every scan flop would show a false hold miss of the
# full insertion delay.
proc read_flow_constraints {} {
  global design
  read_sdc constraints/$design.func.sdc
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 {*}[at_mean_arrival clk] [get_ports scan_en]
  set_input_delay 0 {*}[at_mean_arrival pclk] -add_delay [get_ports scan_en]
}

# Synthesis
# Only LVT is offered to ABC. Given SLVT as well it maps every gate to the fastest flavour, which leaves no
# budget under the 32% cap and fills the XOR trees with SLVT cells that the late kit update bans. Repair gets SLVT.
set synth_flavour LVT
set synth_delay_ps 909
# ABC's default script spends six minutes a decode lane in SAT sweeping (fraig, scorr) and gains 5 ps there.
set abc_script {+strash;dc2;&get,-n;&dch,-f;&nf,{D};&put;buffer;upsize,{D};dnsize,{D};stime,-p}
set synth_units {lopburi_request lopburi_column lopburi_decode lopburi_decode_lane lopburi_erasure_map lopburi_regs
  lopburi_apb lopburi_response}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*}

# Floorplan
set utilisation 0.48
set aspect_ratio 5.0
set core_margin 1.08
# Outline fixed at RTL freeze (see the specification's Floorplan section)
set frozen_outline {die {0 0 523.80 104.76} core {1.08 1.08 522.72 103.68}}
# Share of the free height below the macro row (DQ, data pipeline, correction and response flops)
set south_band_share 0.5
# Column order from west to east by g_column index: data positions 4..11, check 0 1, decode block, check 2 3, data 12..19
set west_columns {4 5 6 7 8 9 10 11 0 1}
set east_columns {2 3 12 13 14 15 16 17 18 19}
set data_master fakeram_256x64
set tag_master fakeram7_64x256
set map_master fakeram7_256x32
# Room beside each macro pin edge, shared by the two macros of a facing pair, for the hold buffers of about 75
# inputs. The channel and the gap between pairs keep both macros' pins on the M5 tracks.
set pin_channel 4.92
set back_gap 0.04
set west_logic_width 14.0
set request_gap 12.0
# The decode block is sized for the lanes at 65% and gets no fence: the far end of the mark loop, the map control's
# view register, lies outside the decode unit, and repair and clock buffers would join no fence group.
set decode_density 0.65
set decode_unit lopburi_decode_lane
set macro_halo {0.54 0.54}
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
# The M5 straps take the rails up to the M8 and M9 mesh. Their pair pitch also spaces the pin channels, whose short
# rows need a pair of their own.
set strap_width_m5 0.12
set strap_spacing_m5 0.072
set strap_pitch_m5 4.8
# M8 straps are at the widest the kit allows.
set strap_width_m8 2.0
set strap_pitch_m8 5.4
set strap_width_m9 1.2
set strap_pitch_m9 4.8
set strap_spacing 0.4
set cut_pitch 0.114
# Two cuts a layer along the M5 strap from M5 to M8, so that each M6 and M7 pad stays below a quarter micron
set stack_cut_pitch 0.08
set stack_cut_rows 2

# Scan
set scan_chains 24
set scan_chain_limit 600
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
  DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
  DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}
set synchroniser_first_stage {*sync_stage1*}

# Placement and repair
# Repair takes no SLVT XOR or XNOR, which the late kit update bans, so that first closure already holds without them.
set place_density 0.60
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* XOR2x*_ASAP7_75t_SL XNOR2x*_ASAP7_75t_SL}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M1 M2 M5 M8 M9}
