// Dual-clock FIFO with Gray-coded pointers
module stap_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_BITS = 2
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 1 << DEPTH_BITS;
  localparam logic [DEPTH_BITS:0] FULL_MASK = (DEPTH_BITS + 1)'(3) << (DEPTH_BITS - 1);

  logic [WIDTH-1:0]    storage [DEPTH];
  logic [DEPTH_BITS:0] wr_bin;
  logic [DEPTH_BITS:0] wr_bin_next;
  logic [DEPTH_BITS:0] wr_gray;
  logic [DEPTH_BITS:0] wr_gray_sync;
  logic [DEPTH_BITS:0] rd_bin;
  logic [DEPTH_BITS:0] rd_bin_next;
  logic [DEPTH_BITS:0] rd_gray;
  logic [DEPTH_BITS:0] rd_gray_sync;
  logic                wr_take;
  logic                rd_take;

  // write side
  assign wr_take = wr_en & ~wr_full;
  assign wr_bin_next = wr_bin + {{DEPTH_BITS{1'b0}}, wr_take};

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_take) begin
      storage[wr_bin[DEPTH_BITS-1:0]] <= wr_data;
    end
  end

  stap_sync2 #(.WIDTH(DEPTH_BITS + 1)) u_rd_gray_sync (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (rd_gray),
    .q    (rd_gray_sync)
  );

  // full when the Gray pointers differ in the two top bits only
  assign wr_full = (wr_gray == (rd_gray_sync ^ FULL_MASK));

  // read side
  assign rd_take = rd_en & ~rd_empty;
  assign rd_bin_next = rd_bin + {{DEPTH_BITS{1'b0}}, rd_take};

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  stap_sync2 #(.WIDTH(DEPTH_BITS + 1)) u_wr_gray_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_gray),
    .q    (wr_gray_sync)
  );

  assign rd_empty = (rd_gray == wr_gray_sync);

  // The entry was written at least two read clocks before its pointer
  // arrived, so it is stable when it is read here.
  assign rd_data = storage[rd_bin[DEPTH_BITS-1:0]];

endmodule
