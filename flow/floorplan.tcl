source flow/settings.tcl
source flow/load.tcl

# NETLIST
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_verilog $::env(SYNTH_NETLIST)
link_design bigfork_ipf

# AREA
# Each DFFHQN becomes the SDFH of the same drive after the floorplan, so the wider scan flop is counted now.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_allowance 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQN(x[0-9])(_ASAP7_75t_.*)$} [$master getName] -> drive flavor]} {
        set scan_master [[ord::get_db] findMaster SDFH$drive$flavor]
        set scan_allowance [expr {$scan_allowance + double([$scan_master getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr flop_count
    }
}

# OUTLINE
# The core holds the cells, the scan allowance and the macros at the starting utilization, as a rectangle
# twice as tall as it is wide. Across the north edge sit two banks and the keep-out, so the width never
# drops below two bank clusters with their minimum channels plus the keep-out.
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set table_width [expr {double([[[ord::get_db] findMaster $table_master] getWidth]) / $dbu}]
set track_row_step 2.16
set core_area [expr {($cell_area + $scan_allowance + $macro_area) / $utilization}]
set bank_width_min [expr {2 * $table_width + $bank_channel_min}]
set width_min [expr {2 * $bank_width_min + $keepout_size}]
set core_width [expr {max(sqrt($core_area / $aspect_ratio), $width_min)}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
# The height is a multiple of 2.16 um, so the north macros end on an M4 track as the south ones do.
set core_height [expr {round($core_area / $core_width / $track_row_step) * $track_row_step}]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
setup_design

# The check of the placed design reads the area that sized the core.
odb::dbDoubleProperty_create [ord::get_db_block] synthesis_area_um2 [expr {$cell_area + $scan_allowance + $macro_area}]

set start_utilization [expr {($cell_area + $scan_allowance + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: standard cells %.1f um2, scan allowance %.1f um2 for %d flops, macros %.1f um2" \
    $cell_area $scan_allowance $flop_count $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%.1f um2), aspect %.2f, starting utilization %.1f%%" \
    $core_width $core_height [expr {$core_width * $core_height}] [expr {$core_height / $core_width}] \
    [expr {100 * $start_utilization}]]
puts [format "floorplan: die %.3f x %.3f um" $die_x1 $die_y1]

write_db $::env(FLOW_BUILD)/2_1_floorplan.odb
