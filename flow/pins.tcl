# Pins by interface: ingress west, host writes and completions east, register port, scan and clocks north

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Clock roots
# Both clocks enter on M7 at the north centre, where the trunks start. The pins take the least width of
# M7's width table, since 0.064 um is not one of its widths.
set centre [expr {$die_width / 2}]
place_pin -pin_name clk -layer M7 -location [list $centre $die_height] -pin_size {0.032 0.512} \
  -force_to_die_boundary
place_pin -pin_name reg_clk -layer M7 -location [list [expr {$centre + 8.0}] $die_height] \
  -pin_size {0.032 0.512} -force_to_die_boundary

# Edges
set west [get_ports {in_valid in_data[*] in_byte_valid[*] in_header[*] in_credit}]
set east [get_ports {hw_* cq_*}]
set north [get_ports {rst_n reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]
                      scan_mode scan_en scan_in[*] scan_out[*]}]
set north_span [list [expr {$centre - 30.0}] [expr {$centre + 30.0}]]
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $north -region "top:[join $north_span -]"

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 4.0 -min_distance 2 \
  -min_distance_in_tracks
