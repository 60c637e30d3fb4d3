set source_db $::env(FAULT_SOURCE)
set fault_db $::env(FAULT_DB)
set fault_gds $::env(FAULT_GDS)
read_db $source_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set die [$block getDieArea]
set south [expr {[$die yMin] + 10000}]
set north [expr {[$die yMin] + 60000}]

# each planted wire goes on a net of its own: a routed net already has a wire,
# and dbWire_create returns NULL for it
proc fault_wire {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "fault: net $name cannot be created"
    }
    set wire [odb::dbWire_create $net]
    if {$wire eq "NULL"} {
        error "fault: net $name takes no wire"
    }
    return $wire
}

proc track {k} {
    global die
    return [expr {[$die xMin] + 16 + 64 * $k}]
}

# legal shapes on free tracks, which the check must leave alone
set wire [fault_wire fault_m7_legal]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m6 ROUTED
$encoder addPoint [track 3001] $south
$encoder addPoint [track 3001] [expr {$south + 2000}]
$encoder addTechVia [$tech findVia VIA67]
$encoder addPoint [track 3001] $north
$encoder end
set supply [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $supply $m7 [expr {[track 3002] - 16}] $south [expr {[track 3002] + 16}] $north STRIPE

# a signal wire on a reserved track, and a via whose M7 end lands on one
set wire [fault_wire fault_m7_reserved]
$encoder begin $wire
$encoder newPath $m7 ROUTED
$encoder addPoint [track 3000] $south
$encoder addPoint [track 3000] $north
$encoder end
set wire [fault_wire fault_m7_via]
$encoder begin $wire
$encoder newPath $m6 ROUTED
$encoder addPoint [expr {[track 3003] - 200}] $south
$encoder addPoint [track 3003] $south
$encoder addTechVia [$tech findVia VIA67]
$encoder end

# a router patch that widens a wire on a free track toward the next monitor wire
set wire [fault_wire fault_m7_patch]
$encoder begin $wire
$encoder newPath $m7 ROUTED
$encoder addPoint [track 3004] $south
$encoder addPoint [track 3004] [expr {$south + 1000}]
$encoder addRect -48 -100 16 100
$encoder end

# a 160 nm supply strap centred on a free track, 16 nm from the next monitor wire
set supply [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $supply $m7 [expr {[track 3007] - 80}] $south [expr {[track 3007] + 80}] $north STRIPE

# an M7 pin on a reserved track, and a fill shape 16 nm from a monitor wire
set pin [odb::dbBPin_create [$block findBTerm apb_ready]]
odb::dbBox_create $pin $m7 [expr {[track 3009] - 16}] [expr {[$die yMax] - 200}] [expr {[track 3009] + 16}] [$die yMax]
$pin setPlacementStatus PLACED
odb::dbFill_create $block 0 0 $m7 [expr {[track 3013] - 32}] $south [track 3013] $north
puts "fault: two legal and six illegal M7 shapes planted"

write_db $fault_db

# a small stream over the same die with the same kinds of shapes
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] m7_stream.py] $fault_gds \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]] >@ stdout 2>@ stderr
