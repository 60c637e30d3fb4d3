set layout_odb build/flow/6_final.odb
if {[info exists ::env(IR_ODB)]} {
  set layout_odb $::env(IR_ODB)
}
read_db $layout_odb

set output_dir build/pdn
if {[info exists ::env(IR_DIR)]} {
  set output_dir $::env(IR_DIR)
}
file mkdir $output_dir

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set supply 0.7
set load_scale 1.25
if {[info exists ::env(LOAD_SCALE)]} {
  set load_scale $::env(LOAD_SCALE)
}

# resistances
# Sign-off takes ohms a square and a cut from the kit, whatever the database
# holds. The platform has none for M8 and M9, and they get those of M7.
set ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# instance power
# The workload's table (instance, ..., total_w) is the one that sign-off writes.
# With IR_SIZING_MW set, the grid's sizing load is used instead: the macros of
# the pages in IR_ACTIVE_PAGES at 4 mW, the others at 0.3 mW, and the rest of
# the power spread over the logic by cell area.
set watts [dict create]
if {[info exists ::env(IR_SIZING_MW)]} {
  set active_pages {2 3}
  if {[info exists ::env(IR_ACTIVE_PAGES)]} {
    set active_pages $::env(IR_ACTIVE_PAGES)
  }
  set logic_watts [expr {$::env(IR_SIZING_MW) * 1e-3}]
  set logic_cells {}
  set logic_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {![regexp {g_page\\?\[(\d+)\\?\]} [$inst getName] -> page]} {
        error "macro [$inst getName] belongs to no page"
      }
      set macro_watts [expr {$page in $active_pages ? 4e-3 : 0.3e-3}]
      dict set watts $inst $macro_watts
      set logic_watts [expr {$logic_watts - $macro_watts}]
      continue
    }
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} continue
    lappend logic_cells $inst
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight]}]
  }
  foreach inst $logic_cells {
    set master [$inst getMaster]
    dict set watts $inst [expr {$logic_watts * [$master getWidth] * [$master getHeight] / $logic_area}]
  }
  puts [format "sizing load: %.1f mW, macros of pages %s at 4 mW" $::env(IR_SIZING_MW) $active_pages]
} else {
  set power_table build/signoff/obb/power/instances.tsv
  if {[info exists ::env(POWER_TABLE)]} {
    set power_table $::env(POWER_TABLE)
  }
  set table [open $power_table]
  set header [split [gets $table] \t]
  set name_column [lsearch $header instance]
  set watts_column [lsearch $header total_w]
  if {$name_column < 0 || $watts_column < 0} {
    error "$power_table has no instance and total_w columns"
  }
  # the table's names carry no escapes
  set by_name [dict create]
  foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    set name [lindex $fields $name_column]
    if {![dict exists $by_name $name]} {
      error "power table names $name, which the layout lacks"
    }
    dict set watts [dict get $by_name $name] [lindex $fields $watts_column]
  }
  close $table
}
set total 0.0
dict for {inst value} $watts {
  psm::set_inst_power $inst [sta::cmd_scene] [expr {$value * $load_scale}]
  set total [expr {$total + $value * $load_scale}]
}
puts [format "load: %.2f mW at %.2f times the workload" [expr {$total * 1e3}] $load_scale]

# feed points
# Each bump feeds its rail at the M8 to M9 vias of its own net under its pad.
# The solver's nodes on M9 lie at these vias, and a source that covers no node
# is dropped.
set m9 [$tech findLayer M9]
set bumps [dict create VDD {} VSS {}]
set sources [dict create VDD {} VSS {}]
set bump_map [open [file join [file dirname [info script]] bumps.csv]]
while {[gets $bump_map line] >= 0} {
  if {![regexp {^B[0-9_]+,(\w+),([0-9.]+),([0-9.]+),([0-9.]+)} $line -> net x y size]} continue
  set pad [lmap value [list [expr {$x - $size / 2.0}] [expr {$y - $size / 2.0}] \
    [expr {$x + $size / 2.0}] [expr {$y + $size / 2.0}]] {ord::microns_to_dbu $value}]
  dict lappend bumps $net $pad
  lassign $pad pad_left pad_low pad_right pad_high
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || [$via getTopLayer] ne $m9} continue
      if {[$box xMin] < $pad_left || [$box xMax] > $pad_right} continue
      if {[$box yMin] < $pad_low || [$box yMax] > $pad_high} continue
      dict lappend sources $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
close $bump_map

# sources for the sign-off configuration
set toml [open $output_dir/sources.toml w]
dict for {net boxes} $sources {
  set points {}
  foreach box $boxes {
    lassign $box left low right high
    lappend points [format {["M9", %.3f, %.3f]} \
      [ord::dbu_to_microns [expr {($left + $right) / 2}]] \
      [ord::dbu_to_microns [expr {($low + $high) / 2}]]]
  }
  puts $toml "sources.$net = \[[join $points {, }]\]"
}
close $toml

# The solver feeds a net over its block pins, so the M9 pins become plain
# straps and the feed points become the only pins.
foreach net {VDD VSS} {
  set net_object [$block findNet $net]
  if {[llength [dict get $sources $net]] == 0} {
    error "no M9 strap of $net passes under its bumps"
  }
  set swire [odb::dbSWire_create $net_object ROUTED]
  foreach port [$net_object getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net_object getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net_object $net]
  }
  set pin [odb::dbBPin_create $port]
  foreach box [dict get $sources $net] {
    odb::dbBox_create $pin $m9 {*}$box
  }
  $pin setPlacementStatus FIRM
}

# maps
# One pixel is half a micron. The colour runs from blue at no drop to red at
# the specification's limit at this load, and white marks a drop beyond it.
proc png_chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

proc drop_colour {fraction} {
  if {$fraction > 1.0} {
    return {255 255 255}
  }
  set stops {{0.0 40 40 200} {0.25 0 170 230} {0.5 60 200 60} {0.75 240 220 0} {1.0 220 20 20}}
  foreach low [lrange $stops 0 end-1] high [lrange $stops 1 end] {
    if {$fraction <= [lindex $high 0]} {
      set part [expr {($fraction - [lindex $low 0]) / ([lindex $high 0] - [lindex $low 0])}]
      return [lmap a [lrange $low 1 3] b [lrange $high 1 3] {expr {round($a + ($b - $a) * $part)}}]
    }
  }
}

proc write_map {file_name voltage_file reference full_scale pads} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pixel [ord::microns_to_dbu 0.5]
  set width [expr {[$die dx] / $pixel}]
  set height [expr {[$die dy] / $pixel}]
  set drops [dict create]
  set csv [open $voltage_file]
  gets $csv
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    set inst [$block findInst [lindex $fields 0]]
    set volts [lindex $fields 5]
    set drop [expr {abs($volts - $reference)}]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set columns [list [expr {[$box xMin] / $pixel}] [expr {([$box xMax] - 1) / $pixel}]]
      set rows [list [expr {[$box yMin] / $pixel}] [expr {([$box yMax] - 1) / $pixel}]]
    } else {
      set column [expr {int([lindex $fields 3] * 2)}]
      set row [expr {int([lindex $fields 4] * 2)}]
      set columns [list $column $column]
      set rows [list $row $row]
    }
    for {set row [lindex $rows 0]} {$row <= [lindex $rows 1]} {incr row} {
      for {set column [lindex $columns 0]} {$column <= [lindex $columns 1]} {incr column} {
        if {![dict exists $drops $row,$column] || [dict get $drops $row,$column] < $drop} {
          dict set drops $row,$column $drop
        }
      }
    }
  }
  close $csv
  set outline {}
  foreach pad $pads {
    lassign [lmap value $pad {expr {$value / $pixel}}] left low right high
    for {set column $left} {$column <= $right} {incr column} {
      dict set outline $low,$column 1
      dict set outline $high,$column 1
    }
    for {set row $low} {$row <= $high} {incr row} {
      dict set outline $row,$left 1
      dict set outline $row,$right 1
    }
  }
  set image {}
  for {set row [expr {$height - 1}]} {$row >= 0} {incr row -1} {
    set line [binary format c 0]
    for {set column 0} {$column < $width} {incr column} {
      if {[dict exists $outline $row,$column]} {
        set colour {0 0 0}
      } elseif {[dict exists $drops $row,$column]} {
        set colour [drop_colour [expr {[dict get $drops $row,$column] / $full_scale}]]
      } else {
        set colour {90 90 90}
      }
      append line [binary format c3 $colour]
    }
    append image $line
  }
  set png [open $file_name wb]
  puts -nonewline $png [binary format H* 89504e470d0a1a0a]
  puts -nonewline $png [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
  puts -nonewline $png [png_chunk IDAT [zlib compress $image 9]]
  puts -nonewline $png [png_chunk IEND {}]
  close $png
}

# static drop per rail
set limit [expr {0.03 * $supply * $load_scale / 1.25}]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} reference [list $supply 0.0] {
  analyze_power_grid -net $net -voltage_file $output_dir/$net.voltage.csv \
    -error_file $output_dir/$net.errors.txt
  write_map $output_dir/$net.png $output_dir/$net.voltage.csv $reference $limit [dict get $bumps $net]
}
puts [format "maps: blue at 0 mV, red at %.1f mV" [expr {$limit * 1e3}]]
