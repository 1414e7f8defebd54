# A slice whose write-valid register is clocked straight from the clock
# port, ahead of its tree, so that it lies far from the mean arrival.
set block [ord::get_db_block]
set root [[$block findBTerm core_clk] getNet]
foreach cell [get_fanin -to [get_ports wr_valid] -startpoints_only -only_cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $root
    }
}
