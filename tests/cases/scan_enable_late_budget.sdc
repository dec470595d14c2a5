# Bad input of the scan-enable timing check: the tile's view with scan_en's
# input delay raised from 4 ns to 9.5 ns of the 10 ns shift period, which no scan flop
# far from the port meets. The check must fail on setup from scan_en.
source constraints/gse_tile.scan_enable.sdc
set_input_delay {*}$scan -max 9500 [get_ports scan_en]
