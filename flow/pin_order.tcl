# NORTH EDGE, WEST TO EAST
# Ports go in their declaration order and every bus least significant bit first, as the fabric spine expects.
set north_ports {
  wr_valid wr_ready wr_addr wr_data wr_be wr_barrier
  lk_req_valid lk_req_ready lk_req_addr
  lk_rsp_valid lk_rsp_hit lk_rsp_data lk_rsp_mask
  dr_valid dr_ready dr_addr dr_data dr_mask dr_epoch
  ack_valid ack_epoch
}

# WEST EDGE, NORTH TO SOUTH
set west_ports {
  clk rst_n pclk presetn
  apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata apb_prdata apb_pready apb_pslverr
  scan_en test_mode scan_in scan_out
}
