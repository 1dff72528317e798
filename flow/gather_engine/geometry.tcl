# gather_engine outline and floorplan regions, in um
# Sourced by every floorplan, placement and check script of the top, so that they share one outline.

namespace eval geometry {

    # Slice slots
    # The band holds the four slices in a row, flush with the core's south edge. A gap of 4.32 um
    # between them is wider than the 2.16 um row halo on each side, so the channels hold no rows and
    # carry only the top's power straps. The slice measured 74.736 x 88.560 um when the outline was
    # fixed. The band's east end keeps 12.1 um spare, so each slice can still grow by 3 um.
    variable margin 1.08
    variable slice_gap 4.32
    variable slice_height 88.56
    variable slice_count 4

    # Channel over the slices
    # All of slice 3 and part of slice 2 lie under the notch, so their buses run west in this channel
    # on the horizontal layers: about 300 response and 250 request and fill signals, 550 in all
    # (a slice has 311 pins: 77 response, 152 request, 76 fill, 6 clock, reset and scan).
    # M2 is left to the cells placed in the channel. M4 gives 1 / 0.048 = 20.8 tracks an um and M6
    # 1 / 0.064 = 15.6. The global router keeps 75% of them, and the VDD and VSS straps take
    # 0.96 um of every 4.32 um of M6, so 20.8 x 0.75 + 15.6 x 0.75 x 0.78 = 24.8 signals an um.
    # 550 / 24.8 = 22.2 um, rounded up to whole 2.16 um steps (8 rows, half a strap pitch).
    variable channel_height 23.76

    # Outline
    # The band is 0.60 H: core margin, slice, channel. 1.08 + 88.56 + 23.76 = 113.40, so H = 189.00.
    # The width is the core margins, four slices, three gaps and the spare:
    # 2.16 + 4 x 74.736 + 3 x 4.32 + 12.096 = 326.16 um (302 x 1.08, so that 0.65 W = 212.004 falls on
    # the placement site grid). The outline never grows.
    variable width 326.16
    variable height [expr {round(($margin + $slice_height + $channel_height) / 0.60 * 1000) / 1000.0}]

    # Notch for the decompressor, northeast corner, 0.35 W by 0.40 H
    variable notch_west [expr {0.65 * $width}]
    variable notch_south [expr {0.60 * $height}]

    # Core: the die less its margin, and less the notch grown by the same margin
    variable core_west $margin
    variable core_south $margin
    variable core_east [expr {$width - $margin}]
    variable core_north [expr {$height - $margin}]
    variable core_notch_west [expr {$notch_west - $margin}]
    variable core_notch_south [expr {$notch_south - $margin}]

    # North edge of the slice row
    variable band_north [expr {$core_south + $slice_height}]
}

proc geometry::notch_box {} {
    variable notch_west
    variable notch_south
    variable width
    variable height
    return [list $notch_west $notch_south $width $height]
}

# Core area less the notch, in um2
proc geometry::notched_core_area {} {
    variable core_west
    variable core_south
    variable core_east
    variable core_north
    variable core_notch_west
    variable core_notch_south
    set full [expr {($core_east - $core_west) * ($core_north - $core_south)}]
    set notch [expr {($core_east - $core_notch_west) * ($core_north - $core_notch_south)}]
    return [expr {$full - $notch}]
}
