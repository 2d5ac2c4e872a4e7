# Settings shared by the levels

# Partition height
# The partitions stand in one row below the top's band, so the caches share one
# height, chosen for a top near 2.5:1. With each cache's core area A, the filter's
# width F (46.5 um) and the band B, the top is 4 (A / H + 2.16) + F + 4 channels
# + 2.16 wide and H + B + 4.32 tall. At the first synthesis (A of 22,300 um2) that
# came to 2.5:1 at H = 175 um, 648 rows. With the present 21,500 um2 it is 2.42:1.
# We keep the height, because a lower row widens the top and lengthens the buses
# to u_cache3, which are its latest paths.
set partition_height 174.96

# Top band and channels
set band_height 55.35
set channel_width 4.32

# Die margin around the core of every level
set core_margin 1.08

# Cells that layout never adds
# SLVT is kept for the speed-grade ECO, so that its share stays low.
set dont_use_cells *_ASAP7_75t_SL
if {[info exists ::env(DONT_USE)]} {
  lappend dont_use_cells {*}$::env(DONT_USE)
}

# Clock tree
# Port registers must lie within 30 ps of the mean arrival, and clock pins within
# 60 ps of slew at the typical corner, which is about 45 ps at the slow one. LVT
# buffers took the cache's insertion delay from about 350 to 210 ps, which halved
# its hold buffers and shortens the top's tree, which is balanced against it.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 45

# Clock wires in the estimates of the tree and global-route stages: M5's
# resistance (0), or the extraction rules (1), under which the estimates foretell
# extraction. Clock nets between tree buffers may also be held to a range of
# layers; empty leaves them to the signal layers.
set clock_estimate_from_rules 0
set clock_trunk_layers {}

# Repair behind the tree
# SLVT stays barred in the base revision, so that the speed-grade ECO has the
# share below its cap to spend. Under the sign-off aim the repair's hold slack
# already allows for switching neighbours, so the margin only covers the few
# picoseconds that a partition loses when it is timed flat with the top. Hold is
# repaired in each mode on its own, because with scan_en free its paths to every
# scan mux and clock gate are timed at the core period.
set dont_use_after_tree $dont_use_cells
set setup_margin 5
set hold_margin 3
set hold_buffer_percent 40

# The router's sign-off aim prices switching neighbours on every long wire. On the
# top's buses it doubled their delay (the reg_clk crossing into u_cache3 read -739 ps
# after routing, where sign-off measured -57 ps), and in the cache it read setup
# 75 ps worse than sign-off, so repair chased paths that were not late and padded
# hold that was met. Crosstalk is left out of the aim for that reason. Without it the
# aim picks a data factor of 0.94, which read the routed top 20 ps better than
# sign-off did. The 1.04 that it takes for the SRAMs' slew marks came within 3 ps.
set aim_late_data_factor 1.04
set aim_crosstalk 0

# Routing and fill
# Only plain fillers go in after routing, because decap cells can break spacing to
# the wires around them. Each threshold voltage needs its own fillers.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Tap cells
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo 2.0
set min_row_width 14.0

# Scan
# Reset synchronizers stay off the chains, and no chain ends on the first stage of
# another synchronizer. Chains snake through stripes of about two flop pitches.
set scan_exclude {*reset_sync*}
set scan_sync_first {*sync.first_stage*}
set scan_stripe_width 3.0
set scan_out_buffer BUFx2_ASAP7_75t_R

# Partitions are hardened blocks of the top only
set partitions {}

# Hold of the paths from input ports is repaired on the estimates of the clock-tree
# and global-route stages, or only on extracted wires in the final stage (1). The
# estimates put a partition's capture clocks 6 to 9 ps later than the extracted
# wires do, which with the partitions' minimum input budgets buffered inputs that
# sign-off then found 20 ps or more over their hold time.
set port_hold_at_extraction 0

# Placement site of the standard cells
set site asap7sc7p5t
