# Top power grid: M1 and M2 rails with M5 and M6 straps where the top has
# rows, M7 straps over everything tied to the partitions' M6 pins, a grid
# of its own over each register file, and an M8 and M9 mesh.
#
# The mesh has the kit's widest strap (2.0 um) on a 7.2 um pitch: with the
# VSS straps half a pitch from the VDD straps, that leaves the 1.0 um that
# M8.S.8 and M9.S.8 ask between wide edges with room to spare, and six
# straps to the bump pitch of 43.2 um. The top routes no signal above M7,
# so the mesh takes no signal track.
source flow/scripts/setup.tcl
read_stage_db $::env(DBC_INPUT)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The deck wants V6 and V8 cuts further apart than pdngen sets them
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing \
  -pitch $grid_m5_pitch -offset $grid_m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins meet the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells dbc_die_port -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Register files: their own M5 to M7 grid across their M4 supply bars.
# A single M5 strap over each bar left the epoch table's register file at
# 5.4% of drop on VDD and 7.6% on VSS (record top_power_grid).
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_32x46} \
  -halo {2 2 2 2}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.513
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 2.7
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfiles -layers {M7 M8}

# The spine stays clear of straps on the layers of the bus. Obstructions
# keep pdngen out, and are removed once the grid is built: M6 over the
# whole strip between the northern and southern partitions, and M5 beside
# the partitions, except over the two repeater islands. In the crossing with
# the middle channel the M5 straps run on, since they join that channel's
# halves and cross the bus.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set north_west [[$block findInst u_die_port0] getBBox]
set north_east [[$block findInst u_die_port1] getBBox]
set south_west [[$block findInst u_die_port2] getBBox]
set spine_low [$south_west yMax]
set spine_high [$north_west yMin]
# The repeater islands' rows take the core grid's M5 and M6 straps: the
# obstructions stop at their ends. Each island is found from the spine rows
# beside its pair of partitions.
proc island_span { block partition spine_low spine_high } {
  set x0 {}
  set x1 {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $spine_low && [$box yMax] <= $spine_high && [$box xMin] >= [$partition xMin] && [$box xMax] <= [$partition xMax]} {
      set x0 [expr {$x0 == {} ? [$box xMin] : min($x0, [$box xMin])}]
      set x1 [expr {$x1 == {} ? [$box xMax] : max($x1, [$box xMax])}]
    }
  }
  if {$x0 == {}} {
    error "pdn: no repeater island in the spine beside the partition at x [$partition xMin]"
  }
  return [list $x0 $x1]
}
lassign [island_span $block $north_west $spine_low $spine_high] west_x0 west_x1
lassign [island_span $block $north_east $spine_low $spine_high] east_x0 east_x1
set spine_obstructions {}
foreach {layer x0 x1} [list \
  M6 [$north_west xMin] $west_x0 M6 $west_x1 $east_x0 M6 $east_x1 [$north_east xMax] \
  M5 [$north_west xMin] $west_x0 M5 $west_x1 [$north_west xMax] \
  M5 [$north_east xMin] $east_x0 M5 $east_x1 [$north_east xMax]] {
  lappend spine_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
    $x0 $spine_low $x1 $spine_high]
}

pdngen

foreach obstruction $spine_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Every supply pin on its net, every instance reached by the grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      error "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "pdn: $net has unconnected parts"
  }
}

write_db $::env(DBC_OUTPUT)
