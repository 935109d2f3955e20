# Swath deskew equivalence with the RTL

# Take the top, the netlist, the synthesis stages, the work folder and the sources
lassign $argv top netlist stages folder
set sources [lmap file [lrange $argv 4 end] { file normalize $file }]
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
puts "equiv: $netlist against the RTL of $top, in $work"

# Write the RTL reference without the scan outputs, which the layout rewires
set scan_ports [expr {$top eq "swath_deskew" ? {scan_out} : {}}]
set reference [list gatesyn ref --top $top --threads $threads -o $inputs/reference.v --findings $inputs/reference.findings]
foreach library $libraries {
    lappend reference --lib $library
}
foreach port $scan_ports {
    lappend reference --remove-port $port
}
exec {*}$reference {*}$sources >@stdout 2>@stderr

# Show the findings that can change the verdict, and count the names
set channel [open $inputs/reference.findings]
set findings [split [string trim [read $channel]] "\n"]
close $channel
set names 0
foreach line $findings {
    if {[lindex $line 0] in {wire memory module file box}} {
        incr names
    } else {
        puts "equiv: finding $line"
    }
}
puts "equiv: reference written, $names names"

# Let an x of the RTL match any value where the findings show one
set golden_x free
foreach line $findings {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
puts "equiv: golden_x $golden_x"

# Name the clocks and held scan enable that the design has
set channel [open $inputs/reference.v]
set text [read $channel]
close $channel
set clocks [lmap clock {core_clk ring_clk} { expr {[regexp -line "^\\s*input\\s+$clock;" $text] ? $clock : [continue]} }]
set constants [expr {[regexp -line {^\s*input\s+scan_en;} $text] ? "{scan_en: 0}" : "{}"}]

# Copy the netlist with the scan outputs turned into inner wires
set channel [open $netlist]
set netlist [read $channel]
close $channel
foreach port $scan_ports {
    set end [string first ";" $netlist [string first "module $top" $netlist]]
    set header [string range $netlist 0 $end]
    regsub "\\m$port,\\s*" $header "" header
    regsub ",\\s*$port\\M" $header "" header
    set netlist $header[string range $netlist $end+1 end]
    regsub -line "^(\\s*)output(.*\\s)$port;" $netlist "\\1wire\\2$port;" netlist
}
set channel [open $inputs/netlist.v w]
puts -nonewline $channel $netlist
close $channel

# Copy the synthesis stages that guide the proof
file copy $stages $inputs/stages

# Write the job
set quoted [lmap library $libraries { format '%s' $library }]
set channel [open $work/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['design/reference.v', 'design/reference.v.boxes'\]"
puts $channel "  - \['design/netlist.v', 'design/reference.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join $quoted {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel "clock: \[[join $clocks {, }]\]"
puts $channel "control_rule: off"
puts $channel "constants: $constants"
puts $channel "hints: \['design/stages'\]"

# Add the keys that the synthesis hints ask for, such as clock gates read as enables
set channel_hints [open $stages/hints.lec]
foreach line [split [read $channel_hints] "\n"] {
    if {[regexp {^# the job needs (\w+): (\S+)} $line -> key value]} {
        puts $channel "$key: $value"
        puts "equiv: $key $value, from the synthesis hints"
    }
}
close $channel_hints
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
