// Fornax-LNK eight-cell derivative: the slice of fornax_lnk with eight phi cells, under a cell
// name of its own, so that its netlist, layout and views can sit beside the base's in one chip.
// The slice's ports are the base's, with 192 bits of tracks (24 per cell).

module fornax_lnk8 (
    input           clk_core,
    input           rst_core_n,

    input  [255:0]  pix_data,
    input           pix_valid,
    input           pix_last,
    output          pix_ready,

    output [191:0]  trk_data,
    output          trk_valid,

    output [23:0]   halo_w_out_data,
    output          halo_w_out_valid,
    output [23:0]   halo_e_out_data,
    output          halo_e_out_valid,
    input  [23:0]   halo_w_in_data,
    input           halo_w_in_valid,
    input  [23:0]   halo_e_in_data,
    input           halo_e_in_valid,

    input           clk_ring,
    input           rst_ring_n,
    input  [15:0]   ring_in_data,
    input           ring_in_valid,
    output [15:0]   ring_out_data,
    output          ring_out_valid,

    input           scan_en,
    input  [15:0]   scan_in,
    output [15:0]   scan_out
);

    fornax_lnk #(
        .PHI_CELLS (8)
    ) u_slice (
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .pix_data          (pix_data),
        .pix_valid         (pix_valid),
        .pix_last          (pix_last),
        .pix_ready         (pix_ready),
        .trk_data          (trk_data),
        .trk_valid         (trk_valid),
        .halo_w_out_data   (halo_w_out_data),
        .halo_w_out_valid  (halo_w_out_valid),
        .halo_e_out_data   (halo_e_out_data),
        .halo_e_out_valid  (halo_e_out_valid),
        .halo_w_in_data    (halo_w_in_data),
        .halo_w_in_valid   (halo_w_in_valid),
        .halo_e_in_data    (halo_e_in_data),
        .halo_e_in_valid   (halo_e_in_valid),
        .clk_ring          (clk_ring),
        .rst_ring_n        (rst_ring_n),
        .ring_in_data      (ring_in_data),
        .ring_in_valid     (ring_in_valid),
        .ring_out_data     (ring_out_data),
        .ring_out_valid    (ring_out_valid),
        .scan_en           (scan_en),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

endmodule
