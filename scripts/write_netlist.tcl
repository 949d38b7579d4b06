# Netlist of a placed DEF for the equivalence proof, without the scan outputs

foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)

# The reference has no scan outputs, because the RTL ties them low until the chains are
# stitched. The port is turned into a plain wire, so the last flop of each chain still
# drives a declared net.
set handle [open $::env(NETLIST_OUT)]
set text [read $handle]
close $handle
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
set ports [regsub -all {,\s*scan_out\M|\mscan_out\s*,\s*} $header ""]
set changed [regsub {\n\s*output\s+(\[\d+:\d+\]\s+)?scan_out;} $body "\n wire \\1scan_out;" body]
if {$ports eq $header || $changed != 1} {
    puts "write_netlist: no scan_out port to take off"
    exit 1
}
set handle [open $::env(NETLIST_OUT) w]
puts -nonewline $handle "$ports$body"
close $handle
puts "scan_out taken off the ports"
