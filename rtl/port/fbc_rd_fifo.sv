module fbc_rd_fifo (
  input  logic        dp_clk,
  input  logic        dp_rst_n,
  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic        beat_half,
  input  logic        beat_last,
  output logic [6:0]  fifo_free,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pop,
  output logic        credit,
  output logic        read_valid,
  output logic [63:0] read_data,
  output logic [1:0]  read_mask_code
);

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int i = 5; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  logic [6:0] read_pointer;
  logic [6:0] read_gray;
  logic       read_enable;
  logic [5:0] read_address;

  // 32 to 64 packer
  logic [63:0] word_data;
  logic [1:0]  word_mask_code;
  logic        word_write;
  logic        upper_half;
  logic        word_done;

  assign word_done = beat_valid && (upper_half || beat_half || beat_last);

  // only the last beat of a burst can carry two bytes
  assert property (@(posedge dp_clk) disable iff (!dp_rst_n) beat_valid && beat_half |-> beat_last);

  always_ff @(posedge dp_clk) begin
    if (!dp_rst_n) begin
      word_data <= '0;
      word_mask_code <= '0;
      word_write <= 1'b0;
      upper_half <= 1'b0;
    end else begin
      word_write <= word_done;
      if (beat_valid) begin
        upper_half <= !word_done;
        if (upper_half) begin
          word_data[47:32] <= beat_data[15:0];
          word_data[63:48] <= beat_half ? 16'h0000 : beat_data[31:16];
          word_mask_code <= beat_half ? 2'd2 : 2'd3;
        end else begin
          word_data[15:0] <= beat_data[15:0];
          word_data[31:16] <= beat_half ? 16'h0000 : beat_data[31:16];
          word_data[63:32] <= '0;
          word_mask_code <= beat_half ? 2'd0 : 2'd1;
        end
      end
    end
  end

  // write pointer and mask codes
  logic [6:0] write_pointer;
  logic [6:0] write_gray;
  logic [1:0] mask_store [64];

  always_ff @(posedge dp_clk) begin
    if (!dp_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (word_write) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= to_gray(write_pointer + 1'b1);
    end
  end

  always_ff @(posedge dp_clk) begin
    for (int i = 0; i < 64; i++) begin
      if (!dp_rst_n) begin
        mask_store[i] <= '0;
      end else if (word_write && write_pointer[5:0] == 6'(i)) begin
        mask_store[i] <= word_mask_code;
      end
    end
  end

  // free words as the write side sees them, without the word being packed
  logic [6:0] read_gray_synced;

  fbc_sync #(
    .WIDTH(7)
  ) u_read_gray_sync (
    .clk  (dp_clk),
    .rst_n(dp_rst_n),
    .d    (read_gray),
    .q    (read_gray_synced)
  );

  always_ff @(posedge dp_clk) begin
    if (!dp_rst_n) begin
      fifo_free <= '0;
    end else begin
      fifo_free <= 7'd64 - (write_pointer + 7'(word_write) + 7'(word_done) - from_gray(read_gray_synced));
    end
  end

  // register file
  fbc_rf_64x64 u_storage (
    .wclk (dp_clk),
    .write(word_write),
    .waddr(write_pointer[5:0]),
    .wdata(word_data),
    .rclk (core_clk),
    .read (read_enable),
    .raddr(read_pointer[5:0]),
    .rdata(read_data)
  );

  // credits, one per word that becomes visible
  // the compare is registered and a credit is given at most every other cycle, twice the fill rate
  logic [6:0] write_gray_synced;
  logic [6:0] write_seen;
  logic [6:0] credit_pointer;
  logic       credit_ahead;
  logic       credit_step;
  logic [6:0] stock;
  logic       stock_empty;

  fbc_sync #(
    .WIDTH(7)
  ) u_write_gray_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (write_gray),
    .q    (write_gray_synced)
  );

  assign credit_step = credit_ahead && !credit;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_seen <= '0;
      credit_pointer <= '0;
      credit_ahead <= 1'b0;
      credit <= 1'b0;
    end else begin
      write_seen <= from_gray(write_gray_synced);
      credit_ahead <= credit_pointer != write_seen;
      credit <= credit_step;
      if (credit_step) begin
        credit_pointer <= credit_pointer + 1'b1;
      end
    end
  end

  // pop, read at E0 and taken by the spine registers at E1
  assign read_enable = pop && !stock_empty;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stock <= '0;
      stock_empty <= 1'b1;
      read_pointer <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
      read_address <= '0;
    end else begin
      if (credit_step && !read_enable) begin
        stock <= stock + 1'b1;
      end else if (read_enable && !credit_step) begin
        stock <= stock - 1'b1;
      end
      stock_empty <= !credit_step && (read_enable ? stock == 7'd1 : stock_empty);
      read_valid <= read_enable;
      read_address <= read_pointer[5:0];
      if (read_enable) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray <= to_gray(read_pointer + 1'b1);
      end
    end
  end

  // the entry cannot be rewritten before the new read pointer has reached the port clock side
  assign read_mask_code = mask_store[read_address];

endmodule
