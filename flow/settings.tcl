# Flow settings

# Design
set top gambrel_jf
set build_dir build
set netlist $build_dir/synth/$top.v
if {[info exists ::env(FLOW_NETLIST)]} {
    set netlist $::env(FLOW_NETLIST)
}

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor {R L SL} {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_lefs [list $lef_dir/fakeregfile_128x64.lef]
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

# Liberty by corner
# The register file has a typical view only, so every corner reads the same file.
foreach {corner tag} {slow SS typical TT fast FF} {
    set lib_files($corner) {}
    foreach vt {RVT LVT SLVT} {
        foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                          OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                          SEQ_${vt}_${tag}_nldm_220123.lib] {
            lappend lib_files($corner) $lib_dir/asap7sc7p5t_$name
        }
    }
    lappend lib_files($corner) $lib_dir/fakeregfile_128x64.lib
}

# Layers
# Signals stay on M1 to M7. M8 and M9 carry the chip's supply mesh only.
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set max_clock_layer M7
set pin_layer_vertical M3
set pin_layer_horizontal M4

# Register file clock pins
# Each pin aims at this offset in ps from the earliest register that launches into its port, and must
# land within the band at each corner. Each band is wider than one level of the clock tree there.
set file_clock_aim {slow -10 fast -5}
set file_clock_band {slow {-55 10} fast {-35 10}}

# Core M5 straps
# The power grid draws them, and the floorplan keeps the notch's pins out of their shadow.
# VSS and VDD alternate every half pitch.
set m5_strap_width 0.216
set m5_strap_pitch 10.8
set m5_strap_offset 2.7

# Read Liberty for one or more corners
proc read_corner_libraries {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        foreach lib $::lib_files($corner) {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

# Give wires their resistance
# The kit's RC table leaves M8 and M9 without resistance, which stops grid analysis, so they take the extraction rules' values.
proc set_layer_resistance {} {
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Make the routing tracks
# M2 has seven tracks in each 0.27 um row, on the offsets of the cells' pins.
proc make_routing_tracks {} {
    foreach {layer x_offset x_pitch y_offset y_pitch} {
        M1 0.009 0.036 0.009 0.036
        M3 0.009 0.036 0.009 0.036
        M4 0.009 0.036 0.012 0.048
        M5 0.012 0.048 0.012 0.048
        M6 0.012 0.048 0.016 0.064
        M7 0.016 0.064 0.016 0.064
        M8 0.116 0.080 0.116 0.080
        M9 0.116 0.080 0.116 0.080
    } {
        make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
    }
    foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
        make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
    }
}
