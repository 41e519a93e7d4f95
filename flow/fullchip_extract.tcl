# Extraction of the whole hand-off GDS in Magic with the kit's technology, for the full-chip LVS.
#
#   magic -dnull -noconsole -rcfile KIT.magicrc flow/fullchip_extract.tcl
#
# Environment: CID_LVS_GDS (the GDS), CID_LVS_TOP (its top cell), CID_LVS_BLACKBOX_LEFS (LEF files of the
# kit's blocks that stay black boxes), CID_LVS_OUT (folder for the .ext files and the netlist).
#
# The kit's SRAMs are read from their LEF before the GDS, and the GDS's copies of them are skipped, so that
# they are extracted as cells with pins only. The routing's via cells are flattened into the cells that place
# them: as hundreds of thousands of small subcells they held up the extraction for over 15 minutes a slice.
# Standard cells and the slice stay cells of their own and are extracted once each.

set gds $env(CID_LVS_GDS)
set top $env(CID_LVS_TOP)
set out $env(CID_LVS_OUT)

foreach lef $env(CID_LVS_BLACKBOX_LEFS) {
    lef read $lef
}
gds noduplicates true
gds flatglob VIA_*
gds flatglob via_*
gds flatten true
gds readonly true
gds read $gds
load $top
select top cell
file mkdir $out/ext
extract no all
extract path $out/ext
extract all
ext2spice lvs
ext2spice cthresh infinite
ext2spice -p $out/ext -o $out/$top.spice
puts "fullchip_extract: netlist written to $out/$top.spice"
quit -noprompt
