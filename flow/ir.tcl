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
  set table_watts 0.0
  dict for {inst value} $watts {
    set table_watts [expr {$table_watts + $value}]
  }

  # macro budgets
  # The table holds only the macros' Liberty power. Sign-off adds the budget
  # of [power] macro_mw to each macro on top of it, so the same sum goes on
  # the macro here, and the solver draws it at the macro's supply pins. That
  # budget is an average over the pages. With IR_ACTIVE_PAGES set, the macros
  # of those pages get the accessed budget of 4 mW and the others the idle
  # 0.3 mW instead, which puts the same total where the accesses are.
  set config [file join [file dirname [info script]] .. signoff obb.toml]
  if {[info exists ::env(SIGNOFF_CONFIG)]} {
    set config $::env(SIGNOFF_CONFIG)
  }
  set budgets [dict create]
  set section ""
  set config_file [open $config]
  while {[gets $config_file line] >= 0} {
    regexp {^\s*\[+\s*([\w.]+)\s*\]+\s*(#.*)?$} $line -> section
    if {$section ne "power" || ![regexp {^\s*macro_mw\.} $line]} continue
    if {![regexp {^\s*macro_mw\.([\w.]+)\s*=\s*([0-9.eE+-]+)\s*(#.*)?$} $line -> master milliwatts]} {
      error "$config: cannot read \"$line\""
    }
    dict set budgets $master $milliwatts
  }
  close $config_file
  set budget_watts 0.0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![dict exists $budgets [$master getName]]} {
      error "$config gives no macro_mw for [$master getName]"
    }
    if {![dict exists $watts $inst]} {
      error "power table lacks macro [$inst getName]"
    }
    set budget [expr {[dict get $budgets [$master getName]] * 1e-3}]
    if {[info exists ::env(IR_ACTIVE_PAGES)]} {
      if {![regexp {g_page\\?\[(\d+)\\?\]} [$inst getName] -> page]} {
        error "macro [$inst getName] belongs to no page"
      }
      set budget [expr {$page in $::env(IR_ACTIVE_PAGES) ? 4e-3 : 0.3e-3}]
    }
    dict set watts $inst [expr {[dict get $watts $inst] + $budget}]
    set budget_watts [expr {$budget_watts + $budget}]
    incr macros
  }
  puts [format "workload: %.2f mW from the power table and %.2f mW of budget on %d macros" \
    [expr {$table_watts * 1e3}] [expr {$budget_watts * 1e3}] $macros]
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
# A ring marks the worst node, and a strip below gives its drop and place.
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

# glyphs of five by seven pixels, one number a row, left pixel in the high bit
set glyphs {
  0 {14 17 19 21 25 17 14} 1 {4 12 4 4 4 4 14} 2 {14 17 1 2 4 8 31}
  3 {31 2 4 2 1 17 14} 4 {2 6 10 18 31 2 2} 5 {31 16 30 1 1 17 14}
  6 {6 8 16 30 17 17 14} 7 {31 1 2 4 8 8 8} 8 {14 17 17 14 17 17 14}
  9 {14 17 17 15 1 2 12} . {0 0 0 0 0 12 12} , {0 0 0 0 12 4 8}
  % {24 25 2 4 8 19 3} ( {2 4 8 8 8 4 2} ) {8 4 2 2 2 4 8}
  { } {0 0 0 0 0 0 0} V {17 17 17 17 17 10 4} D {28 18 17 17 17 18 28}
  S {15 16 16 14 1 1 30} W {17 17 17 21 21 21 10} a {0 0 14 1 15 17 15}
  d {1 1 13 19 17 17 15} e {0 0 14 17 31 16 14} k {16 16 18 20 24 20 18}
  l {12 4 4 4 4 4 14} m {0 0 26 21 21 17 17} o {0 0 14 17 17 17 14}
  p {0 0 30 17 30 16 16} r {0 0 22 25 16 16 16} s {0 0 14 16 14 1 30}
  t {8 8 28 8 8 9 6} u {0 0 17 17 17 19 13} w {0 0 17 17 21 21 10}
  x {0 0 17 10 4 10 17}
}

proc draw_text {pixels_name top left text} {
  upvar $pixels_name pixels
  foreach character [split $text {}] {
    set rows [dict get $::glyphs $character]
    for {set y 0} {$y < 14} {incr y} {
      set bits [lindex $rows [expr {$y / 2}]]
      for {set x 0} {$x < 10} {incr x} {
        if {($bits >> (4 - $x / 2)) & 1} {
          dict set pixels [expr {$top + $y}],[expr {$left + $x}] {0 0 0}
        }
      }
    }
    incr left 12
  }
  return $left
}

proc write_map {file_name voltage_file reference full_scale pads net load} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pixel [ord::microns_to_dbu 0.5]
  set width [expr {[$die dx] / $pixel}]
  set height [expr {[$die dy] / $pixel}]
  set drops [dict create]
  set worst {-1}
  set csv [open $voltage_file]
  gets $csv
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    set inst [$block findInst [lindex $fields 0]]
    set volts [lindex $fields 5]
    set drop [expr {abs($volts - $reference)}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop [lindex $fields 3] [lindex $fields 4] [string map {\\ {}} [lindex $fields 0]]]
    }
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
  if {[lindex $worst 0] < 0} {
    error "$voltage_file holds no node"
  }
  set marks {}
  foreach pad $pads {
    lassign [lmap value $pad {expr {$value / $pixel}}] left low right high
    for {set column $left} {$column <= $right} {incr column} {
      dict set marks $low,$column {0 0 0}
      dict set marks $high,$column {0 0 0}
    }
    for {set row $low} {$row <= $high} {incr row} {
      dict set marks $row,$left {0 0 0}
      dict set marks $row,$right {0 0 0}
    }
  }
  lassign $worst worst_drop worst_x worst_y
  set worst_column [expr {int($worst_x * 2)}]
  set worst_row [expr {int($worst_y * 2)}]
  for {set y -10} {$y <= 10} {incr y} {
    for {set x -10} {$x <= 10} {incr x} {
      set distance [expr {$x * $x + $y * $y}]
      if {$distance >= 49 && $distance <= 72} {
        dict set marks [expr {$worst_row + $y}],[expr {$worst_column + $x}] {0 0 0}
      } elseif {$distance > 72 && $distance <= 100} {
        dict set marks [expr {$worst_row + $y}],[expr {$worst_column + $x}] {255 255 255}
      }
    }
  }

  # caption strip, rows counted from its top
  set strip_height 52
  set strip {}
  draw_text strip 8 8 [format "%s worst %.2f mV (%.2f%%) at %.1f, %.1f um" \
    $net [expr {$worst_drop * 1e3}] [expr {100 * $worst_drop / $::supply}] $worst_x $worst_y]
  set left [draw_text strip 30 8 [format "load %.2f mW (%.2f x)  0 " [expr {$load * 1e3}] $::load_scale]]
  for {set column 0} {$column < 120} {incr column} {
    set colour [drop_colour [expr {$column / 119.0}]]
    for {set row 30} {$row < 44} {incr row} {
      dict set strip $row,[expr {$left + $column}] $colour
    }
  }
  draw_text strip 30 [expr {$left + 126}] [format "%.1f mV" [expr {$full_scale * 1e3}]]

  set image {}
  for {set row [expr {$height - 1}]} {$row >= 0} {incr row -1} {
    set line [binary format c 0]
    for {set column 0} {$column < $width} {incr column} {
      if {[dict exists $marks $row,$column]} {
        set colour [dict get $marks $row,$column]
      } elseif {[dict exists $drops $row,$column]} {
        set colour [drop_colour [expr {[dict get $drops $row,$column] / $full_scale}]]
      } else {
        set colour {90 90 90}
      }
      append line [binary format c3 $colour]
    }
    append image $line
  }
  for {set row 0} {$row < $strip_height} {incr row} {
    set line [binary format c 0]
    for {set column 0} {$column < $width} {incr column} {
      if {[dict exists $strip $row,$column]} {
        append line [binary format c3 [dict get $strip $row,$column]]
      } else {
        append line [binary format c3 {255 255 255}]
      }
    }
    append image $line
  }
  set png [open $file_name wb]
  puts -nonewline $png [binary format H* 89504e470d0a1a0a]
  puts -nonewline $png [png_chunk IHDR [binary format IIccccc $width [expr {$height + $strip_height}] 8 2 0 0 0]]
  puts -nonewline $png [png_chunk IDAT [zlib compress $image 9]]
  puts -nonewline $png [png_chunk IEND {}]
  close $png
  return $worst
}

# static drop per rail
set limit [expr {0.03 * $supply * $load_scale / 1.25}]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} reference [list $supply 0.0] {
  analyze_power_grid -net $net -voltage_file $output_dir/$net.voltage.csv \
    -error_file $output_dir/$net.errors.txt
  lassign [write_map $output_dir/$net.png $output_dir/$net.voltage.csv $reference $limit \
    [dict get $bumps $net] $net $total] drop x y inst
  puts [format "%s worst drop: %.2f mV (%.2f%%) at %.2f, %.2f um, %s" \
    $net [expr {$drop * 1e3}] [expr {100 * $drop / $supply}] $x $y $inst]
}
puts [format "maps: blue at 0 mV, red at %.1f mV" [expr {$limit * 1e3}]]
