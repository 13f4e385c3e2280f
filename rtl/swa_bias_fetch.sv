// ----------------------------------------------------------------------------
// swa_bias_fetch.sv : bias table reads and byte select per lane
// ----------------------------------------------------------------------------

module swa_bias_fetch (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           test_enable,
  input  logic                           checks_off,

  // Step of the softmax lanes
  input  logic                           step_active,
  input  logic [1:0]                     step_phase,
  input  logic [5:0]                     key_address,

  // Row tile and job
  input  logic [2:0]                     row_tile,
  input  logic [1:0]                     head,
  input  logic                           split_y,
  input  logic                           split_x,

  // Bias macro, engine port
  output logic                           bias_read_enable,
  output logic [7:0]                     bias_read_address,

  // Byte select per lane
  output logic [swa_pkg::ROWS-1:0]       lane_capture,
  output logic [swa_pkg::ROWS-1:0][1:0]  lane_byte
);

  // ---------------------------------------------------------------------------
  // Key slot
  // ---------------------------------------------------------------------------

  // Inverse of the region sort. Only a split in columns moves bits, because
  // regions of 8 columns keep the raster order.
  logic [2:0] key_row;
  logic [2:0] key_column;

  assign key_row    = !split_x ? key_address[5:3]
                    : !split_y ? key_address[4:2]
                    :            {key_address[5], key_address[3:2]};
  assign key_column = !split_x ? key_address[2:0]
                    : !split_y ? {key_address[5], key_address[1:0]}
                    :            {key_address[4], key_address[1:0]};

  // ---------------------------------------------------------------------------
  // Query slots of the row tile
  // ---------------------------------------------------------------------------

  // The 8 queries are one slot row of 8, or two slot rows of 4 columns
  // starting at (query_row, query_column), lanes 4 to 7 on the second row.
  logic [2:0] query_row;
  logic [2:0] query_column;

  assign query_row    = !split_x ? row_tile
                      : !split_y ? {row_tile[1:0], 1'b0}
                      :            {row_tile[2], row_tile[0], 1'b0};
  assign query_column = !split_x ? 3'd0
                      : !split_y ? {row_tile[2], 2'b00}
                      :            {row_tile[1], 2'b00};

  // ---------------------------------------------------------------------------
  // Word address
  // ---------------------------------------------------------------------------

  // Rows of 8 queries read the 4 words of their dy. Two rows of 4 read
  // columns 1 and 2 of dy and dy + 1, which hold dx = 4 to 11.
  logic [3:0] row_offset;
  logic [3:0] column_offset;
  logic [3:0] word_row;
  logic [1:0] word_column;

  assign row_offset    = {1'b0, query_row} + 4'd7 - {1'b0, key_row};
  assign column_offset = {1'b0, query_column} + 4'd7 - {1'b0, key_column};
  assign word_row      = row_offset + {3'b000, split_x & step_phase[1]};
  assign word_column   = split_x ? {step_phase[0], ~step_phase[0]} : step_phase;

  // ---------------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------------

  logic       read_clk;
  logic       read_enable_q;
  logic [7:0] read_address_q;
  logic [1:0] read_phase_q;
  logic [3:0] read_column_q;
  logic       read_split_q;

  swa_clk_gate u_read_gate (
    .clk         (clk),
    .enable      (step_active),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_address_q <= {head, word_row, word_column};
    read_phase_q   <= step_phase;
    read_column_q  <= column_offset;
    read_split_q   <= split_x;
    assert (checks_off || (word_row <= 4'd14))
      else $error("bias row offset %0d out of range", word_row);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable_q <= 1'b0;
    end
    else begin
      read_enable_q <= step_active;
    end
  end

  assign bias_read_enable  = read_enable_q;
  assign bias_read_address = read_address_q;

  // ---------------------------------------------------------------------------
  // Capture
  // ---------------------------------------------------------------------------

  logic       capture_clk;
  logic       capture_valid_q;
  logic [1:0] capture_phase_q;
  logic [3:0] capture_column_q;
  logic       capture_split_q;

  swa_clk_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_enable_q),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_phase_q  <= read_phase_q;
    capture_column_q <= read_column_q;
    capture_split_q  <= read_split_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid_q <= 1'b0;
    end
    else begin
      capture_valid_q <= read_enable_q;
    end
  end

  // Lane r sits at column offset + r, or + r mod 4 on two rows, and takes its
  // byte from the read of its word.
  for (genvar r = 0; r < swa_pkg::ROWS; r++) begin : g_lane
    localparam logic [2:0] LANE = 3'(r);

    logic [3:0] lane_column;
    logic [1:0] lane_phase;

    assign lane_column     = capture_column_q + {1'b0, capture_split_q ? {1'b0, LANE[1:0]} : LANE};
    assign lane_phase      = capture_split_q ? {LANE[2], lane_column[3]} : lane_column[3:2];
    assign lane_capture[r] = capture_valid_q & (lane_phase == capture_phase_q);
    assign lane_byte[r]    = lane_column[1:0];
  end

endmodule
