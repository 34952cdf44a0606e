module fbc_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_freed,

  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_pop
);

  localparam int ADDR = $clog2(DEPTH);

  function automatic logic [ADDR:0] to_gray(input logic [ADDR:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR:0] from_gray(input logic [ADDR:0] value);
    logic [ADDR:0] result;
    result[ADDR] = value[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ADDR:0] write_pointer;
  logic [ADDR:0] write_gray;
  logic [ADDR:0] read_gray_synced;
  logic [ADDR:0] read_seen;
  logic [ADDR:0] freed_pointer;

  logic [ADDR:0] read_pointer;
  logic [ADDR:0] read_gray;
  logic [ADDR:0] write_gray_synced;
  logic          read_enable;

  // write side
  // every writer holds a credit for each place, so the FIFO never overflows
  assert property (@(posedge write_clk) disable iff (!write_rst_n) write_valid |-> write_pointer - read_seen < (ADDR + 1)'(DEPTH));

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= to_gray(write_pointer + 1'b1);
    end
  end

  always_ff @(posedge write_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!write_rst_n) begin
        storage[i] <= '0;
      end else if (write_valid && write_pointer[ADDR-1:0] == ADDR'(i)) begin
        storage[i] <= write_data;
      end
    end
  end

  fbc_sync #(
    .WIDTH(ADDR + 1)
  ) u_read_gray_sync (
    .clk  (write_clk),
    .rst_n(write_rst_n),
    .d    (read_gray),
    .q    (read_gray_synced)
  );

  // freed places counted one per cycle, so a pointer jump of two still gives two pulses
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      read_seen <= '0;
      freed_pointer <= '0;
      write_freed <= 1'b0;
    end else begin
      read_seen <= from_gray(read_gray_synced);
      write_freed <= freed_pointer != read_seen;
      if (freed_pointer != read_seen) begin
        freed_pointer <= freed_pointer + 1'b1;
      end
    end
  end

  // read side
  fbc_sync #(
    .WIDTH(ADDR + 1)
  ) u_write_gray_sync (
    .clk  (read_clk),
    .rst_n(read_rst_n),
    .d    (write_gray),
    .q    (write_gray_synced)
  );

  assign read_valid = read_gray != write_gray_synced;
  assign read_data = storage[read_pointer[ADDR-1:0]];
  assign read_enable = read_pop && read_valid;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= to_gray(read_pointer + 1'b1);
    end
  end

endmodule
