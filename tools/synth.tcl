array set option {blackbox {} block_lib {} threads 8}
array set option $argv
set out $option(out)
set platform $option(platform)
file mkdir $out

# LIBRARIES
# The first library sets the time unit (ps), so the macros' views, in ns, come last.
set nldm $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libraries {*}[glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
    }
}
lappend libraries $nldm/fakeram_256x64.lib $nldm/fakeram7_128x64.lib {*}$option(block_lib)
foreach library $libraries {
    read_liberty $library
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef

# Every flop must have a scan twin of the same footprint family (DFFHQN to
# SDFH), so flops with Q, falling edges, latches and asynchronous controls
# are barred. Scan flops come in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_thread_count $option(threads)

# SOURCES
set sources {}
set channel [open $option(files) r]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
close $channel
foreach module $option(blackbox) {
    read_rtl -blackbox $module
}
read_rtl -top $option(top) -include rtl/common {*}$sources

# REGISTERS
# Registers keep their names and polarity so that the scan swap, the
# equivalence proof and the sign-off register pairing all see the RTL's
# flops, constant and equal ones included.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $option(sdc)

# SYNTHESIS
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/netlist.v
write_register_record $out/registers.tsv

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
