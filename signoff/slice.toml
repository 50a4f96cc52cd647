# Settings of the slice that every block shares: macros, inserted scan and lockups. The supply
# points and unread inputs follow a block's outline and width, and the crossings its hierarchy,
# so each block has its own.

[[macro]]
name = "fakeram_256x64"

# Scan flops, chains and lockup latches are put in by the layout flow, after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches the chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_ring_in", "scan_lockup_ring_out"]
reason = "lockup latches where a scan chain enters and leaves the ring clock's segment"
