# Stroker pin order, D outline

# Each line gives an edge, the pin layer, the centre of the first pin along the edge and the pitch to the next, in um,
# and a port or a bus range. A bus takes one position a bit from its lowest bit up. Positions run south to north on
# the west and east edges and west to east on the south and north edges, and the lines of an edge follow that order.
set pin_order {
    west   Metal3    738.78  0.84  seg_data[0:31]
    west   Metal3    798.42  0.84  seg_data[32:63]
    west   Metal3   1084.86  0.84  seg_data[64:95]
    west   Metal3   1146.18  0.84  seg_data[96:127]
    west   Metal3   1428.42  0.84  seg_data[128:159]
    west   Metal3   1492.26  -     seg_valid
    west   Metal3   1493.10  -     seg_ready

    east   Metal3    962.64  2.94  out_data[0:63]
    east   Metal3   1241.52  3.36  out_data[64:127]
    east   Metal3   1643.88  2.94  out_data[128:191]
    east   Metal3   2026.08  2.10  out_data[192:207]
    east   Metal3   2088.24  -     out_valid
    east   Metal3   2089.08  -     out_link_up
    east   Metal3   2089.92  -     out_credit

    south  Metal2    731.04  2.88  ring_in_data[0:7]
    south  Metal2    754.08  -     ring_in_valid
    south  Metal2    756.96  2.88  ring_out_data[0:7]
    south  Metal2    780.00  -     ring_out_valid
    south  Metal2    782.88  -     ring_clk
    south  Metal2    785.76  -     ring_rst_n
    south  Metal2   1697.76  -     scan_mode
    south  Metal2   1699.20  -     scan_en
    south  Metal2   1700.64  1.44  scan_in[0:7]
    south  Metal2   1712.16  1.44  scan_out[0:7]

    north  Metal2   1364.16  -     rst_n
    north  Metal2   1365.12  -     clk
}

# Expand the table into one {port edge layer position} entry a pin, in the table's order
proc pin_order_places {} {
    global pin_order
    set places {}
    foreach {edge layer first pitch pins} $pin_order {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pins -> bus low high]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend places [list "$bus\[$bit\]" $edge $layer [expr {$first + ($bit - $low) * $pitch}]]
            }
        } else {
            lappend places [list $pins $edge $layer $first]
        }
    }
    return $places
}
