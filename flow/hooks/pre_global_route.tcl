# Global route hook: routing resources, then antenna diodes at the pins of the hardened blocks

source $::env(FASTROUTE_TCL)

# The top's own antenna check counts a block's gates by its abstract, and the kit's deck passes most nets
# into a block, since a driver that only a higher metal joins counts as protection. A diode beside each of
# the block's inputs, and beside each gate that the block drives, protects them whatever the counts say.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::cid_diodes 0

proc cid_add_diode {net x y} {
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set diode [odb::dbInst_create [ord::get_db_block] $master "block_diode_$::cid_diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    # The buffer trees' nets are kept untouched; a diode is the one load they may take on.
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    $diode setDoNotTouch 1
    incr ::cid_diodes
}

foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(CID_DIODE_BLOCKS) [[$inst getMaster] getName]] < 0} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            # Just outside the block's edge beside the pin; legalizing puts it on the nearest free site.
            lassign [$iterm getAvgXY] found x y
            if {$x - [$box xMin] < [$box xMax] - $x} {
                set x [expr {[$box xMin] - 3 * $units}]
            } else {
                set x [expr {[$box xMax] + 2 * $units}]
            }
            cid_add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [$load getInst] eq $inst} continue
                lassign [[$load getInst] getLocation] x y
                cid_add_diode $net $x $y
            }
        }
    }
}
global_connect
detailed_placement
puts "antenna diodes: $::cid_diodes beside the pins of $::env(CID_DIODE_BLOCKS)"
