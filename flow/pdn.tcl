# Power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump array at 50 um pitch, centred on the die, VDD and VSS alternating.
# M8 and M9 carry no signals, so each net takes about a third of each layer:
# VDD and VSS straps of 2.0 um alternate 1.125 um apart, eight pairs per 50 um
# (the deck allows 2.0 um straps at 1.0 um spacing). Every bump line lies
# between a VDD strap and a VSS strap, so that each 16 um pad covers two or
# three straps of its own net, and the pad joins by vias to its own net only.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set bump_pitch 50.0
set strap_width 2.0
set strap_pitch [expr {$bump_pitch / 8.0}]
set strap_gap [expr {$strap_pitch / 2.0 - $strap_width}]
set bump_x [expr {([$die xMax] / double($dbu)) / 2.0 - 2.5 * $bump_pitch}]
set bump_y [expr {([$die yMax] / double($dbu)) / 2.0 - 2.0 * $bump_pitch}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
# Centre the VDD strap a quarter pitch before each bump line; pdngen's offset
# places a strap's centre line
set vdd_before [expr {$strap_pitch / 4.0}]
set m9_offset [expr {fmod($bump_x - $vdd_before - $core_left + 10 * $strap_pitch, $strap_pitch)}]
set m8_offset [expr {fmod($bump_y - $vdd_before - $core_bottom + 10 * $strap_pitch, $strap_pitch)}]

# Standard-cell grid. M5 to M7 keep their first straps, since they carry
# signals: with M5 at 0.216 um every 2.7 um and 0.504 um straps over every
# macro, global placement's congestion estimate rose from a total overflow of
# 136 to 581 (run r20, stopped); with M6 and M7 twice as wide, global routing
# still had 4,711 of overflow after ten extra iterations, against 282 with the
# first grid (run r21). The register file has straps of its own (grid trials
# of runs r18 and r19).
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core_grid -layer M8 -width $strap_width -spacing $strap_gap -pitch $strap_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core_grid -layer M9 -width $strap_width -spacing $strap_gap -pitch $strap_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# Space the V6 cuts 78 nm apart, since pdngen's default array breaks the deck's V6 spacing
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core_grid -layers {M7 M8}
# Space the V8 cuts 114 nm apart, or the GDS check of the wires fails
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids: M5 straps over the macros' M4 supply pins, tied to the M6 straps
# above. The key-store slices keep narrow straps, since the pass-through bus
# crosses them on M5. The bucket banks and the register file at the west edge
# carry no bus, and get straps four times as wide: the register file was the
# worst pin of the grid trials, and each bank draws four times its current.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -halo {1.0 1.0 1.0 1.0} \
  -cells {fakeram7_2048x39}
add_pdn_stripe -grid macro_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}
define_pdn_grid -name wide_macro_grid -voltage_domains CORE -macro -halo {1.0 1.0 1.0 1.0} \
  -cells {fakeram7_256x256 fakeregfile_64x64}
add_pdn_stripe -grid wide_macro_grid -layer M5 -width 0.504 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid wide_macro_grid -layers {M4 M5}
add_pdn_connect -grid wide_macro_grid -layers {M5 M6}
