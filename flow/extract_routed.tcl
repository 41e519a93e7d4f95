# Extraction of a routed database as sign-off extracts it, for the flow's own timing after routing (stage
# reports, the setup ECO, the slice's views for the top's layout)
#
# The kit's extraction rules with 20 ohm a via (flow/rc.tcl puts the technology LEF's via resistance back in
# the database, which the platform's own RC script had set to 2 ohm), then one copy of the parasitics for each
# corner of the session with sign-off's capacitance factor: 1.12 at the slow corner, 1.0 at the typical one
# and 0.88 at the fast one. Resistance is the same at every corner, as in sign-off.

set ::cid_capacitance_factors {slow 1.12 typ 1.0 fast 0.88}
set ::cid_flow_dir [file dirname [file normalize [info script]]]

proc cid_extract {spef} {
    foreach via {Via1 Via2 Via3 Via4} {
        set ohms [[[ord::get_db_tech] findLayer $via] getResistance]
        if {abs($ohms - 20.0) > 1e-6} {
            error "cid_extract: $via has $ohms ohm in the database, not the technology's 20"
        }
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner [sta::corners] {
        set name [$corner name]
        if {![dict exists $::cid_capacitance_factors $name]} {
            error "cid_extract: no capacitance factor for the corner $name"
        }
        set scaled [file rootname $spef]_$name.spef
        puts [exec python3 [file join $::cid_flow_dir scale_spef.py] --in $spef --out $scaled \
            --factor [dict get $::cid_capacitance_factors $name] 2>@1]
        read_spef -corner $name $scaled
    }
}
