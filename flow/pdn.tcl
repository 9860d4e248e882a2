# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# pdngen keeps more than the minimum spacing from the M7 reservation, so each M7 strap is centred between the two
# free tracks of a gap, VDD one gap east of VSS; the offset places the first strap's centre
set block [ord::get_db_block]
set core_left [[$block getCoreArea] xMin]
lassign [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M7]] getGridPatternX 0] m7_origin m7_count m7_step
set first_gap [expr {$m7_origin + (int(($core_left - $m7_origin) / (3 * $m7_step)) + 1) * 3 * $m7_step + 3 * $m7_step / 2}]
set m7_offset [expr {double($first_gap - $core_left) / [$block getDbUnitsPerMicron]}]

# core: rails, M5 and M6 straps, and an M8/M9 mesh fine enough that every bump pad covers two straps of its net
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at 2.7 um: at 5.4 um a cell could sit 2.7 um along its 18 nm rails from the nearest strap, and the clock
# buffers beside the counter register files read 4 to 5 mV more drop than the cells around them
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.16 -pitch 1.92 -offset $m7_offset
# M8 and M9 at the deck's widest strap (2 um) and the spacing that long straps need (1 um), so each rail covers a
# third of both layers; the spread of current from the bumps across these two layers is most of the drop
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the kit's deck wants V6 cuts further apart than pdngen puts them
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# likewise for V8, whose default array fails the stream-out check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# register files: their M4 rails run the macro's whole width, and the core's M5 crossed an 8.36 um macro only once
# or twice a net, which left 7 to 10 mV of drop inside each one. Their own M5 and M6 straps, and via arrays down to
# the rails, feed each rail every 0.96 um.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.12 -pitch 0.96 -offset 0.2
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -spacing 0.096 -pitch 1.92 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch {0.08 0.08}

# other macros: their M4 rails meet the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
