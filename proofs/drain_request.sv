// Proof that the drain never asks for a bank that a write or lookup wants, unless it has aged.
module drain_request
  import pb_pkg::*;
#(
  parameter int EPOCHS = 4,
  localparam int SLOT_W = $clog2(EPOCHS)
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            dr_ready,
  input  logic [EPOCH_W-1:0]              head,
  input  logic [EPOCH_W-1:0]              tail,
  input  logic                            retire,
  input  logic [EPOCHS-1:0]               write_inflight,
  input  logic [EPOCHS-1:0]               row_nonempty,
  input  logic [BANKS-1:0]                cand_valid,
  input  logic [BANKS-1:0][LINE_W-1:0]    cand_line,
  input  logic [BANKS-1:0]                bank_grant,
  input  logic [BANKS-1:0]                write_req,
  input  logic [BANKS-1:0]                write_busy,
  input  logic [BANKS-1:0]                lookup_req,
  input  logic                            ret_valid,
  input  logic [TAG_W-1:0]                ret_tag,
  input  logic [DATA_W-1:0]               ret_data,
  input  logic [BE_W-1:0]                 ret_mask
);

  logic [BANKS-1:0] bank_req;
  logic             bank_aged;

  pb_drain #(
    .EPOCHS (EPOCHS)
  ) u_drain (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .dr_valid       (),
    .dr_ready       (dr_ready),
    .dr_addr        (),
    .dr_data        (),
    .dr_mask        (),
    .dr_epoch       (),
    .head           (head),
    .tail           (tail),
    .retire         (retire),
    .write_inflight (write_inflight),
    .row_nonempty   (row_nonempty),
    .pick_slot      (),
    .cand_valid     (cand_valid),
    .cand_line      (cand_line),
    .bank_req       (bank_req),
    .bank_aged      (bank_aged),
    .bank_slot      (),
    .bank_line      (),
    .bank_grant     (bank_grant),
    .write_req      (write_req),
    .write_busy     (write_busy),
    .lookup_req     (lookup_req),
    .ret_valid      (ret_valid),
    .ret_tag        (ret_tag),
    .ret_data       (ret_data),
    .ret_mask       (ret_mask),
    .free_valid     (),
    .free_line      (),
    .sent_valid     (),
    .sent_slot      (),
    .lines_pending  (),
    .ev_drained     ()
  );

  // PROPERTY
  // Every state is allowed, so the result holds whatever the rest of the block does.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      assert (!(bank_req[b] && !bank_aged && (write_req[b] || lookup_req[b])));
    end
  end

endmodule
