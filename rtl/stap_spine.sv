// Spine registers between the top and the four partitions: the snapshot
// broadcast, the result capture, the covariance read path and the weight
// writes. Each partition port is registered here on the top side.
module stap_spine
  import stap_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        snap_in_valid,
  input  logic [63:0]                 snap_in_data,
  output logic                        snap_valid,
  output logic [63:0]                 snap_data,

  input  logic [PARTS-1:0]            part_res_valid,
  input  logic [PARTS-1:0][79:0]      part_res_data,
  input  logic [PARTS-1:0]            part_res_set,
  output logic [PARTS-1:0]            result_valid,
  output logic [PARTS-1:0][79:0]      result_data,
  output logic [PARTS-1:0]            result_set,

  input  logic                        solver_cov_rd_en,
  input  logic [1:0]                  solver_cov_rd_part,
  input  logic [8:0]                  solver_cov_rd_addr,
  output logic [47:0]                 solver_cov_rd_data,
  output logic [PARTS-1:0]            cov_rd_en,
  output logic [8:0]                  cov_rd_addr,
  input  logic [PARTS-1:0][47:0]      part_cov_rd_data,

  input  logic                        solver_wgt_wr_en,
  input  logic [1:0]                  solver_wgt_wr_part,
  input  logic [5:0]                  solver_wgt_wr_addr,
  input  logic [63:0]                 solver_wgt_wr_data,
  input  logic [63:0]                 solver_wgt_wr_mask,
  input  logic                        solver_wgt_exp_wr_en,
  input  logic [1:0]                  solver_wgt_exp_part,
  input  logic [1:0]                  solver_wgt_exp_chan,
  input  logic [3:0]                  solver_wgt_exp_data,
  input  logic                        swap,
  output logic [PARTS-1:0]            wgt_wr_en,
  output logic [5:0]                  wgt_wr_addr,
  output logic [63:0]                 wgt_wr_data,
  output logic [63:0]                 wgt_wr_mask,
  output logic [PARTS-1:0]            wgt_exp_wr_en,
  output logic [1:0]                  wgt_exp_chan,
  output logic [3:0]                  wgt_exp_data,
  output logic                        wgt_swap,

  input  logic [PARTS-1:0]            part_upd_ready,
  input  logic [PARTS-1:0]            part_upd_done,
  output logic                        parts_ready,
  output logic [PARTS-1:0]            upd_done
);

  // The partition answers three edges after its port register takes the
  // request, so the part select is carried five registers to meet the data
  // at the return register. The solver sees the word six cycles after it
  // asked.
  localparam int SELECT_DELAY = 5;

  logic [SELECT_DELAY-1:0][1:0] cov_part_delay;

  // snapshot broadcast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_valid <= 1'b0;
    end else begin
      snap_valid <= snap_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    snap_data <= snap_in_data;
  end

  // results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      result_valid <= part_res_valid;
    end
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_result
    stap_gated_reg #(.WIDTH(81)) u_result (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (part_res_valid[p]),
      .d      ({part_res_set[p], part_res_data[p]}),
      .q      ({result_set[p], result_data[p]})
    );
  end

  // covariance read request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_rd_en <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        cov_rd_en[p] <= solver_cov_rd_en && (solver_cov_rd_part == 2'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    cov_rd_addr <= solver_cov_rd_addr;
    cov_part_delay <= {cov_part_delay[SELECT_DELAY-2:0], solver_cov_rd_part};
  end

  // covariance read return
  always_ff @(posedge clk) begin
    solver_cov_rd_data <= part_cov_rd_data[cov_part_delay[SELECT_DELAY-1]];
  end

  // weight writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wgt_wr_en <= '0;
      wgt_exp_wr_en <= '0;
      wgt_swap <= 1'b0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        wgt_wr_en[p] <= solver_wgt_wr_en && (solver_wgt_wr_part == 2'(p));
        wgt_exp_wr_en[p] <= solver_wgt_exp_wr_en && (solver_wgt_exp_part == 2'(p));
      end
      wgt_swap <= swap;
    end
  end

  stap_gated_reg #(.WIDTH(134)) u_weight_word (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (solver_wgt_wr_en),
    .d      ({solver_wgt_wr_addr, solver_wgt_wr_data, solver_wgt_wr_mask}),
    .q      ({wgt_wr_addr, wgt_wr_data, wgt_wr_mask})
  );

  always_ff @(posedge clk) begin
    wgt_exp_chan <= solver_wgt_exp_chan;
    wgt_exp_data <= solver_wgt_exp_data;
  end

  // update handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_done <= '0;
    end else begin
      upd_done <= part_upd_done;
    end
  end

  // The ready register at the despread mouth takes this directly, so the
  // port comes up within eight cycles of a core reset.
  assign parts_ready = &part_upd_ready;

endmodule
