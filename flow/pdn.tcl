read_db build/flow/2_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9

# cell rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 and M6 mesh
# offsets are strap centres from the core corner, kept on the layers' tracks
set m5_offset [expr {0.012 + 0.048 * ceil(($core_x + 1.0) / 0.048) - $core_x}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset $m5_offset

# M6 stays 0.288 um wide although M6 tracks are scarce. The deck wants every V5
# as wide as the M6 strap above it, and the LEF generates such a V5 for 0.288 only.
set m6_offset [expr {0.016 + 0.064 * ceil(($core_y + 1.0) / 0.064) - $core_y}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.592 -pitch 5.76 -offset $m6_offset

# M7 supply columns
# Each column is one corridor, VDD and VSS on the two free tracks between
# monitor tracks (x = 0.016 + 0.064 k from the die's west edge, k divisible
# by 3). The wires stay 32 nm wide and apart, because anything wider needs
# 72 nm to its neighbours and the monitor wires are 32 nm away.
# Drop falls steeply up to about 20 columns and slowly beyond. Thirty columns
# take 60 of the free M7 tracks (2%).
set column_count 30
set corridor 0.192
set column_pitch [expr {$corridor * round($core_width / $column_count / $corridor)}]
set first_column [expr {$core_x + ($core_width - ($column_count - 1) * $column_pitch) / 2.0}]
set first_column [expr {0.080 + $corridor * round(($first_column - 0.080) / $corridor)}]
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 \
  -pitch $column_pitch -offset [expr {$first_column - $core_x}]

# M8 straps over the M6 straps of their own net, so V6 and V7 stack in the columns
# The deck allows M8 and M9 up to 2 um wide and wants 1 um between long straps,
# so 1.88 um straps at a 5.76 um pitch give each rail the most metal on both.
add_pdn_stripe -grid core -layer M8 -width 1.88 -spacing 1.0 -pitch 5.76 \
  -offset $m6_offset

# M9 straps, alternating like M8
# At this pitch every 20 um bump pad spans at least three straps of its own
# net, and each rail has M9 over the whole block, not only under its bumps.
add_pdn_stripe -grid core -layer M9 -width 1.88 -spacing 1.0 -pitch 5.76 \
  -offset [expr {0.116 + 0.08 * ceil(($core_x + 2.0) / 0.08) - $core_x}]

# vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# the core's M5 straps cross each macro and drop onto its M4 supply stripes
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
define_pdn_grid -name macro -macro -cells [dict keys $macro_masters] \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macro -layers {M4 M5}

# monitor tracks
# pdngen takes an obstruction for wide metal and drops any supply wire 32 nm
# from it, which would empty every corridor. The floorplan's M7 obstructions
# are lifted for pdngen and put back unchanged after it.
set m7 [[ord::get_db_tech] findLayer M7]
set monitor_boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend monitor_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$obstruction isExceptPGNetsObstruction]]
    odb::dbObstruction_destroy $obstruction
  }
}

pdngen

foreach box $monitor_boxes {
  set obstruction [odb::dbObstruction_create $block $m7 {*}[lrange $box 0 3]]
  if {[lindex $box 4]} {
    $obstruction setExceptPGNetsObstruction
  }
}

# every supply wire and via on M7 must sit on a free track, 32 nm wide
set die_x [[$block getDieArea] xMin]
set track_offset [ord::microns_to_dbu 0.016]
set track_pitch [ord::microns_to_dbu 0.064]
set wire_width [ord::microns_to_dbu 0.032]
set m7_shapes 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[$via getBottomLayer] ne $m7 && [$via getTopLayer] ne $m7} continue
      } elseif {[$box getTechLayer] ne $m7} {
        continue
      } elseif {[$box getDX] != $wire_width} {
        error "$net has an M7 wire [$box getDX] units wide at x [$box xMin]"
      }
      set track [expr {([$box xMin] + [$box xMax]) / 2 - $die_x - $track_offset}]
      if {$track % $track_pitch != 0 || ($track / $track_pitch) % 3 == 0} {
        error "$net has an M7 shape off the free tracks at x [$box xMin]"
      }
      incr m7_shapes
    }
  }
}
puts "supply shapes on M7: $m7_shapes, all on free tracks"

write_db build/flow/2_pdn.odb
