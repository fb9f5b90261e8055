# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 and M6 straps, M8 and M9 straps. Every VDD strap of M8
# lies over a VDD strap of M6, and every VSS strap over a VSS strap, so M6
# joins M8 through short M7 landings where they overlap. The M9 straps are the
# block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 1.02
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 0.936
add_pdn_stripe -grid core -layer M8 -width 0.96 -spacing 1.2 -pitch 8.64 -offset 0.936
add_pdn_stripe -grid core -layer M9 -width 0.96 -spacing 1.2 -pitch 8.64 -offset 1.2

# M7 landings stand on the two free tracks between kept tracks, VSS on the
# first and VDD on the second, every 36 tracks. pdngen draws them as stripes
# over the core, and pdn_landings.tcl cuts them back to the M8 straps once the
# grid is built and then blocks the kept tracks. pdngen would drop every
# stripe beside a die-high obstruction, so the obstructions come after it.
# Offsets count from the core edge to the stripe centre, and every stripe pair
# starts with VSS.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set core_x0 [[$block getCoreArea] xMin]
set m7_width [ord::dbu_to_microns [$m7 getWidth]]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set first [expr {int(ceil(double($core_x0 - [lindex $m7_tracks 0]) / $m7_pitch))}]
while { $first % 3 != 1 } {
  incr first
}
set landing_x [ord::dbu_to_microns [expr {[lindex $m7_tracks $first] - $core_x0}]]
add_pdn_stripe -grid core -layer M7 -width $m7_width \
  -spacing [ord::dbu_to_microns [expr {$m7_pitch - [$m7 getWidth]}]] \
  -pitch [ord::dbu_to_microns [expr {36 * $m7_pitch}]] -offset $landing_x

# Cut pitches keep the V6 and V8 arrays inside the deck's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The register files have VDD and VSS stripes on M4 across their width, which
# the M5 straps above them reach through V4.
set macro_masters {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}
