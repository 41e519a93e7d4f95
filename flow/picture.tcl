# Picture of a layout from its DEF: CID_PICTURE_DEF, CID_PICTURE_LEFS and CID_PICTURE_PNG from the make include

foreach lef $::env(CID_PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(CID_PICTURE_DEF)

# Filler cells hide the placement, and the power straps hide the signal wires.
set width 1000
if {[info exists ::env(CID_PICTURE_WIDTH)]} {
    set width $::env(CID_PICTURE_WIDTH)
}
save_image -width $width -display_option {Instances/Physical/* false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(CID_PICTURE_PNG)
