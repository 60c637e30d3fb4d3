set corner $::env(LIBERTY_CORNER)
set model_file $::env(LIBERTY_MODEL)
set database $::env(LIBERTY_DB)
set parasitics $::env(LIBERTY_SPEF)
# a load that the top puts on every output, in fF: with none the whole model is compared,
# with one only its clock-to-output tables, read at the pin capacitance and that load
set top_load [expr {[info exists ::env(LIBERTY_TOP_LOAD)] ? $::env(LIBERTY_TOP_LOAD) : 0}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS typical TT fast FF} $corner]

# the model's figures are printed to five decimals, and its clock-to-output table is read
# by linear interpolation between the two neighbouring loads, where the output buffer's
# own table is linear too
set tolerance 1.0

# the clock-to-output has the same bound: the model has one table, which a top reads for
# hold too, so an excess is optimistic there. with a load at the top the model may lie
# below the block's timing by the elmore delay of that load through the block's wire from
# the driver to the pin, as well: the table is the output driver's delay into a lumped
# load and leaves that wire out (on the base design dma_tag[4] at SS: 3.7 ps below with
# 5 fF, its port buffer 63 um from its pin; after the port eco 0.3 ps at most)
set failures 0

proc report {status name message} {
    global failures
    puts "$status $name: $message"
    if {$status eq "FAIL"} {
        incr failures
    }
}

proc finish {} {
    global failures corner top_load
    puts "liberty check $corner, top load $top_load fF: [expr {$failures ? "FAIL" : "PASS"}]"
    exit [expr {$failures ? 1 : 0}]
}

proc interface {port} {
    foreach {pattern name} {agg_* aggregator dma_* controller apb_* apb scan_* scan rst_n reset presetn reset} {
        if {[string match $pattern $port]} {
            return $name
        }
    }
    return other
}

# model
# {port {kind {clock {rise|fall value}}}}, kinds setup, hold and output; output holds
# the clock-to-output table as index and values, and capacitances the capacitance of
# each output pin
if {[catch {open $model_file} source]} {
    report FAIL read "$model_file cannot be read"
    finish
}
set model {}
set directions {}
set capacitances {}
set pin ""
set arc ""
set table ""
set line_number 0
while {[gets $source line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {[regexp {^pin\("([^"]+)"\) \{$} $line -> pin]} {
        set arc ""
    } elseif {[regexp {^bus\("[^"]+"\) \{$} $line]} {
        set pin ""
    } elseif {[regexp {^direction : (\w+);$} $line -> direction] && $pin ne ""} {
        dict set directions $pin $direction
    } elseif {[regexp {^capacitance : ([0-9.]+);$} $line -> capacitance] && $pin ne "" && $arc eq ""} {
        dict set capacitances $pin $capacitance
    } elseif {$line eq "timing() \{"} {
        set arc [dict create clock "" type ""]
    } elseif {[regexp {^related_pin : "([^"]+)";$} $line -> clock]} {
        dict set arc clock $clock
    } elseif {[regexp {^timing_type : (\w+);$} $line -> type]} {
        dict set arc type $type
        if {$type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
            report FAIL read "$model_file line $line_number: timing type $type of $pin is not read by this check"
        }
    } elseif {[regexp {^(rise|fall)_constraint\(scalar\) \{$} $line -> table]} {
    } elseif {[regexp {^cell_(rise|fall)\(\w+\) \{$} $line -> table]} {
    } elseif {[regexp {^(rise|fall)_transition\(\w+\) \{$} $line]} {
        set table ""
    } elseif {[regexp {^index_1\("([^"]+)"\);$} $line -> index] && $table ne "" && $arc ne ""} {
        dict set arc index [string map {, " "} $index]
    } elseif {[regexp {^values\("([^"]+)"\);$} $line -> values] && $table ne "" && $arc ne ""} {
        set values [string map {, " "} $values]
        switch [dict get $arc type] {
            setup_rising {dict set model $pin setup [dict get $arc clock] $table $values}
            hold_rising {dict set model $pin hold [dict get $arc clock] $table $values}
            rising_edge {dict set model $pin output [dict get $arc clock] $table [list [dict get $arc index] $values]}
        }
        set table ""
    } elseif {[string match *values* $line] && $table ne ""} {
        report FAIL read "$model_file line $line_number: unread table line '$line'"
    }
}
close $source
if {![dict size $model]} {
    report FAIL read "$model_file holds no timing arc"
    finish
}

# value of a clock-to-output table at a load, linear between the neighbouring loads
proc at_load {table load} {
    lassign $table index values
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $load} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# resistance of the block's wire from the driver to each output pin, in ohm, from the spef
# (scripts/port_wires.tcl)
source [file join [file dirname [info script]] port_wires.tcl]
proc port_resistances {file} {
    set resistances {}
    dict for {port wire} [spef_port_wires $file] {
        lassign $wire direction ohm
        if {$direction eq "O" && $ohm ne ""} {
            dict set resistances $port $ohm
        }
    }
    return $resistances
}

set resistances [expr {$top_load > 0 ? [port_resistances $parasitics] : {}}]

# the shortfall allowed below the block's timing on an output: the tolerance, and with a
# load at the top the elmore delay of that load through the port's wire (ohm times fF in
# fs, so a thousandth of it in ps)
proc wire_shortfall {port} {
    global tolerance top_load resistances
    if {$top_load == 0} {
        return $tolerance
    }
    if {![dict exists $resistances $port]} {
        report FAIL spef "$port has no wire from its driver in the spef"
        return $tolerance
    }
    return [expr {$tolerance + [dict get $resistances $port] * $top_load / 1000.0}]
}

# design and parasitics
source $platform_dir/liberty_suppressions.tcl
set library_dates {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
if {[catch {
    foreach vt {L R SL} {
        dict for {family suffix} $library_dates {
            read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_$suffix
        }
    }
    read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
    read_db $database
    read_spef $parasitics
} message]} {
    report FAIL read $message
    finish
}

# functional constraints without drivers and loads, as the model was written, or with the
# top's load in place of the sdc's. the load stands where the sdc sets its own, ahead of
# the first timing update, which the sdc's at_mean_arrival makes: a load set after an
# update takes the place of the net's extracted parasitics instead of adding to them
# (scan_out[7] at SS: 5.29 fF with the wire when set ahead, 5.00 fF and no wire delay
# when set after an update)
set source [open constraints/obb_func.sdc]
set text [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $text {} text
set top_load_line [expr {$top_load > 0 ? "set_load $top_load \[all_outputs\]" : ""}]
if {[regsub -all -line {^set_load .*$} $text $top_load_line text] != 1} {
    report FAIL read "constraints/obb_func.sdc does not set one output load"
    finish
}
set copy [file tempfile undriven .sdc]
puts -nonewline $copy $text
close $copy
set ::clock_tree_built 1
read_sdc $undriven
file delete $undriven
set_clock_latency -source 0 [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        if {$top_load == 0} {
            lappend inputs $port
        }
    } else {
        lappend outputs $port
    }
}

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# port timing as the model defines it
# setup is the data delay from the port less the capture clock's insertion plus the
# setup time, hold the insertion less the data delay plus the hold time, and the
# clock-to-output the arrival at the port after the clock edge at the clock port
proc port_timing {} {
    global inputs outputs
    set found {}
    foreach port $inputs {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            foreach {side kind} {max setup min hold} {
                foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
                    if {[$end target_clk] eq "NULL"} {
                        continue
                    }
                    set clock [get_name [$end target_clk]]
                    set start [get_property [lindex [get_property $end points] 0] arrival]
                    set data [expr {[ps [$end data_arrival_time]] - $start}]
                    set insertion [ps [$end target_clk_delay]]
                    set margin [ps [$end margin]]
                    set value [expr {$kind eq "setup" ? $data - $insertion + $margin : $insertion - $data + $margin}]
                    if {![dict exists $found $name $kind $clock $rf] || $value > [dict get $found $name $kind $clock $rf]} {
                        dict set found $name $kind $clock $rf $value
                    }
                }
            }
        }
    }
    foreach rf {rise fall} {
        foreach {side kind} {max output min early_output} {
            foreach end [find_timing_paths -${rf}_to $outputs -path_delay $side -group_path_count 100000 \
                -endpoint_path_count 1] {
                if {[$end target_clk] eq "NULL"} {
                    continue
                }
                dict set found [get_full_name [$end pin]] $kind [get_name [$end target_clk]] $rf \
                    [ps [$end data_arrival_time]]
            }
        }
    }
    return $found
}

set start_time [clock seconds]
set derated [port_timing]
unset_timing_derate
set plain [port_timing]
puts "port timing of [llength $inputs] inputs and [llength $outputs] outputs in [expr {[clock seconds] - $start_time}] s"

# ports
foreach port [concat $inputs $outputs] {
    set name [get_full_name $port]
    if {![dict exists $directions $name]} {
        report FAIL ports "$name is not a pin of the model"
    }
}

dict for {name direction} $directions {
    if {$name ni {VDD VSS} && ![llength [get_ports -quiet $name]]} {
        report FAIL ports "$name of the model is not a port of the design"
    }
}

# comparison
# write_timing_model leaves out the sdc's derates, so the model is compared with the
# timing without them. the derated timing gives the share of on-chip variation.
# a clock-to-output table is indexed by the whole load of the block's driver, of which the
# output pin's capacitance is the block's own net, and a timer at the top adds the load
# outside to it. the table is read at the pin capacitance and the top's load.
set kinds [expr {$top_load == 0 ? {setup hold output} : {output}}]
set compared 0
set worst [dict create setup {0 -} hold {0 -} output {0 -}]
set variation [dict create setup {0 -} hold {0 -} output {0 -}]
set offenders {}
set summary {}
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $plain] [dict keys $model]]]] {
    foreach kind $kinds {
        set clocks [lsort -unique [concat \
            [expr {[dict exists $plain $name $kind] ? [dict keys [dict get $plain $name $kind]] : {}}] \
            [expr {[dict exists $model $name $kind] ? [dict keys [dict get $model $name $kind]] : {}}]]]
        foreach clock $clocks {
            foreach rf {rise fall} {
                set measured [dict exists $plain $name $kind $clock $rf]
                set modelled [dict exists $model $name $kind $clock $rf]
                if {$measured && !$modelled} {
                    lappend offenders "$name $kind $rf to $clock is timed but missing from the model"
                    continue
                }
                if {!$measured} {
                    lappend offenders "$name $kind $rf to $clock is in the model but has no timed path"
                    continue
                }
                set sta [dict get $plain $name $kind $clock $rf]
                set value [dict get $model $name $kind $clock $rf]
                if {$kind eq "output"} {
                    if {![dict exists $capacitances $name]} {
                        lappend offenders "$name has a clock-to-output table but no pin capacitance in the model"
                        continue
                    }
                    set value [at_load $value [expr {[dict get $capacitances $name] + $top_load}]]
                }
                incr compared
                set difference [expr {$value - $sta}]
                set shortfall [expr {$kind eq "output" ? [wire_shortfall $name] : $tolerance}]
                if {$difference < -$shortfall || $difference > $tolerance} {
                    lappend offenders [format "%s %s %s to %s: model %.2f ps, timing %.2f ps" $name $kind $rf $clock $value $sta]
                }
                if {abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
                    dict set worst $kind [list $difference "$name $rf"]
                }
                if {![dict exists $derated $name $kind $clock $rf]} {
                    lappend offenders "$name $kind $rf to $clock has no timed path with derates"
                    continue
                }
                set share [expr {[dict get $derated $name $kind $clock $rf] - $value}]
                if {$share > [lindex [dict get $variation $kind] 0]} {
                    dict set variation $kind [list $share "$name $rf"]
                }

                # worst figures by interface
                set key [list [interface $name] $clock]
                set figures [expr {[dict exists $summary $key] ? [dict get $summary $key] : {}}]
                foreach {figure number} [list $kind $value ${kind}_variation $share] {
                    if {![dict exists $figures $figure] || $number > [dict get $figures $figure]} {
                        dict set figures $figure $number
                    }
                }
                if {$kind eq "output"} {
                    set early [dict get $derated $name early_output $clock $rf]
                    if {![dict exists $figures early_output] || $early < [dict get $figures early_output]} {
                        dict set figures early_output $early
                    }
                }
                dict set summary $key $figures
            }
        }
    }
}

if {[llength $offenders]} {
    report FAIL arcs "[llength $offenders] of $compared arcs outside the tolerance or missing, first [join [lrange $offenders 0 9] {; }]"
} elseif {$compared == 0} {
    report FAIL arcs "no arc was compared"
} else {
    if {$top_load == 0} {
        report PASS arcs "$compared arcs of the model within $tolerance ps of the timing without derates"
    } else {
        report PASS arcs "$compared clock-to-output arcs with $top_load fF at the top within $tolerance ps of the timing without derates, or below it by no more than the wire's elmore share besides"
    }
}
dict for {kind figure} $worst {
    lassign $figure difference where
    puts [format "worst difference %-6s %7.3f ps at %s" $kind $difference $where]
}
dict for {kind figure} $variation {
    lassign $figure share where
    puts [format "on-chip variation %-6s %7.1f ps at %s" $kind $share $where]
}

# summary by interface
puts [format "%-11s %-5s %8s %8s %8s %8s %8s %8s %8s" interface clock setup hold output early ocv_setup ocv_hold ocv_output]
dict for {key figures} $summary {
    set row [list]
    foreach figure {setup hold output early_output setup_variation hold_variation output_variation} {
        lappend row [expr {[dict exists $figures $figure] ? [format "%.1f" [dict get $figures $figure]] : "-"}]
    }
    puts [format "%-11s %-5s %8s %8s %8s %8s %8s %8s %8s" {*}$key {*}$row]
}

finish
