source [file join [file dirname [info script]] common.tcl]

read_physical
read_libraries SS
read_verilog $out/synth/netlist.v
link_design rxe_top
read_sdc $::env(SDC)
set_wires

# OUTLINE
# Two columns of slices with the spine between them, four rows with
# channels of 37 rows (9.99 um), and the north band of 112 rows (30.24 um)
# on top. The slice's size comes from its abstract, and every edge falls on
# the site and row grid of the core.
set margin 0.54
set slice_master [[ord::get_db] findMaster rxe_slice]
set slice_width [expr {[$slice_master getWidth] / 1000.0}]
set slice_height [expr {[$slice_master getHeight] / 1000.0}]
# The spine is 1,110 sites wide. At 40 um its cuts overflowed at global
# route with the top's own logic in it; 60 um gives them half as many tracks
# again.
set spine 59.94
set channel 9.99
set band 30.24
set core_width [expr {2 * $slice_width + $spine}]
set core_height [expr {4 * $slice_height + 3 * $channel + $band}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# SLICES
# Slice s sits in row s/2 from the north and column s%2. The west column is
# placed as drawn, with its spine edge east; the east column is mirrored
# (MY), which turns that edge west and keeps the pins' vertical order.
# place_macro moves each slice by less than a track, so that its pins lie
# on the top's tracks in either orientation.
set spine_west [expr {$margin + $slice_width}]
set spine_east [expr {$spine_west + $spine}]
set slices [macros_of rxe_slice]
if {[llength $slices] != 8} {
    error "floorplan: expected 8 slices, found [llength $slices]"
}
foreach slice $slices {
    if {![regexp {(\d+)} [$slice getName] -> number]} {
        error "floorplan: no slice number in [$slice getName]"
    }
    set row [expr {$number / 2}]
    set y [expr {$margin + (3 - $row) * ($slice_height + $channel)}]
    if {$number % 2 == 0} {
        place_macro -macro_name [$slice getName] -location [list $margin $y] -orientation R0
    } else {
        place_macro -macro_name [$slice getName] -location [list $spine_east $y] -orientation MY
    }
    $slice setPlacementStatus FIRM
}
set band_south [expr {$margin + 4 * $slice_height + 3 * $channel}]

# TAPS
set halo 1.0
set tap TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap -halo_width_x $halo -halo_width_y $halo

# POWER GRID
# The top's own rows get M1 and M2 rails with M5 and M6 straps as in the
# slice. M7 straps every 20 um over the top's own region carry the grid up
# to the M8/M9 mesh, whose M9 straps are the supply pins. M8 and M9 take
# their widest straps (2 um) at 10 and 12.5 um pitch, because signoff reads
# them at 0.4 ohm a square, and at 1.6 um every 20 and 25 um the top's own
# rows dropped 3.1% from bumps 50 um apart (run T13). Over the slices
# each rail has an M7 strap every 10 um, which is where the top meets the
# slices' M6 pins. Cut pitches on V6, V7 and V8 keep the via arrays within
# the spacing rules.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.9
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 10.0 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 12.5 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The straps over a slice are symmetric about its vertical centre line,
# with VDD and VSS 5 um apart (the offset places a strap's centre line), so
# that a mirrored slice in the east column meets them at the same points of
# its own as a slice in the west column, and one set of contacts serves the
# drop analysis of every copy.
set strap_width 0.544
set strap_pitch 10.0
set strap_count [expr {int(floor($slice_width / $strap_pitch)) - 1}]
set strap_offset [expr {($slice_width - $strap_count * $strap_pitch) / 2}]
define_pdn_grid -name slices -voltage_domains CORE -macro -cells rxe_slice -grid_over_boundary
add_pdn_stripe -grid slices -layer M7 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch 0.078
pdngen

# DOUBLE VIAS
# Where an M7 strap of the slices' grid runs on across a channel, it meets
# the core grid's M6 strap there, and both grids drop their M6 to M7 vias on
# the same crossing. The slices' grid lands on the strap's edges with 1x2
# arrays that sit 8 nm from the core grid's 3x2 array (V6 cut spacing, 200
# router markers in T18). Each via that lies inside a larger M6 to M7 via of
# its net on the same M7 strap is removed, which leaves the connection to
# the larger array.
foreach net_name {VDD VSS} {
    set vias_by_strap [dict create]
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL"
                    && [[[$sbox getBlockVia] getBottomLayer] getName] eq "M6"} {
                dict lappend vias_by_strap "[$sbox xMin] [$sbox xMax]" $sbox
            }
        }
    }
    set inner_vias {}
    dict for {strap sboxes} $vias_by_strap {
        foreach inner $sboxes {
            foreach outer $sboxes {
                if {[$outer yMin] <= [$inner yMin] && [$inner yMax] <= [$outer yMax]
                        && [$outer getDY] > [$inner getDY]} {
                    lappend inner_vias $inner
                    break
                }
            }
        }
    }
    foreach sbox $inner_vias {
        odb::dbSBox_destroy $sbox
    }
    puts "removed [llength $inner_vias] $net_name vias inside larger M6 to M7 vias"
}

# NORTH EDGE
# The project's pin order, west to east: packet ingress, scatter fill, AXI
# write. Each keeps its neighbour's bit order with byte lane 0 at the west
# end, data first and the lane's strobe after its byte.
set north {}
lappend north {*}[bus_bits pkt_data 512] {*}[bus_bits pkt_queue 8] {*}[bus_bits pkt_length 16]
lappend north pkt_first pkt_last pkt_valid pkt_ready
lappend north {*}[bus_bits fill_data 128] {*}[bus_bits fill_queue 8] fill_last fill_valid fill_ready
lappend north fill_free_valid {*}[bus_bits fill_free_queue 8] {*}[bus_bits fill_free_count 6]
for {set lane 0} {$lane < 64} {incr lane} {
    lappend north {*}[lrange [bus_bits axi_wdata 512] [expr {8 * $lane}] [expr {8 * $lane + 7}]]
    lappend north "axi_wstrb\[$lane\]"
}
lappend north axi_wlast axi_wvalid axi_wready
lappend north axi_awvalid axi_awready {*}[bus_bits axi_awid 7] {*}[bus_bits axi_awaddr 64]
lappend north {*}[bus_bits axi_awlen 8] {*}[bus_bits axi_awsize 3] {*}[bus_bits axi_awburst 2]
lappend north {*}[bus_bits axi_awcache 4] {*}[bus_bits axi_awprot 3]
lappend north axi_bvalid axi_bready {*}[bus_bits axi_bid 7] {*}[bus_bits axi_bresp 2]
# The pins take 0.2 um each, centred on the spine, so the AXI output stage
# and the ingress registers stay within about 150 um of the spine.
set north_span [expr {0.2 * [llength $north]}]
set spine_middle [expr {($spine_west + $spine_east) / 2}]
place_edge_pins $north north {M5} [expr {$spine_middle - $north_span / 2}] [expr {$spine_middle + $north_span / 2}]

# WEST EDGE
# Register port, clocks, resets and test pins enter beside the north band,
# where top wires can turn; over a slice only M7 is free.
set west {core_clk cfg_clk core_rst_n cfg_rst_n test_mode scan_en}
lappend west reg_req reg_ack reg_write reg_error {*}[bus_bits reg_addr 16] {*}[bus_bits reg_wdata 32] {*}[bus_bits reg_rdata 32]
lappend west {*}[bus_bits scan_in 37] {*}[bus_bits scan_out 37]
place_edge_pins $west west {M4 M6} [expr {$die_height - 1.0}] [expr {$band_south + 1.0}]

save_stage 2_floorplan
