source flow/settings.tcl
source flow/load.tcl
open_stage 2_3_pins

set block [ord::get_db_block]

# KEEP-OUT ROWS
# tapcell cuts rows only around macros, so rows that reach into the keep-out blockage are shortened first.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set keepout [$blockage getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= [$keepout yMin] || [$box yMin] >= [$keepout yMax] || [$box xMax] <= [$keepout xMin]} {
            continue
        }
        set site [$row getSite]
        set sites [expr {([$keepout xMin] - [$box xMin]) / [$site getWidth]}]
        set name [$row getName]
        lassign [$row getOrigin] x y
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        if {$sites > 0} {
            odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
        }
    }
}

# ROWS AND TAPS
# Rows are cut around the macros, and each row end gets a tap as its end cap.
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

write_db $::env(FLOW_BUILD)/2_4_taps.odb
