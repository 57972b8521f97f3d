foreach {key value} $argv {
  set $key $value
}

# eqcheck refuses links and inputs in its own folder
file mkdir $folder/in
set folder [file normalize $folder]
set netlist [file normalize $netlist]
set stages [file normalize $stages]
set root [pwd]
set options {}
foreach lib $liberty {
  lappend options --lib $lib
}

# reference without the scan outputs, which the RTL ties low
exec gatesyn ref --top $top {*}$options --remove-port scan_out --findings $folder/in/ref.found \
  --threads $threads -o $folder/in/ref.v {*}$files >@ stdout 2>@ stderr

# findings that an x of the reference rests on
set open_values 0
set channel [open $folder/in/ref.found]
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 0] in {x z undriven full_case parallel_case}} {
    puts stderr "reference: $line"
    incr open_values
  }
}
close $channel

# An x of the RTL (unique case, an index past an end) is a free choice for synthesis,
# so the check takes it as any value that serves. Without such findings it stays free.
set golden_x [expr {$open_values ? "dont_care" : "free"}]

# netlist copy with scan_out turned into an inner wire
set channel [open $netlist]
set text [read $channel]
close $channel
set head [string first ";" $text]
set header [regsub {,\s*scan_out\M} [string range $text 0 $head] ""]
set header [regsub {\mscan_out\s*,\s*} $header ""]
set text [string cat $header [string range $text $head+1 end]]
set text [regsub {output\s+(\[[0-9]+:[0-9]+\]\s+)?scan_out\s*;} $text {wire \1scan_out;}]
set channel [open $folder/in/net.v w]
puts -nonewline $channel $text
close $channel

file delete -force $folder/in/stages
file copy $stages $folder/in/stages

set channel [open $folder/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join [lmap lib $liberty {string cat ' $lib '}] {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel "clock: \[core_clk, cfg_clk, byp_clk\]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0}"
puts $channel "hints: \['in/stages'\]"
puts $channel "threads: $threads"
puts $channel "budget_wall_s: 600"
puts $channel "report_json: report.json"
puts $channel "log_file: eqcheck.log"
close $channel

cd $folder
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
cd $root
if {$status} {
  puts stderr $message
  set code [dict get $options -errorcode]
  exit [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 5}]
}
