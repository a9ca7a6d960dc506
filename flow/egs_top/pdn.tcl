# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 and M6 straps in the spine and the channels (the partitions' obstructions cut
# them off over the partitions), M7 straps over the whole die, and M8 and M9 for power alone. The M9
# straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# A pair of M6 straps is centred on the spine's centre line, so that the outermost pairs stand about
# 3.2 um from the partitions' pin edges, which is where release 1.1's fixed offset of 0.513 um had put
# them. With that offset the 52% partition outline laid a VSS strap across the south partitions' pin
# edge, and the detailed router was left with 15 spacing and short markers against it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set south_edge [[$block getDieArea] yMin]
set north_edge [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "egs_partition"} {
    set box [$inst getBBox]
    if {[$box yMax] < $die_middle} {
      set south_edge [expr {max($south_edge, [$box yMax])}]
    } else {
      set north_edge [expr {min($north_edge, [$box yMin])}]
    }
  }
}
set spine_middle [expr {($south_edge + $north_edge) / 2.0 / $dbu}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set m6_pitch 5.4
set m6_offset [expr {round(1000 * fmod($spine_middle - (0.288 + 0.096) / 2 - $core_bottom, $m6_pitch)) / 1000.0}]
puts "Top: spine from [expr {$south_edge / double($dbu)}] to [expr {$north_edge / double($dbu)}] um, M6 strap offset $m6_offset um"
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset

# The M7 straps are the partitions' only feeds (their M6 pins). A VDD and VSS pair is 1.49 um wide, so
# at a pitch of 7.2 um two pairs lie wholly over every 16.72 um wide memory column of a partition,
# wherever the column falls. At 14.4 um (run 7) one pair did, and the partition's drop at a
# trajectory memory was 1.41% of VDD, most of it along the single-track M6 pins; with the points of
# the 7.2 um pitch as feeds, the same layout's drop was 0.92% (VSS 0.69%).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 7.2 -offset 2.0

# M8 and M9 straps repeat every 10.8 um. At 21.6 um (run 10) the M7 and M8 runs between crossings held
# about 8 mV of the top's drop. The halved pitch quarters the drop along the M7 runs and halves the
# current in each M8 strap.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen's default V6 and V8 arrays break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The partitions' supply pins are 0.544 um M6 straps, joined by the M7 straps that cross them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells egs_partition
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# PROFILE MEMORY GRID
# The memories' M4 supply rails join the M5 straps that cross them.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram7_256x32 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}
