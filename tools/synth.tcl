# Gate synthesis for both levels

# Read the arguments
set options [dict create threads 4 effort medium]
set options [dict merge $options [dict create {*}$argv]]
foreach key {top out sdc files} {
    if {![dict exists $options $key]} {
        puts stderr "synth.tcl: missing '$key'"
        exit 2
    }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out
set_thread_count [dict get $options threads]

# Read the slow corner
# LVT comes first, so its flops, ties and buffers are the defaults, and RVT and SLVT follow for the mix.
# The macros' Liberty is in ns and comes last, because the first file sets the units.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*] 0]
    }
}
foreach macro {fakeregfile_128x64 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the wires of the process
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# Bar cells
# The platform's thin cells (xp) stay barred to ease routing, the HB delay cells among them. DFFHQx4 has no
# scan twin, and scan flops and clock gates are placed by the layout flow and the wrappers alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# Keep every register of the text
# Signoff's RTL check pairs registers by name, so none may be merged, dropped or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the partition whole in the top
if {$top eq "salu"} {
    set_keep_hierarchy -ports salu_unit
}

# Read the design
read_rtl -top $top {*}[dict get $options files]
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Build
synthesize -effort [dict get $options effort] -stages $out/stages

# Write the netlist and reports
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
report_results
