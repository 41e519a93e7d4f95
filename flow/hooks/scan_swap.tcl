# Scan flops in place of plain ones, before the power grid

set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set block [ord::get_db_block]
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}

# The twin has two more pins, which odb's swapMaster refuses, so each flop is made anew under its own name.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr kept
        [$inst findITerm SCE] connect $scan_enable
        continue
    }
    if {![dict exists $scan_twins $master]} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $master]] $name]
    dict for {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    if {$status ne "NONE"} {
        $scan setOrient $orient
        $scan setLocation $x $y
        $scan setPlacementStatus $status
    }
    incr swapped
}

# Any other flip-flop would be left out of the chains.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_*df* [$master getName]] && [$master findMTerm SCE] eq "NULL"} {
        error "scan: [$inst getName] ([$master getName]) has no scan twin"
    }
}
puts "scan: $swapped flops made scan flops, $kept already scan flops"
