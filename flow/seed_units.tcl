# Starting places by unit
# Before the first placement each cell is put at a random spot in its unit's
# box of the level's plan, so that placement starts from the plan's
# arrangement and refines it by the netlist.
source [file dirname [info script]]/regions.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set seeds [unit_seeds]
set middle [spare_seed]

expr {srand(1)}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    set unit [lindex [split $name .] 0]
    if {[string first . $name] < 0 || ![dict exists $seeds $unit]} {
        regsub {\[\d+\]$} $unit {} unit
    }
    set box [expr {[dict exists $seeds $unit] ? [dict get $seeds $unit] : $middle}]
    lassign $box x0 x1 y0 y1
    set x [expr {round(($x0 + rand() * ($x1 - $x0)) * $dbu)}]
    set y [expr {round(($y0 + rand() * ($y1 - $y0)) * $dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
