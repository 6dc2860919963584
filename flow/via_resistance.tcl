# Cut resistance
# The platform's RC file writes a tenth of the technology LEF's cut resistance
# into the database, where extraction reads it, so routed clock trunks came
# out with a third of their resistance. The LEF's values are read before that
# file and put back after it.
set tech [ord::get_db_tech]
set cut_resistance {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
        dict set cut_resistance [$layer getName] [$layer getResistance]
    }
}

source $platform/setRC.tcl

dict for {name ohms} $cut_resistance {
    set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
    [$tech findLayer $name] setResistance $ohms
}
puts "parasitics: cut resistance from the technology LEF, [dict size $cut_resistance] layers"
