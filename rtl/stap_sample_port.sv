// Sample port: west mouth register with the frame rate limit, and the west
// channel pipeline register
module stap_sample_port
  import stap_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sample_valid,
  output logic        sample_ready,
  input  logic [63:0] sample_data,

  output logic        snap_valid,
  output logic [63:0] snap_data
);

  localparam int WAIT_BITS = 6;
  localparam logic [WAIT_BITS-1:0] WAIT_START = WAIT_BITS'(FRAME_CYCLES - 2);

  logic                 accept;
  logic [WAIT_BITS-1:0] wait_count;
  logic                 mouth_valid;
  logic [63:0]          mouth_data;

  assign accept = sample_valid & sample_ready;

  // rate limit: ready stays low for FRAME_CYCLES - 1 cycles after a transfer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_ready <= 1'b0;
      wait_count <= '0;
    end else if (accept) begin
      sample_ready <= 1'b0;
      wait_count <= WAIT_START;
    end else if (!sample_ready) begin
      if (wait_count == '0) begin
        sample_ready <= 1'b1;
      end else begin
        wait_count <= wait_count - 1'b1;
      end
    end
  end

  // mouth register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mouth_valid <= 1'b0;
    end else begin
      mouth_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    mouth_data <= sample_data;
  end

  // west channel register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_valid <= 1'b0;
    end else begin
      snap_valid <= mouth_valid;
    end
  end

  always_ff @(posedge clk) begin
    snap_data <= mouth_data;
  end

endmodule
