# DESIGN
set design_name rre
set build_dir build/flow
set threads 8
if {[info exists ::env(FLOW_THREADS)]} { set threads $::env(FLOW_THREADS) }

# KIT
if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# LVT is the base flavor and gives the flops; RVT and SLVT are offered to the mapper.
set vt_flavors {L R SL}
set vt_names {L LVT R RVT SL SLVT}

proc kit_libs {corner} {
    global lib_dir vt_flavors vt_names
    set files {}
    foreach flavor $vt_flavors {
        set vt [dict get $vt_names $flavor]
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        foreach group {AO OA SIMPLE} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

set macro_masters {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_libs $lib_dir/$master.lib
    lappend macro_lefs $lef_dir/$master.lef
}

set slow_libs [concat [kit_libs SS] $macro_libs]
set fast_libs [concat [kit_libs FF] $macro_libs]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor $vt_flavors {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# CELLS
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN to be swapped for SDFH later.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set synth_dont_use [concat $dont_use {SDF* ICG*}]
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_R
set site asap7sc7p5t
set port_buffer BUFx4_ASAP7_75t_L

# SYNTHESIS
set clock_period_ps 909
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set lcu_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set slvt_share_max 0.35

# FLOORPLAN
# The outline is frozen with the RTL, so that a smaller netlist moves no macro or pin. Core sides are
# multiples of 2.16 um, where the row height (0.27) and the M4 pitch (0.048) meet, so that macros flush
# with the north edge put their pins on M4 tracks.
set core_width 336.96
set core_height 198.72
set core_margin 2.16
set column_height 168.0
set column_x0 70.0                     ;# west edge of column A
set channel_width 20.0
set stack_gap 2.16                     ;# between macros stacked in one column (45 M4 pitches, 8 rows)
set keepout_size 30.0
set pin_h_layer M4
set pin_v_layer M5

# SCAN
set scan_masters {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# SPARES
# Every spare cell and tie cell that flow/spares.tcl makes carries this prefix, and nothing else does.
# The scan, floorplan and cell count scripts tell the spares from the logic by it.
set spare_prefix spare_

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set blocked_layers {M1 M2 M3 M4 M5 M6 M7}

# PLACEMENT
set place_density 0.62
