# Power grid

source flow/settings.tcl

# Read the floorplan
read_db $build_dir/floorplan/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Size the straps
# The workload draws about 214 mW at TT, 156 mW of it in the register files, whose Liberty charges every clock edge.
# That is near 310 mA a rail at 0.7 V, against a limit of 21 mV (3%) a rail.
# M5 at 0.216 um and M7 every 10.8 um halve the resistance between the rails and the mesh, for about 4% of M5 and 10% of M7.
# The 1.6 um M8 and M9 straps every 8 um put two straps of each rail under every 16 um pad.
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set mesh_width 1.6
set mesh_pitch 8.0

# Build the core grid
# The grid follows the L-shaped core, so the notch stays free of straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset 2.7
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 5.4
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 2.0

# Join the layers
# V6 and V8 arrays get explicit cut pitches, because the generated ones break the kit's via spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Build the macro grid
# The register files bring their supply as horizontal M4 stripes, so vertical M5 straps cross them and reach the core's M6.
# Each file draws about 12 mA, which the core's M6 would carry up to 10 um sideways to an M7 strap.
# M7 straps every 2.09 um over the file take it straight up to the mesh instead.
define_pdn_grid -name memories -macro -cells fakeregfile_128x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid memories -layer M5 -width $m5_strap_width -pitch 2.0 -offset 1.0
add_pdn_stripe -grid memories -layer M7 -width $m7_width -pitch 2.09 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memories -layers {M7 M8}
pdngen

# Count pins in the shadow of an M5 strap
# A strap that ends over a vertical pin within a few tenths of a micron crowds its M3 access.
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set shadowed {}
set reach [expr {round(0.3 * $dbu)}]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $pin_layer_vertical} {
                continue
            }
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                if {[$box xMax] > $x0 - $reach && [$box xMin] < $x1 + $reach && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    lappend shadowed [$bterm getName]
                }
            }
        }
    }
}
puts "power_grid: [llength $shadowed] pins within 0.3 um of an M5 strap [lrange $shadowed 0 9]"

# Place the chip's bumps over the block
# Each rail's bumps stand 40 um apart in x and y, the other rail's offset by half a pitch both ways, each under a 16 um pad.
# That gives a bump about 6 mA at 90 mW, and a pad spans two M9 straps of its rail.
# Sites whose pad would reach into the notch or past the die are left out.
set bump_pitch 40.0
set pad_size 16.0
set site_pitch [expr {$bump_pitch / 2}]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set notch_x [expr {double($x) / $dbu}]
        set notch_y [expr {double($y) / $dbu}]
    }
}
set columns [expr {int(floor(($die_width - $pad_size) / $site_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $pad_size) / $site_pitch)) + 1}]
set x_first [expr {($die_width - ($columns - 1) * $site_pitch) / 2}]
set y_first [expr {($die_height - ($rows - 1) * $site_pitch) / 2}]

# Feed each bump along its pad
# A bump feeds its rail at points 4 um apart along every M9 strap of that rail that runs under the pad.
set point_step 4.0
set half [expr {$pad_size / 2}]
foreach net_name {VDD VSS} parity {0 1} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                                    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
            }
        }
    }
    set points($net_name) {}
    set bumps 0
    for {set column $parity} {$column < $columns} {incr column 2} {
        for {set row $parity} {$row < $rows} {incr row 2} {
            set x [expr {$x_first + $column * $site_pitch}]
            set y [expr {$y_first + $row * $site_pitch}]
            if {$x - $half < $notch_x && $y - $half < $notch_y} {
                continue
            }
            incr bumps
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                if {$x0 < $x - $half || $x1 > $x + $half} {
                    continue
                }
                for {set step 0} {$step < $pad_size / $point_step} {incr step} {
                    set point_y [expr {$y - $half + ($step + 0.5) * $point_step}]
                    if {$point_y > $y0 && $point_y < $y1} {
                        lappend points($net_name) [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2}] $point_y]
                    }
                }
            }
        }
    }
    puts "power_grid: $net_name has $bumps bumps fed at [llength $points($net_name)] points"
    if {$bumps == 0 || [llength $points($net_name)] < 2 * $bumps} {
        error "power_grid: $net_name has bumps with no M9 strap under their pad"
    }
}

# Write the feed points for sign-off
file mkdir $build_dir/power_grid
set sources_file $build_dir/power_grid/power_sources.toml
set stream [open $sources_file w]
puts $stream "# Bump feed points, generated by flow/power_grid.tcl from the power grid's database"
puts $stream "\[power\]"
foreach net_name {VDD VSS} {
    puts $stream "sources.$net_name = \[[join $points($net_name) {, }]\]"
}
close $stream
puts "power_grid: wrote $sources_file"

# Save the grid
write_db $build_dir/power_grid/3_power_grid.odb
write_def $build_dir/power_grid/3_power_grid.def
