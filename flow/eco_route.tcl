source flow/setup.tcl
source flow/util.tcl
source flow/eco_setup.tcl

load_eco_corner $eco_dir/eco.odb SS
set_routing_layers -signal $signal_layers -clock $clock_layers

# WIRES OF CHANGED NETS
# A net whose pins changed or moved loses its wires, so that the router rebuilds it whole from its new guides.
set block [ord::get_db_block]
set file [open $eco_dir/rerouted_nets.txt]
set names [lsort -unique [split [string trim [read $file]] \n]]
close $file
set removed 0
foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
puts "eco_route: wires of $removed nets removed"

# PINS WITHOUT ACCESS
# Pins on which an earlier attempt of this round stopped with DRT-1231 (flow/eco_route.sh): their nets lose
# their wires too.
if {[file exists $eco_dir/access_pins.txt]} {
    set file [open $eco_dir/access_pins.txt]
    set pins [split [string trim [read $file]] \n]
    close $file
    foreach pin $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "eco_route: no instance for the pin $pin of access_pins.txt" }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco_route: the pin $pin of access_pins.txt is on no net" }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
        puts "eco_route: [$net getName] routed again for the pin $pin"
    }
}

# A net without wires for another reason (a net that the repair added) is routed as well, and the route is
# skipped only when every net has its wires.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { incr unrouted }
}
puts "eco_route: $unrouted nets without wires"

# DETAILED ROUTE
# ECO_ROUTE_END_ITER stops the router after that many iterations, as ROUTE_END_ITER does for rre.
set end_args {}
if {[info exists ::env(ECO_ROUTE_END_ITER)] && $::env(ECO_ROUTE_END_ITER) ne ""} {
    set end_args [list -droute_end_iter $::env(ECO_ROUTE_END_ITER)]
    puts "eco_route: stopping after $::env(ECO_ROUTE_END_ITER) iterations"
}
if {$unrouted} {
    set start [clock seconds]
    detailed_route -output_drc $eco_dir/reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$end_args
    puts "eco_route: detailed route took [expr {([clock seconds] - $start) / 60}] min"
} else {
    file delete $eco_dir/reports/route_drc.rpt
    puts "eco_route: every net has its wires, detailed route skipped"
}

set violations 0
if {[file exists $eco_dir/reports/route_drc.rpt]} {
    set file [open $eco_dir/reports/route_drc.rpt]
    while {[gets $file line] >= 0} {
        if {[string match violation* $line]} { incr violations }
    }
    close $file
}
puts "eco_route: $violations routing violations"

# The repair of rre ends here: its final stage checks antennas, fills and writes the views.
if {$eco_level eq "rre"} {
    write_db $eco_dir/fix.odb
    exit
}

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check stands in for repair, as for rre.
check_antennas -report_file $eco_dir/reports/antennas.txt

# FILL
set fillers {}
foreach flavor $vt_flavors {
    lappend fillers FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose
global_connect

# VIEWS
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# EXTRACTION AT THE NEW CAPACITANCE
extract_eco_parasitics $eco_rules $eco_dir/final.spef
