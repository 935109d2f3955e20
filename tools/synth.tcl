# Swath deskew synthesis

# Take the top, the output folder, the SDC or a period, and the sources
lassign $argv top out timing
set sources [lrange $argv 3 end]
file mkdir $out
puts "synth: $top into $out"

# Read the slow corner, the swath buffer macro last
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram [expr {[info exists env(SYNTH_SRAM)] ? $env(SYNTH_SRAM) : "RM_IHPSG13_1P_512x64_c2_bm_bist"}]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# Bar what the layout bars, and leave the scan flops to scan insertion
set_dont_use {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_sdfrbp* sg13g2_sdfbbp*}

read_rtl -top $top {*}$sources

# Keep every register of the RTL under its own name and value. The sign-off comparison with the RTL pairs
# registers by name, and can't follow one that is dropped or joined for being constant or equal from reset.
set_design_rules -same_polarity
set_register_policy keep
set gating [expr {[info exists env(SYNTH_CLOCK_GATING)] && $env(SYNTH_CLOCK_GATING) ne ""}]
if {!$gating} {
    set_keep_registers
}

# Group the cells by unit while optimizing across units
set_keep_hierarchy -all -across

# Take the thread count from the environment where it is given
set_thread_count [expr {[info exists env(TOOL_THREADS)] ? $env(TOOL_THREADS) : 4}]

# Leave layout another 5% of every register path beyond the constraints' derate
set_layout_estimate -figures {derate 0.05}

# Constrain the top by its layout SDC, a unit alone by its period. The SDC may read the shared constraints,
# which a derivative's own constraints source from a folder below.
if {[file exists $timing]} {
    read_sdc -read_dir /opt/signoff -read_dir constraints $timing
    set period {}
} else {
    set period [list -period $timing]
}

# Keep the instantiated clock gates, always-enabled ones too
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

# Keep both ties of every revision bit, the idle one too, so that a metal change can swap any bit. Before
# synthesis the revision ties are the only tie cells in the design.
set ties [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_tie*" *]
if {[llength $ties]} {
    set_dont_touch $ties
}
puts "synth: [llength $ties] revision ties kept"

# Gate register clocks from the RTL's enables, all but the registers listed. A unit synthesized alone is
# left ungated, with every register kept.
if {$gating} {
    set ungated {}
    set channel [open $env(SYNTH_CLOCK_GATING)]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend ungated $line
        }
    }
    close $channel
    if {[llength $ungated]} {
        set_clock_gating -cells sg13g2_slgcp_1 -except $ungated
    } else {
        set_clock_gating -cells sg13g2_slgcp_1
    }
    puts "synth: clock gating, [llength $ungated] register patterns left ungated"
}

synthesize {*}$period -stages $out/stages
if {$gating} {
    write_hints $out/hints
}

# Write the flat netlist, with unit paths in cell names
write_netlist -flat -paths $out/$top.v
report_results > $out/$top.results.txt
report_cell_usage > $out/$top.cells.txt
report_estimate -path_count 4 > $out/$top.estimate.txt
report_checks -path_count 40 > $out/$top.paths.txt

# Report the latest endpoints of each unit
set channel [open $out/$top.unit_paths.txt w]
close $channel
set units [lsort -unique [lmap cell [get_cells -quiet u_*] { lindex [split [get_full_name $cell] /.] 0 }]]
foreach unit $units {
    report_checks -to [get_cells $unit/*] -path_count 5 -format end >> $out/$top.unit_paths.txt
}
puts "synth: wrote $out/$top.v"
