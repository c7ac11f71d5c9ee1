// Shared widths and address helpers of the persist buffer.
package pb_pkg;

  // WIDTHS
  localparam int ADDR_W = 46;
  localparam int DATA_W = 512;
  localparam int BE_W = 64;
  localparam int TAG_W = 38;
  localparam int SET_W = 6;
  localparam int BANK_W = 2;
  localparam int WAY_W = 2;
  localparam int LINE_W = 8;
  localparam int QUEUE_W = 3;
  localparam int EPOCH_W = 4;

  localparam int BANKS = 4;
  localparam int WAYS = 4;
  localparam int SETS = 64;
  localparam int LINES = 256;
  localparam int QUEUE_DEPTH = 8;

  // TAG ROW FIELDS
  localparam int TAG_ROW_W = 256;
  localparam int WAY_FIELD_W = 64;
  localparam int SLOT_LSB = 38;
  localparam int WRITTEN_BIT = 42;
  localparam int SUPERSEDED_BIT = 43;

  // ADDRESS SPLIT
  function automatic logic [BANK_W-1:0] addr_bank(input logic [ADDR_W-1:0] addr);
    return addr[1:0];
  endfunction

  function automatic logic [SET_W-1:0] addr_set(input logic [ADDR_W-1:0] addr);
    return addr[7:2];
  endfunction

  function automatic logic [TAG_W-1:0] addr_tag(input logic [ADDR_W-1:0] addr);
    return addr[45:8];
  endfunction

  function automatic logic [LINE_W-1:0] line_index(input logic [SET_W-1:0] set, input logic [WAY_W-1:0] way);
    return {set, way};
  endfunction

  // SLOT HELPERS
  // A slot is the epoch number modulo EPOCHS, and EPOCHS is a power of two.
  function automatic logic [EPOCH_W-1:0] epoch_slot(input logic [EPOCH_W-1:0] epoch, input int epochs);
    return epoch & EPOCH_W'(epochs - 1);
  endfunction

  function automatic logic [EPOCH_W-1:0] slot_age(input logic [EPOCH_W-1:0] slot, input logic [EPOCH_W-1:0] tail, input int epochs);
    return (slot - tail) & EPOCH_W'(epochs - 1);
  endfunction

endpackage
