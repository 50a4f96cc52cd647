# Settings of the base's outline, width and hierarchy, and its buffer status bench, for both revisions of
# fornax_lnk

# The supplies are fed where the chip's bumps land: 16 um pads, each rail's on a 50 um grid and
# the two rails 25 um apart, with three points along each M9 strap under a pad (the floorplan's
# bump pins). The points follow the frozen core outline and grid.
[power]
sources.VDD = [
    ["M9", 5.83, 6.58], ["M9", 5.83, 13.58], ["M9", 5.83, 20.58], ["M9", 16.08, 6.58], ["M9", 16.08, 13.58], ["M9", 16.08, 20.58],
    ["M9", 59.28, 6.58], ["M9", 59.28, 13.58], ["M9", 59.28, 20.58], ["M9", 70.08, 6.58], ["M9", 70.08, 13.58], ["M9", 70.08, 20.58],
    ["M9", 113.28, 6.58], ["M9", 113.28, 13.58], ["M9", 113.28, 20.58], ["M9", 156.48, 6.58], ["M9", 156.48, 13.58], ["M9", 156.48, 20.58],
    ["M9", 167.28, 6.58], ["M9", 167.28, 13.58], ["M9", 167.28, 20.58], ["M9", 210.48, 6.58], ["M9", 210.48, 13.58], ["M9", 210.48, 20.58],
    ["M9", 221.03, 6.58], ["M9", 221.03, 13.58], ["M9", 221.03, 20.58], ["M9", 5.83, 56.58], ["M9", 5.83, 63.58], ["M9", 5.83, 70.58],
    ["M9", 16.08, 56.58], ["M9", 16.08, 63.58], ["M9", 16.08, 70.58], ["M9", 59.28, 56.58], ["M9", 59.28, 63.58], ["M9", 59.28, 70.58],
    ["M9", 70.08, 56.58], ["M9", 70.08, 63.58], ["M9", 70.08, 70.58], ["M9", 113.28, 56.58], ["M9", 113.28, 63.58], ["M9", 113.28, 70.58],
    ["M9", 156.48, 56.58], ["M9", 156.48, 63.58], ["M9", 156.48, 70.58], ["M9", 167.28, 56.58], ["M9", 167.28, 63.58], ["M9", 167.28, 70.58],
    ["M9", 210.48, 56.58], ["M9", 210.48, 63.58], ["M9", 210.48, 70.58], ["M9", 221.03, 56.58], ["M9", 221.03, 63.58], ["M9", 221.03, 70.58],
    ["M9", 5.83, 106.58], ["M9", 5.83, 113.58], ["M9", 5.83, 120.58], ["M9", 16.08, 106.58], ["M9", 16.08, 113.58], ["M9", 16.08, 120.58],
    ["M9", 59.28, 106.58], ["M9", 59.28, 113.58], ["M9", 59.28, 120.58], ["M9", 70.08, 106.58], ["M9", 70.08, 113.58], ["M9", 70.08, 120.58],
    ["M9", 113.28, 106.58], ["M9", 113.28, 113.58], ["M9", 113.28, 120.58], ["M9", 156.48, 106.58], ["M9", 156.48, 113.58], ["M9", 156.48, 120.58],
    ["M9", 167.28, 106.58], ["M9", 167.28, 113.58], ["M9", 167.28, 120.58], ["M9", 210.48, 106.58], ["M9", 210.48, 113.58], ["M9", 210.48, 120.58],
    ["M9", 221.03, 106.58], ["M9", 221.03, 113.58], ["M9", 221.03, 120.58],
]
sources.VSS = [
    ["M9", 34.48, 31.58], ["M9", 34.48, 38.58], ["M9", 34.48, 45.58], ["M9", 45.28, 31.58], ["M9", 45.28, 38.58], ["M9", 45.28, 45.58],
    ["M9", 88.48, 31.58], ["M9", 88.48, 38.58], ["M9", 88.48, 45.58], ["M9", 131.68, 31.58], ["M9", 131.68, 38.58], ["M9", 131.68, 45.58],
    ["M9", 142.48, 31.58], ["M9", 142.48, 38.58], ["M9", 142.48, 45.58], ["M9", 185.68, 31.58], ["M9", 185.68, 38.58], ["M9", 185.68, 45.58],
    ["M9", 196.13, 31.58], ["M9", 196.13, 38.58], ["M9", 196.13, 45.58], ["M9", 34.48, 81.58], ["M9", 34.48, 88.58], ["M9", 34.48, 95.58],
    ["M9", 45.28, 81.58], ["M9", 45.28, 88.58], ["M9", 45.28, 95.58], ["M9", 88.48, 81.58], ["M9", 88.48, 88.58], ["M9", 88.48, 95.58],
    ["M9", 131.68, 81.58], ["M9", 131.68, 88.58], ["M9", 131.68, 95.58], ["M9", 142.48, 81.58], ["M9", 142.48, 88.58], ["M9", 142.48, 95.58],
    ["M9", 185.68, 81.58], ["M9", 185.68, 88.58], ["M9", 185.68, 95.58], ["M9", 196.13, 81.58], ["M9", 196.13, 88.58], ["M9", 196.13, 95.58],
    ["M9", 34.48, 131.58], ["M9", 34.48, 138.58], ["M9", 34.48, 145.58], ["M9", 45.28, 131.58], ["M9", 45.28, 138.58], ["M9", 45.28, 145.58],
    ["M9", 88.48, 131.58], ["M9", 88.48, 138.58], ["M9", 88.48, 145.58], ["M9", 131.68, 131.58], ["M9", 131.68, 138.58], ["M9", 131.68, 145.58],
    ["M9", 142.48, 131.58], ["M9", 142.48, 138.58], ["M9", 142.48, 145.58], ["M9", 185.68, 131.58], ["M9", 185.68, 138.58], ["M9", 185.68, 145.58],
    ["M9", 196.13, 131.58], ["M9", 196.13, 138.58], ["M9", 196.13, 145.58],
]

# Unread inputs
[[allow]]
what = "unread_input"
names = [
    "pix_data[171]", "pix_data[172]", "pix_data[173]", "pix_data[174]", "pix_data[175]",
    "pix_data[176]", "pix_data[177]", "pix_data[178]", "pix_data[179]", "pix_data[180]",
    "pix_data[181]", "pix_data[182]", "pix_data[183]", "pix_data[184]", "pix_data[185]",
    "pix_data[186]", "pix_data[187]", "pix_data[188]", "pix_data[189]", "pix_data[190]",
    "pix_data[191]", "pix_data[192]", "pix_data[193]", "pix_data[194]", "pix_data[195]",
    "pix_data[196]", "pix_data[197]", "pix_data[198]", "pix_data[199]", "pix_data[200]",
    "pix_data[201]", "pix_data[202]", "pix_data[203]", "pix_data[204]", "pix_data[205]",
    "pix_data[206]", "pix_data[207]", "pix_data[208]", "pix_data[209]", "pix_data[210]",
    "pix_data[211]", "pix_data[212]", "pix_data[213]", "pix_data[214]", "pix_data[215]",
    "pix_data[216]", "pix_data[217]", "pix_data[218]", "pix_data[219]", "pix_data[220]",
    "pix_data[221]", "pix_data[222]", "pix_data[223]", "pix_data[224]", "pix_data[225]",
    "pix_data[226]", "pix_data[227]", "pix_data[228]", "pix_data[229]", "pix_data[230]",
    "pix_data[231]", "pix_data[232]", "pix_data[233]", "pix_data[234]", "pix_data[235]",
    "pix_data[236]", "pix_data[237]", "pix_data[238]", "pix_data[239]", "pix_data[240]",
    "pix_data[241]", "pix_data[242]", "pix_data[243]", "pix_data[244]", "pix_data[245]",
    "pix_data[246]", "pix_data[247]", "pix_data[248]", "pix_data[249]", "pix_data[250]",
    "pix_data[251]", "pix_data[252]", "pix_data[253]", "pix_data[254]", "pix_data[255]"
]
reason = "pins above the 512 event bits of six cells are reserved and ignored (interface specification, Pixel stream)"

[[allow]]
what = "unread_input"
names = [
    "pix_data[14]", "pix_data[15]", "pix_data[16]", "pix_data[167]", "pix_data[168]",
    "pix_data[169]", "pix_data[170]"
]
reason = "these pins carry only SL3 pixels of the halo cells at window positions 0 to 3 and 20 to 23, which never hit because SL3 offsets are limited to 4 to 19"

[[allow]]
what = "unread_input"
names = [
    "halo_w_in_data[0]", "halo_w_in_data[1]", "halo_w_in_data[2]", "halo_w_in_data[3]",
    "halo_w_in_data[4]", "halo_w_in_data[5]", "halo_w_in_data[6]", "halo_w_in_data[7]",
    "halo_w_in_data[15]", "halo_w_in_data[22]", "halo_e_in_data[0]", "halo_e_in_data[1]",
    "halo_e_in_data[2]", "halo_e_in_data[3]", "halo_e_in_data[4]", "halo_e_in_data[5]",
    "halo_e_in_data[6]", "halo_e_in_data[7]", "halo_e_in_data[15]", "halo_e_in_data[22]"
]
reason = "the clone rule reads only the found bit, the momentum bin, the SL3 hit bit and the SL3 offset and slope of a neighbour's track"

# Crossings between clk_core and clk_ring
[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.acknowledge", "u_ring_node.request"]
reason = "the four-phase request and acknowledge, each through a two-flop synchronizer on the receiving side"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address", "u_ring_node.request_write", "u_ring_node.request_data"]
to = ["u_handshake.access_address", "u_handshake.access_write", "u_handshake.access_data"]
reason = "held stable by the ring node while the request is up, and copied by the core only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.response_data", "u_handshake.response_error"]
to = ["u_ring_node.request_data", "u_ring_node.core_error"]
reason = "held by the core until the request falls, and sampled by the ring node only after the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.stage_1", "u_reset_core.stage_2"]
reason = "the core reset pin, asserted asynchronously and released through the core's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_reset_ring.stage_1", "u_reset_ring.stage_2"]
reason = "the ring reset pin, asserted asynchronously and released through the ring's reset synchronizer"

# The buffer status bench: STATUS bits 2 and 3 read over the ring while events stream, judged
# against the windows in which the interface specification has a buffer hold its event. The
# main bench reads STATUS while streaming without judging these bits. The first run takes a
# ring at 2.9 ns so that several reads fall in each sweep, the second the specified 10 ns.
[[extra_bench]]
top = "buffer_status_tb"
files = ["tests/buffer_status/buffer_status_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+events=12", "+ring_ns=10 +events=24"]
