add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top cells, and straps up to the bumps. M6 and M7 repeat every 5.4 um,
# because at 10.8 um the counter macros alone dropped twice as much.
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.2 -snap_to_grid
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 2.7 -snap_to_grid
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.6 -snap_to_grid

# M8 and M9 carry no signals, so their straps are dense: M9 every 8 um per
# rail, with one strap under each bump column, and M8 seven times per bump
# pitch. VDD bumps sit on a square grid from bump_origin, VSS bumps on the same
# grid moved by half a pitch in x and y.
lassign $bump_origin bump_x bump_y
lassign $core_area core_x core_y
set m8_pitch [expr {$bump_pitch / 7.0}]
set m8_width 1.6
set m8_offset [expr {fmod($bump_y - $core_y - $m8_width / 2 + 7 * $bump_pitch, $m8_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2.0 - $m8_width}] -pitch $m8_pitch -offset $m8_offset
set m9_pitch [expr {$bump_pitch / 5.0}]
set m9_width 2.0
set m9_offset [expr {fmod($bump_x - $core_x - $m9_width / 2 + 5 * $bump_pitch, $m9_pitch)}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2.0 - $m9_width}] -pitch $m9_pitch -offset $m9_offset

# via arrays from M6 up keep the kit's cut spacing only at these pitches
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# The partitions bring their supplies up on M6, and the drop analysis draws a
# partition's whole current from the middle of each of its M6 pins. Over the
# partitions the M7 straps therefore come in VDD and VSS pairs, with one pair
# astride the partition's centre line, which keeps that point 0.31 um from a
# via of each net.
foreach master {link_bank victim_select} {
  set width [[[ord::get_db] findMaster $master] getWidth]
  set centre [expr {$width / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master
  add_pdn_stripe -grid $master -layer M7 -width 0.544 -spacing 0.076 -pitch 5.4 -offset [expr {fmod($centre - 0.31, 5.4)}]
  add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $master -layers {M7 M8} -cut_pitch 0.078
}

# Counter macros have their supply bars on M4. The top's M5 pitch would
# cross each 8.4 um macro once or twice, so the macros get denser M5 straps.
define_pdn_grid -name counters -voltage_domains CORE -macro -cells {fakeregfile_128x64}
add_pdn_stripe -grid counters -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 0.6
add_pdn_connect -grid counters -layers {M4 M5}
add_pdn_connect -grid counters -layers {M5 M6}
