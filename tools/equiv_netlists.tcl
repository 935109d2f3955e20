# Swath deskew equivalence of two netlists

# Take the top, the reference netlist, the netlist to prove, the work folder and the reference's synthesis hints
lassign $argv top reference netlist folder hints
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads [expr {[info exists ::env(TOOL_THREADS)] ? $::env(TOOL_THREADS) : 4}]
set sram [expr {[info exists ::env(SYNTH_SRAM)] ? $::env(SYNTH_SRAM) : "RM_IHPSG13_1P_512x64_c2_bm_bist"}]
set libraries [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib]

# Work in the real folder, with every input one folder below it, since the checker refuses links and inputs
# beside its job
file delete -force $folder
file mkdir $folder
set work [file normalize $folder]
set inputs $work/design
file mkdir $inputs
puts "equiv: $netlist against $reference, in $work"

# Copy both netlists with scan_out turned into an inner wire, since the layout rewires it
proc copy_without_scan_out {top source target} {
    set channel [open $source]
    set text [read $channel]
    close $channel
    set end [string first ";" $text [string first "module $top" $text]]
    set header [string range $text 0 $end]
    regsub {\mscan_out,\s*} $header "" header
    regsub {,\s*scan_out\M} $header "" header
    set text $header[string range $text $end+1 end]
    regsub -line {^(\s*)output(.*\s)scan_out;} $text {\1wire\2scan_out;} text
    set channel [open $target w]
    puts -nonewline $channel $text
    close $channel
}
copy_without_scan_out $top $reference $inputs/reference.v
copy_without_scan_out $top $netlist $inputs/netlist.v

# Write the job: both clocks, registers free, scan enable held
set quoted [lmap library $libraries { format '%s' $library }]
set channel [open $work/job.yaml w]
puts $channel "input_paths: \['design/reference.v', 'design/netlist.v'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join $quoted {, }]\]"
puts $channel "mode: replace"
puts $channel "clock: \[core_clk, ring_clk\]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0}"

# Add the keys that the reference's synthesis hints ask for, such as clock gates read as enables
if {$hints ne ""} {
    set channel_hints [open $hints/hints.lec]
    foreach line [split [read $channel_hints] "\n"] {
        if {[regexp {^# the job needs (\w+): (\S+)} $line -> key value]} {
            puts $channel "$key: $value"
            puts "equiv: $key $value, from the synthesis hints"
        }
    }
    close $channel_hints
}
puts $channel "threads: $threads"
puts $channel "budget_wall_s: 1800"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'equiv.log'"
close $channel

# Run the proof; only exit 0 is a pass
cd $work
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]
set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
if {$code != 0} {
    puts "equiv: FAIL, exit $code ($message)"
    exit 1
}
puts "equiv: PASS"
