set from synth
source flow/load.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::micron)} }

# OUTLINE
set slice_master [[ord::get_db] findMaster acu_slice]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
# place_macro puts a macro's pins on tracks, which can move it by up to one M5 pitch, so the row
# has 0.2 um to spare.
set core_width [expr {4 * $slice_width + 3 * $slice_channel + 0.2}]
set core_height [expr {2 * ($slice_height + $edge_strip) + $spine_height}]
set core_rows [expr {int(ceil($core_height / 0.27 - 1e-6))}]
set core_sites [expr {int(ceil($core_width / 0.054))}]
initialize_floorplan -site $site -core_space $core_margin {*}[core_size_options $core_rows $core_sites]
source $platform_dir/openRoad/make_tracks.tcl
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
utl::report [format "outline: %.2f x %.2f um, %.2f:1" $die_width $die_height [expr {$die_width / $die_height}]]

# SLICES
# Slice i sits opposite SM i: 0 to 3 west to east in the north row, 4 to 7 in the south row.
# The south row is mirrored about x, so every slice has its bank side on the long edge and its
# spine side on the spine.
set north_y [expr {$core_top - $edge_strip - $slice_height}]
set south_y [expr {$core_bottom + $edge_strip}]
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == acu_slice" *] { get_full_name $cell }]]
if {[llength $slices] != 8} { error "expected eight slices, found $slices" }
foreach slice $slices {
    regexp {(\d+)$} $slice -> index
    set column [expr {$index % 4}]
    set x [expr {$core_left + $column * ($slice_width + $slice_channel)}]
    if {$index < 4} {
        place_macro -macro_name $slice -location [list $x $north_y] -orientation R0
    } else {
        place_macro -macro_name $slice -location [list $x $south_y] -orientation MX
    }
    [$block findInst $slice] setPlacementStatus FIRM
}

# PINS
# Each bank port lies straight over its slice pin, on the same layer, so the wire is a short drop
# across the edge strip.
foreach port [get_ports bank*] {
    set name [get_full_name $port]
    set net [[$block findBTerm $name] getNet]
    set slice_pin ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] eq $slice_master} { set slice_pin $iterm }
    }
    if {$slice_pin eq ""} { error "$name reaches no slice pin" }
    set box [$slice_pin getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {[[$slice_pin getInst] getOrient] eq "R0" ? $die_height : 0.0}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
}

# SM ports stand on the long edge over their slice and reach the spine across it on M7. Beside the
# allocators' fence they keep to the part of the slice over their own column's fence.
set centre [expr {$core_left + 2 * $slice_width + 1.5 * $slice_channel}]
foreach slice $slices {
    regexp {(\d+)$} $slice -> index
    set box [[$block findInst $slice] getBBox]
    set edge [expr {$index < 4 ? "top" : "bottom"}]
    set left [expr {max([um [$box xMin]], $index % 4 == 2 ? $centre + $allocator_width / 2 : 0)}]
    set right [expr {min([um [$box xMax]], $index % 4 == 1 ? $centre - $allocator_width / 2 : 1e6)}]
    set_io_pin_constraint -pin_names [get_ports sm${index}_*] -region "$edge:$left-$right"
}

# Clock, reset and scan enter on the short edges. The clock trunk starts at the west end of the spine.
# Each chain's ends go to the short edge nearer its flops: slice i owns bits 4i to 4i+3, and the
# top's own four chains are stitched in bands from west to east.
set spine_centre [expr {$die_height / 2.0}]
place_pin -pin_name clk_core -layer M6 -location [list 0 $spine_centre] -force_to_die_boundary
set west_scan {}
set east_scan {}
for {set bit 0} {$bit < 36} {incr bit} {
    set column [expr {$bit < 32 ? ($bit / 4) % 4 : $bit - 32}]
    set ports [get_ports [list "scan_in\[$bit\]" "scan_out\[$bit\]"]]
    if {$column < 2} { lappend west_scan {*}$ports } else { lappend east_scan {*}$ports }
}
set_io_pin_constraint -pin_names [concat [get_ports {rst_n scan_en}] $west_scan] -region left:*
set_io_pin_constraint -pin_names $east_scan -region right:*
if {[info exists released_pins]} {
    source flow/released_pins.tcl
    place_released_pins $released_pins
} else {
    place_pins -hor_layers M6 -ver_layers M7 -corner_avoidance 2
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $slice_keepout -halo_width_y $slice_keepout

# POWER GRID
# Rails and M5 straps in the top's own rows; M8 and M9 over the whole strip. The M8 straps drop to
# the slices' M5 straps, which are the slices' supply pins. The bumps land on M9.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
# The first VDD and VSS straps of M8 stand either side of the south strip's centre line. The
# north strip's centre line and those of both slice rows lie whole half-pitches from it, where
# the nets swap, so each strip has a strap of each net and each slice's centre row runs midway
# between a VDD and a VSS strap.
set m8_offset [expr {$edge_strip / 2 - ($m8_width + $m8_spacing) / 2}]
set half_pitch [expr {$m8_pitch / 2}]
foreach {what distance} [list "the north strip" [expr {$core_height - $edge_strip}] \
        "the south slices' centre row" [expr {$edge_strip / 2 + $slice_height / 2}] \
        "the north slices' centre row" [expr {$north_y - $south_y + $edge_strip / 2 + $slice_height / 2}]] {
    set phase [expr {fmod($distance + 1e-6, $half_pitch)}]
    if {$phase > 1e-3 && $phase < $half_pitch - 1e-3} {
        error [format "%s lies %.3f um off the middle between two M8 straps" $what $phase]
    }
}
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
if {$m9_group == 1} {
    add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$bump_pitch / 4}]
} else {
    # Each bump lands on a group of straps, which must come from one command: pdngen drops a strap
    # that a second command puts this close to another. One more strap of each net lies midway.
    set group_span [expr {($m9_group - 1) * $m9_group_pitch}]
    set group_spacing [expr {$m9_group_pitch - $m9_width}]
    foreach {net offset} [list VSS [expr {$bump_pitch / 4}] VDD [expr {3 * $bump_pitch / 4}]] {
        add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $group_spacing -pitch $m9_pitch \
            -offset [expr {$offset - $group_span / 2}] -nets [lrepeat $m9_group $net]
    }
    add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$bump_pitch / 2}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name slices -voltage_domains CORE -macro -cells acu_slice -halo $slice_keepout
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]
pdngen

# SCAN FLOPS
source flow/scan_replace.tcl

# COLUMN REGIONS
# Every bus reaches all eight columns, so placement alone gathered the columns near the middle of
# the strip in no useful order, some 200 to 400 um from their SM and slice. The registers and clock
# gates of each column pair are fenced in the spine over their slices. The placer keeps every other
# cell out of a fence, so the rows along the spine's edges stay free for the placer's buffers and
# the shared logic. The scan swap makes new flops, so the fences follow it.
set fence_bottom [expr {$south_y + $slice_height + $slice_keepout + $column_margin}]
set fence_top [expr {$north_y - $slice_keepout - $column_margin}]
set members [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^g_column\\?\[(\d)\\?\]\.u_(req|rsp)_column\.} $name -> index]} {
        dict lappend members column[expr {$index % 4}] $inst
    } elseif {[regexp {^u_(req_allocator|rsp_allocator|config)\.} $name]} {
        dict lappend members allocators $inst
    }
}

# FAN-IN CONES
# The logic behind each fence's registers is traced back to other registers and joins the first
# fence that reaches it. Left free, the 8:1 muxes of a column stood next to their sources, up to
# 470 um from their column, and their partial results crossed the centre of the spine beside the
# buses. A cell that a second fence reaches too, such as a bus driver, stays free, but the logic
# behind it keeps its first fence.
proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}
}
array set owner {}
dict for {name insts} $members {
    set queue {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SI SE}} {
                lappend queue [$iterm getNet]
            }
        }
    }
    for {set i 0} {$i < [llength $queue]} {incr i} {
        set net [lindex $queue $i]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[is_register $inst]} continue
        set cell [$inst getName]
        if {[info exists owner($cell)]} {
            if {$owner($cell) ni [list $name shared]} { set owner($cell) shared }
            continue
        }
        set owner($cell) $name
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend queue [$iterm getNet] }
        }
    }
}
foreach cell [array names owner] {
    if {$owner($cell) ne "shared"} { dict lappend members $owner($cell) [$block findInst $cell] }
}

proc fence {name left bottom right top} {
    global block micron members
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($left * $micron)}] [expr {round($bottom * $micron)}] \
        [expr {round($right * $micron)}] [expr {round($top * $micron)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst [dict get $members $name] { $group addInst $inst }
    utl::report [format "region %s: %.2f to %.2f by %.2f to %.2f um, %d cells" $name $left $right \
        $bottom $top [llength [dict get $members $name]]]
}
for {set column 0} {$column < 4} {incr column} {
    set left [expr {$core_left + $column * ($slice_width + $slice_channel) - $slice_channel / 2}]
    set right [expr {$left + $slice_width + $slice_channel}]
    set left [expr {max($left, $core_left, $column == 2 ? $centre + $allocator_width / 2 : 0)}]
    set right [expr {min($right, [um [$core xMax]], $column == 1 ? $centre - $allocator_width / 2 : 1e6)}]
    fence column$column $left $fence_bottom $right $fence_top
}

# The allocators and the configuration registers talk to every column and stand at the centre.
# Their fence stays on through the detailed stages, so that the buses' repeaters keep out of it.
fence allocators [expr {$centre - $allocator_width / 2}] $fence_bottom [expr {$centre + $allocator_width / 2}] $fence_top

# PLACER SETTINGS
source tools/top_layout.tcl

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
write_db $out/floorplan.odb
write_def $out/floorplan.def
