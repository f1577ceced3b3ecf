set from synth
source flow/load.tcl

# OUTLINE
initialize_floorplan -site $site {*}[core_size_options $core_rows $core_sites] -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::micron)} }
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set centre [expr {$die_width / 2.0}]

# MACROS
# Each register file has all its pins on M4 along its west edge; MY turns them to face east.
set pv_array [lmap cell [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] { get_full_name $cell }]
set waiter_rams [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] { get_full_name $cell }]]
if {[llength $pv_array] != 1 || ![string match *pv_array* $pv_array] || [llength $waiter_rams] != 2} {
    error "expected one partial-value array and two waiter list macros, found $pv_array $waiter_rams"
}
proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    list [um [$master getWidth]] [um [$master getHeight]]
}

# An M3 track must fall inside every 24 nm pin of a register file. Where the nearest one lies just
# past the pin, the router reaches the pin from inside the macro and meets its supply bars there.
proc pins_on_track {x pin_centre} {
    set pitch 36
    set offset 9
    set centre [expr {round(($x + $pin_centre) * 1000)}]
    set track [expr {$offset + round(double($centre - $offset) / $pitch) * $pitch}]
    format %.3f [expr {$x + ($track - $centre) / 1000.0}]
}

# The waiter list macros face each other across a channel at the east end. The east one sits on the
# core edge, so no short rows are left behind it.
lassign [macro_size [lindex $waiter_rams 0]] waiter_width waiter_height
set waiter_y [expr {$core_bottom + $macro_rows_clear}]
set waiter_east_x [pins_on_track [expr {$core_right - $waiter_width}] 0.012]
set waiter_west_x [pins_on_track [expr {$waiter_east_x - $waiter_channel - $waiter_width}] [expr {$waiter_width - 0.012}]]
place_macro -macro_name [lindex $waiter_rams 0] -location [list $waiter_west_x $waiter_y] -orientation MY
place_macro -macro_name [lindex $waiter_rams 1] -location [list $waiter_east_x $waiter_y] -orientation R0

# The partial-value array stands west of the centre with its pins facing the CAM and ALU cluster.
lassign [macro_size $pv_array] pv_width pv_height
set pv_x [pins_on_track [expr {$centre - $pv_array_gap - $pv_width}] [expr {$pv_width - 0.012}]]
set pv_y [expr {($core_bottom + $core_top - $pv_height) / 2.0}]
place_macro -macro_name $pv_array -location [list $pv_x $pv_y] -orientation MY

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# PIN EDGES
# M5 is blocked along each register file's pin edge, so that every pin is reached on M4 from the
# channel. A via dropped onto a 24 nm pin from M5 lands 46 nm of M4, which reaches 11 nm past the pin
# towards the supply bars (24 nm behind the pins of the 128x64) and the M4 obstruction.
set m5 [[ord::get_db_tech] findLayer M5]
set pin_edge_block [expr {round($macro_pin_edge_block * $micron)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pin [[$inst findITerm rclk] getBBox]
    if {[$pin xMin] == [$box xMin]} {
        set x1 [$box xMin]
        set x2 [expr {[$box xMin] + $pin_edge_block}]
    } else {
        set x1 [expr {[$box xMax] - $pin_edge_block}]
        set x2 [$box xMax]
    }
    odb::dbObstruction_create $block $m5 $x1 [$box yMin] $x2 [$box yMax]
}

# PINS
# North faces the SM: the bank command pins lie over the bank port and the centre cluster, and the
# bank responses over the waiter channel. South faces the spine: requests under the ingress, then
# configuration, reset, scan and the clock at the centre, then responses under the waiter channel.
# Pins on these edges go on M5 between the straps.
set pv_east [expr {$pv_x + $pv_width}]
set_io_pin_constraint -pin_names [get_ports bank_cmd_*] -region "top:[expr {$core_left + 4}]-[expr {$waiter_west_x - 2}]"
set_io_pin_constraint -pin_names [get_ports bank_rsp_*] -region "top:[expr {$waiter_west_x - 2}]-[expr {$core_right - 2}]"
set_io_pin_constraint -pin_names [get_ports xreq_*] -region "bottom:[expr {$core_left + 4}]-$pv_east"
set_io_pin_constraint -pin_names [get_ports {cfg_* rst_n scan_*}] -region "bottom:$pv_east-[expr {$centre + 12}]"
set_io_pin_constraint -pin_names [get_ports xrsp_*] -region "bottom:[expr {$centre + 12}]-[expr {$core_right - 2}]"
place_pin -pin_name clk_core -layer M5 -location [list $centre 0] -force_to_die_boundary
if {[info exists released_pins]} {
    source flow/released_pins.tcl
    place_released_pins $released_pins
} else {
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
}

# ROWS AND TAPS
# Rows are cut 5 um from the macros' sides, which keeps their pin edges clear.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_keepout_pin_side -halo_width_y $macro_keepout

# POWER GRID
# M1 and M2 rails under the rows, M5 straps over everything. The straps are the slice's supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The register files' supply pins are M4 bars under the straps.
define_pdn_grid -name register_files -voltage_domains CORE -macro -default -halo 1.0
add_pdn_connect -grid register_files -layers {M4 M5}
pdngen

# SCAN FLOPS
source flow/scan_replace.tcl

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
write_db $out/floorplan.odb
write_def $out/floorplan.def
