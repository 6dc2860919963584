# Long-life grade, layout part; the timing part is constraints/grade.sdc
set block [ord::get_db_block]

# Clock trunk rule
# Trunks from the root to the last buffer level run on Metal4 and Metal5 at
# twice the width and twice the spacing of the layer's own rule.
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk \
        -width {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1} \
        -spacing {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1}
}

# Current density limits
# The technology LEF gives one DC average limit a layer, in mA per um of wire
# width or mA per cut; we take it as the 125 C value and allow 80% of it.
set derating 0.8
set tech_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
set input [open $tech_lef]
set output [open $build/grade_current_limits.csv w]
puts $output "# DC current limits at 80% of $tech_lef"
puts $output "layer,type,lef_limit,limit,unit"
set layer ""
while {[gets $input line] >= 0} {
    regsub {#.*} $line {} line
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line - name]} {
        set layer $name
        set type ""
    } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line - value]} {
        set type $value
    } elseif {[regexp {^\s*END\s+(\S+)} $line - name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)} $line - value]} {
        set unit [expr {$type eq "CUT" ? "mA/cut" : "mA/um"}]
        puts $output [format "%s,%s,%g,%g,%s" $layer [string tolower $type] $value [expr {$derating * $value}] $unit]
    }
}
close $input
close $output
