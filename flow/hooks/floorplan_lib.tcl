# Placement by query for the floorplan hook

proc cid_microns_to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Hard placement blockage and routing obstructions on every layer, and rows cut back to its west edge.
proc cid_keepout {box} {
    set block [ord::get_db_block]
    lassign [lmap value $box { cid_microns_to_dbu $value }] x0 y0 x1 y1
    create_blockage -region $box
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= $y1 || [$row_box yMax] <= $y0 || [$row_box xMax] <= $x0} continue
        set name [$row getName]
        set site [$row getSite]
        lassign [$row getOrigin] origin_x origin_y
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        set sites [expr {($x0 - $origin_x) / $spacing}]
        odb::dbRow_destroy $row
        if {$sites > 0} {
            odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
        }
    }
}

# Places every instance of master whose name matches pattern at the entry of table keyed by the pattern's captures.
proc cid_place_macros {master pattern table halo} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set placed {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [$inst getName]
        set match [regexp -inline -- $pattern $name]
        if {$match eq ""} {
            error "floorplan: instance $name of $master does not match $pattern"
        }
        set key [lrange $match 1 end]
        if {![dict exists $table $key]} {
            error "floorplan: no place for $name ($key)"
        }
        if {[dict exists $placed $key]} {
            error "floorplan: $name and [dict get $placed $key] both match $key"
        }
        lassign [dict get $table $key] x y orient
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        set margin [cid_microns_to_dbu $halo]
        set region {}
        foreach {value limit side} [list \
                [expr {[$box xMin] - $margin}] [$die xMin] max [expr {[$box yMin] - $margin}] [$die yMin] max \
                [expr {[$box xMax] + $margin}] [$die xMax] min [expr {[$box yMax] + $margin}] [$die yMax] min] {
            lappend region [expr {[tcl::mathfunc::$side $value $limit] / double([$block getDbUnitsPerMicron])}]
        }
        create_blockage -region $region
        dict set placed $key $name
    }
    foreach key [dict keys $table] {
        if {![dict exists $placed $key]} {
            error "floorplan: no instance of $master for $key"
        }
    }
    puts "floorplan: placed [dict size $placed] instances of $master"
}

proc cid_place_pins {layer entries} {
    set block [ord::get_db_block]
    foreach {name location} $entries {
        if {[$block findBTerm $name] eq "NULL"} {
            error "floorplan: no port $name"
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
}

proc cid_check_all_pins_placed {} {
    set missing {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [llength [$bterm getBPins]] == 0} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing]} {
        error "floorplan: ports without a place: [lrange $missing 0 9]"
    }
}

# A region for global placement only: the cells whose names match one of the patterns, and the logic that
# feeds nothing but them, are placed inside box; macros among them only draw their logic in. The global
# placement hook removes the region again.
proc cid_guide_region {name box patterns} {
    set block [ord::get_db_block]
    set members {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[regexp -- $pattern [$inst getName]]} {
                dict set members $inst 1
                break
            }
        }
    }
    set registers [dict size $members]
    if {$registers == 0} {
        error "floorplan: no instance matches $patterns for $name"
    }

    # Logic whose every load is a member joins, until no more do.
    set added 1
    while {$added} {
        set added 0
        foreach inst [$block getInsts] {
            if {[dict exists $members $inst] || [[$inst getMaster] isBlock]
                    || [[$inst getMaster] isSequential]} continue
            set loads 0
            set inside 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                if {[llength [$net getBTerms]]} {
                    set inside 0
                }
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    incr loads
                    if {![dict exists $members [$load getInst]]} {
                        set inside 0
                    }
                }
            }
            if {$inside && $loads} {
                dict set members $inst 1
                set added 1
            }
        }
    }

    lassign [lmap value $box { cid_microns_to_dbu $value }] x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    foreach inst [dict keys $members] {
        if {![[$inst getMaster] isBlock]} {
            $region addInst $inst
        }
    }
    puts "floorplan: $name holds $registers named instances and [expr {[dict size $members] - $registers}] more"
}
