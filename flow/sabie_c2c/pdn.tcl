add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the block's supply pins on the top layer
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps stand in every gap between the reserved bands, so the M6 to M8 via stacks stay outside
# the bands; each pair is centered in its gap
set m7_strap_width 0.544
set m7_strap_spacing 0.8
set m7_strap_pitch $m7_band_pitch
set gap_center [expr {([lindex $bands 0 1] + [lindex $bands 1 0]) / 2.0}]
set pair_start [expr {$gap_center - $m7_strap_width - $m7_strap_spacing / 2.0}]
set m7_offset [expr {$pair_start - $core_x - $m7_strap_pitch * floor(($pair_start - $core_x) / $m7_strap_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset $m7_offset

# the chip feeds the M9 straps at points, so the drop along M9 and M8 counts: both carry a pair at
# about twice the density that the stock grid would give
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch [expr {2.0 * $m7_band_pitch}] -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# default via arrays on V6 and V8 break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid over the kit SRAMs, whose rails are M4 stripes across the full width
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# the platform gives M8 and M9 no resistance, which the grid analysis needs
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
require_supplies_connected

# no M7 power shape may enter a reserved band
foreach swire [concat [[$block findNet VDD] getSWires] [[$block findNet VSS] getSWires]] {
    foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M7"} {
            continue
        }
        foreach band $bands {
            if {[microns [$box xMax]] > [lindex $band 0] && [microns [$box xMin]] < [lindex $band 1]} {
                error "M7 power shape at [microns [$box xMin]] um enters the band at [lindex $band 0] um"
            }
        }
    }
}
