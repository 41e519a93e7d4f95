# Wire and via RC of the layout's estimates (placement, clock tree synthesis, repair, global routing), set for
# each corner so that they agree with sign-off's extraction of the routed layout
#
# The values come from flow/rc_correlation.py on release 1.2's routed layouts (run 29) against sign-off's
# extraction of the same routing, fitted layer by layer and via by via over every net of 20 um and more (run
# record 30, "Layer and via RC"):
# - Metal2 to Metal5 carry 0.44 ohm per um of wire at every corner, and each via 20 ohm. The platform's
#   defaults gave the vias 2 ohm, and the layout tool's extraction took that value too, so long nets, with a
#   via every 20 to 30 um, had a quarter to a third of sign-off's resistance.
# - Sign-off takes the nominal rules' capacitance 1.12 times at the slow corner and 0.88 times at the fast
#   one; resistance is the same at every corner.
# - Capacitance per um depends on the routing's density: the top's wires have 20 to 40% more coupling than
#   the slice's, so each level has its own figures (nominal, fF per um). Metal1 carries almost no routing;
#   it takes Metal2's figure.
# - Placement has no layers: its estimate takes the whole-net figures of nets of 300 um and more (wire and
#   vias together, sign-off's slow corner): the slice 1.42 ohm and 0.165 fF per um on signal nets, 1.50 and
#   0.138 on clock nets; the top 1.10 and 0.182, 1.27 and 0.127.
# Units are those of the libraries: kohm and pF per um, kohm per via.

set cid_rc_level $::env(DESIGN_NAME)
set cid_rc_capacitance {
    cid_slice {Metal1 0.1394 Metal2 0.1394 Metal3 0.1563 Metal4 0.1163 Metal5 0.1338}
    cid_top   {Metal1 0.1956 Metal2 0.1956 Metal3 0.1769 Metal4 0.1590 Metal5 0.1338}
}
# placement: signal ohm/um, signal fF/um, clock ohm/um, clock fF/um at the slow corner
set cid_rc_wire {
    cid_slice {1.42 0.165 1.50 0.138}
    cid_top   {1.10 0.182 1.27 0.127}
}
set cid_rc_resistance {Metal1 0.6875 Metal2 0.44 Metal3 0.44 Metal4 0.44 Metal5 0.44 TopMetal1 0.011 TopMetal2 0.0055}
set cid_rc_vias {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set cid_rc_factor {slow 1.12 typ 1.0 fast 0.88}

# The database keeps a resistance for each cut layer, which the extraction reads. The platform's own RC script,
# which the flow's detailed placement step still sources, writes 2 ohm there; the technology LEF has 20.
dict for {via ohms} $cid_rc_vias {
    [[ord::get_db_tech] findLayer $via] setResistance $ohms
}

if {![dict exists $cid_rc_capacitance $cid_rc_level]} {
    error "rc.tcl: no wire capacitance for the level $cid_rc_level"
}
foreach cid_rc_corner [sta::corners] {
    set name [$cid_rc_corner name]
    if {![dict exists $cid_rc_factor $name]} {
        error "rc.tcl: no capacitance factor for the corner $name"
    }
    set factor [dict get $cid_rc_factor $name]
    dict for {layer ohms} $cid_rc_resistance {
        set ff [expr {[dict exists [dict get $cid_rc_capacitance $cid_rc_level] $layer] ?
                      [dict get $cid_rc_capacitance $cid_rc_level $layer] : 0.0}]
        # TopMetal1 and TopMetal2 carry supply straps only; their capacitance is left at a small figure
        if {$ff == 0.0} { set ff 0.05 }
        set_layer_rc -corner $name -layer $layer -resistance [expr {$ohms * 1e-3}] \
            -capacitance [expr {$ff * $factor * 1e-3}]
    }
    dict for {via ohms} $cid_rc_vias {
        set_layer_rc -corner $name -via $via -resistance [expr {$ohms * 1e-3}]
    }
    lassign [dict get $cid_rc_wire $cid_rc_level] signal_r signal_c clock_r clock_c
    # the whole-net figures are the slow corner's; capacitance scales to the other corners
    set scale [expr {$factor / 1.12}]
    set_wire_rc -corner $name -signal -resistance [expr {$signal_r * 1e-3}] -capacitance [expr {$signal_c * $scale * 1e-3}]
    set_wire_rc -corner $name -clock -resistance [expr {$clock_r * 1e-3}] -capacitance [expr {$clock_c * $scale * 1e-3}]
}
