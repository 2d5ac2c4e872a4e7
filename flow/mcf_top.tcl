# Fetcher top level

# Partitions, west to east; a cache's number is the first index in its instance name
set partitions {mcf_cache mcf_filter}
set partition_row {{mcf_cache 0} {mcf_cache 1} {mcf_filter 0} {mcf_cache 2} {mcf_cache 3}}

# Floorplan
# The outline follows from the partitions' abstracts, the channels and the band.
# Partitions start on multiples of 0.144 um, common to the M3 and M5 pitches of
# their pins.
set outline_script outline_top.tcl
set macro_script macros_top.tcl
set partition_grid 0.144

# Base-address SRAM, upright in the band with its pins facing east to the scheduler
set base_ram_master fakeram7_256x32
set base_ram_offset 24.0

# Pins: the north edge west to east over the partitions named by their row
# position, and the west edge within the band
set pin_layers {M5 M7}
set side_pin_layers {M4 M6}
set pin_groups {
  {top 0 0.45 0.95 {cmd_valid cmd_ready cmd_data*}}
  {top 1 0.05 0.30 {m_axi_arvalid m_axi_arready m_axi_araddr* m_axi_arid* m_axi_arlen* m_axi_arsize* m_axi_arburst*}}
  {top 1 0.32 0.95 {m_axi_rvalid m_axi_rready m_axi_rdata* m_axi_rid* m_axi_rresp* m_axi_rlast}}
  {top 2 0.04 0.14 {core_clk core_rst_n}}
  {top 2 0.20 0.96 {pred_valid pred_ready pred_data* pred_tag* pred_last}}
  {left band 0.10 0.90 {reg_clk reg_rst_n reg_req reg_ack reg_write reg_addr* reg_wdata* reg_rdata* scan_en scan_in* scan_out*}}
}

# Power grid
set grid_pin_layer M9
set grid_upper_layers {M7 M8 M9}

# Scan: chain 0 on reg_clk, chain 1 on core_clk; the others pass through the partitions
set scan_chains {{reg_clk 0} {core_clk 1}}

# Placement
# The band is about a tenth full. A low density target spreads its logic, which
# eases the crowding of wires just above the partitions' pins (3.3% of the die
# over what detailed routing can fill, against 4.1% at 0.60). Setup still meets
# 1.0 GHz, though with 30 ps less to spare than at 0.60.
set place_density 0.35
set route_layers M2-M7

# Clock tree
# The top's tree is balanced against the partitions' clock insertion, so its
# estimates must come close to the extracted wires. M5's resistance priced each
# stage up to 12 ps slower than extraction found it, 49 ps over the eight stages
# to a top register at the caches' pins, against a few picoseconds either way on
# the three stages into a cache. Global-route estimates from the extraction rules
# came within 4 ps of extraction on the same tree. The trunk from the root to the
# east half also left M6 and M7 for M2 to M5 where the band is crowded above the
# partitions' pins, which added 16 ps of wire delay there, so clock nets between
# tree buffers stay on M6 and M7.
set clock_estimate_from_rules 1
set clock_trunk_layers M6-M7

