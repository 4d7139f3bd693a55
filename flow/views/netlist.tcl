read_db $::env(VIEW_DATABASE)
write_verilog $::env(VIEW_OUT).tmp
file rename -force $::env(VIEW_OUT).tmp $::env(VIEW_OUT)
puts "netlist: $::env(VIEW_OUT)"
