source flow/setup.tcl

set design $::env(CELL_MIX_DESIGN)
set top rre
if {[info exists ::env(CELL_MIX_TOP)]} { set top $::env(CELL_MIX_TOP) }
set planned_cells 50000
set cell_ceiling 100000                ;# locked limit, twice the plan
set slvt_limit 0.35                    ;# share of logic cells, for leakage

if {![file exists $design]} { error "cell_mix: FAIL $design is missing" }

# DESIGN
suppress_message ORD 2011
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_verilog $design
    link_design $top
}

# COUNT
# Taps, fillers and decaps have no logic and no leakage to speak of, so they are left out of both counts.
# Spare cells and their ties serve no function until an ECO uses them, so they are counted apart.
set cells 0
set macros 0
set physical 0
set spares 0
set flavors {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
        incr physical
        continue
    }
    if {[string match $spare_prefix* [$inst getName]]} {
        incr spares
        continue
    }
    incr cells
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
        error "cell_mix: FAIL [$inst getName] is a [$master getName], of no known threshold flavor"
    }
    dict incr flavors $flavor
}
if {$cells == 0} { error "cell_mix: FAIL $design holds no standard cells" }

# REPORT
set slvt [dict get $flavors SL]
set share [expr {double($slvt) / $cells}]
puts [format "cell_mix: %s: %d cells, %.2f of the planned %d; %d macros, %d taps and fillers, %d spare and tie cells" \
    $design $cells [expr {double($cells) / $planned_cells}] $planned_cells $macros $physical $spares]
puts [format "cell_mix: LVT %d, RVT %d, SLVT %d (%.1f%% of cells, limit %.0f%%)" \
    [dict get $flavors L] [dict get $flavors R] $slvt [expr {100 * $share}] [expr {100 * $slvt_limit}]]

set failures {}
if {$share > $slvt_limit} {
    lappend failures [format "SLVT is %.1f%% of cells, above %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}
if {$cells > $cell_ceiling} {
    lappend failures "$cells cells, above the ceiling of $cell_ceiling"
}
if {[llength $failures]} {
    error "cell_mix: FAIL $design: [join $failures {; }]"
}
puts "cell_mix: $design passes"
