# Netlist of a placed or routed database

set_thread_count $::env(THREADS)
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT) from $::env(NETLIST_DB)"
