# ----------------------------------------------------------------------------
# open_channels.tcl
# Channels reopened to repeaters before the clock tree
# ----------------------------------------------------------------------------

# From here on the flow only adds buffers, so the hard blockages of
# close_channels.tcl go. The soft ones stay, and the channels take clock
# and broadcast repeaters while legalization leaves the logic outside.
set block [ord::get_db_block]
set opened 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        incr opened
    }
}
puts "open_channels: $opened hard blockages removed"
