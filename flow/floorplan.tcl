source flow/setup.tcl

# KIT AND NETLIST
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach sram $grade3::srams {
    read_lef [grade3::lef_path $kit $sram]
}
read_corners
read_verilog $build/synth.v
link_design $top
set block [ord::get_db_block]

# OUTLINE
# The core was sized at RTL freeze for 45% of that netlist's cells
# (360,419 um2) and the macros, and the die area joined the limits then. It
# keeps that size, so later RTL starts a little above 45%: the gated SRAM
# ports of release 1.4 gave 45.13%, and a core sized for them a die of
# 4,959,477 um2 against the 4,950,000 um2 goal. The margins keep the die at
# the same 1.4 aspect as the core.
set utilization 0.45
set frozen_cell_area 360419.0
set aspect 1.4
set row_height 2.72
set site_width 0.46
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($frozen_cell_area + $macro_area) / $utilization}]
set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($aspect * $core_height / $site_width) * $site_width}]
set margin_y [expr {4 * $row_height}]
set margin_x [expr {round($aspect * $margin_y / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# MACROS
# Rows of buffers north and south, TAPS and LLR in the centre band. North
# macros face port 0 down into the band, south macros are mirrored to face
# it too, and port 1 of both rows faces a capture strip at the die edge.
set edge 60.0                   ;# macro to core edge, the port-1 capture strips
set channel 100.0               ;# between neighbouring macros
set halo 4.0

proc find_macro {unit} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*${unit}?u_macro" [$inst getName]]} {
            return $inst
        }
    }
    error "no macro found for $unit"
}

proc size_of {unit} {
    set master [[find_macro $unit] getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Macro edges sit on the site grid. place_macro then aligns the pins to the
# tracks, which can move a macro by a fraction of a micron; a macro that
# ends up nearer the core edge than planned moves one site further in.
proc place_unit {unit x y orientation} {
    global core_x0 core_y0 core_x1 core_y1 site_width halo edge
    set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    set inst [find_macro $unit]
    foreach attempt {1 2} {
        $inst setPlacementStatus UNPLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set box [$inst getBBox]
        set west [expr {[microns [$box xMin]] - $core_x0 - $edge}]
        set east [expr {$core_x1 - $edge - [microns [$box xMax]]}]
        set south [expr {[microns [$box yMin]] - $core_y0 - $edge}]
        set north [expr {$core_y1 - $edge - [microns [$box yMax]]}]
        if {min($west, $east, $south, $north) >= 0} break
        if {$west < 0} { set x [expr {$x + $site_width}] }
        if {$east < 0} { set x [expr {$x - $site_width}] }
        if {$south < 0} { set y [expr {$y + $site_width}] }
        if {$north < 0} { set y [expr {$y - $site_width}] }
    }
    odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
    $inst setPlacementStatus FIRM
    return [list [microns [$box xMin]] [microns [$box yMin]]]
}

lassign [size_of u_buf_a0] buffer_width buffer_height
lassign [size_of u_taps] taps_width taps_height
lassign [size_of u_llr] llr_width llr_height

set north_y [expr {$core_y1 - $edge - $buffer_height}]
set south_y [expr {$core_y0 + $edge}]
set west_x [expr {$core_x0 + $edge}]
set second_x [expr {$west_x + $buffer_width + $channel}]
set third_x [expr {$second_x + $buffer_width + $channel}]
set llr_x [expr {$core_x1 - $edge - $llr_width}]
set llr_y [expr {($south_y + $buffer_height + $north_y - $llr_height) / 2}]
# TAPS stands a channel west of LLR and a channel below the north row, so
# that its port 1 faces open band whatever the core's width.
set taps_x [expr {$llr_x - $channel - $taps_width}]
set taps_y [expr {$north_y - $channel - $taps_height}]

lassign [place_unit u_buf_a0 $west_x $north_y R0] a0_x a0_y
lassign [place_unit u_buf_b0 $second_x $north_y R0] b0_x b0_y
lassign [place_unit u_buf_a1 $west_x $south_y MX] a1_x a1_y
lassign [place_unit u_buf_b1 $second_x $south_y MX] b1_x b1_y
lassign [place_unit u_cov $third_x $south_y MX] cov_x cov_y
lassign [place_unit u_taps $taps_x $taps_y R0] taps_x taps_y
lassign [place_unit u_llr $llr_x $llr_y R0] llr_x llr_y

if {$taps_y < $cov_y + $buffer_height + 70.0} {
    error "TAPS at y $taps_y runs into COV: the core is too low for the macro rows"
}

# KEEP-OUTS
# Soft blockages keep logic out of the channels between macros, whose
# mouths global routing needs, and registers out of the north-east corner.
set south_top [expr {$south_y + $buffer_height}]
set north_top [expr {$north_y + $buffer_height}]
create_blockage -soft -region [list [expr {$a0_x + $buffer_width}] $north_y $b0_x $north_top]
create_blockage -soft -region [list [expr {$a1_x + $buffer_width}] $south_y $b1_x $south_top]
create_blockage -soft -region [list [expr {$b1_x + $buffer_width}] $south_y $cov_x $south_top]
create_blockage -soft -region [list [expr {$taps_x + $taps_width}] [expr {max($taps_y, $llr_y)}] \
    $llr_x [expr {min($taps_y + $taps_height, $llr_y + $llr_height)}]]
create_blockage -soft -region [list [expr {$b0_x + $buffer_width + $channel}] [expr {$taps_y + $taps_height + $edge}] \
    $core_x1 $core_y1]

# ROWS AND TAPS
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo -halo_width_y $halo

# PINS
# Each interface sits on its edge, bits in order. Pins on the south edge
# are on met2 tracks, pins on the west and east edges on met3 tracks.
proc spread_pins {names side from to} {
    global die_width
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        switch $side {
            south {
                set x [expr {0.23 + round(($position - 0.23) / 0.46) * 0.46}]
                place_pin -pin_name $name -layer met2 -location [list $x 0.5] -pin_size {0.28 1.0}
            }
            west {
                set y [expr {0.34 + round(($position - 0.34) / 0.68) * 0.68}]
                place_pin -pin_name $name -layer met3 -location [list 0.5 $y] -pin_size {1.0 0.3}
            }
            east {
                set y [expr {0.34 + round(($position - 0.34) / 0.68) * 0.68}]
                place_pin -pin_name $name -layer met3 -location [list [expr {$die_width - 0.5}] $y] -pin_size {1.0 0.3}
            }
        }
        set position [expr {$position + $step}]
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

spread_pins {clk_dsp hclk rst_dsp_n hresetn} south 20.0 100.0

set samples [concat [bus smp_data 48] smp_first smp_valid smp_ready]
spread_pins $samples west [expr {$south_top + $channel}] [expr {$north_y - $channel}]

set ahb [concat ahb_hsel [bus ahb_haddr 12] [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] ahb_hready \
    [bus ahb_hwdata 32] [bus ahb_hrdata 32] ahb_hreadyout ahb_hresp ahb_irq]
spread_pins $ahb south [expr {$a1_x + $buffer_width + $halo}] [expr {$b1_x - $halo}]

set scan [concat scan_en test_mode [bus scan_in 8] [bus scan_out 8]]
spread_pins $scan south [expr {$b1_x + $buffer_width + $halo}] [expr {$cov_x - $halo}]

set soft_bits [concat [bus sb_data 8] sb_last sb_valid sb_ready]
spread_pins $soft_bits east $llr_y [expr {$llr_y + $llr_height}]

# REPORT
set report [open $build/floorplan.txt w]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts $report [format "cells %.0f um2, macros %.0f um2, utilization %.2f%%" $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach unit {u_buf_a0 u_buf_b0 u_buf_a1 u_buf_b1 u_cov u_taps u_llr} {
    set inst [find_macro $unit]
    set box [$inst getBBox]
    puts $report [format "%-9s %-3s %8.2f %8.2f %8.2f %8.2f" $unit [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report

write_db $build/floorplan.odb
