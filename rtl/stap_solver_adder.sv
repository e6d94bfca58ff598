// Parallel-prefix adder, so that wide sums stay within one cycle: Brent-Kung
// (2 log n levels, fewest nodes) or, with FAST, Han-Carlson (log n + 1
// levels). Both keep a fanout of two at every node. The prefix levels are
// kept through synthesis because the generic ABC pass of synth otherwise
// folds them into a ripple chain of about 120 levels.
module stap_solver_adder #(
  parameter int WIDTH = 74,
  parameter bit FAST = 1'b0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] generate_bits;
  logic [WIDTH-2:0] carry;

  assign half_sum = a ^ b;
  assign generate_bits = (a & b) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};

  if (FAST) begin : han_carlson
    (* keep *) logic [WIDTH-1:0] node_generate [LEVELS+1];
    (* keep *) logic [WIDTH-1:0] node_propagate [LEVELS+1];

    assign node_generate[0] = generate_bits;
    assign node_propagate[0] = half_sum;

    // Kogge-Stone over the odd bits, which first take in their even
    // neighbour; distance 2^l at level l
    for (genvar l = 0; l < LEVELS; l++) begin : level
      for (genvar i = 0; i < WIDTH; i++) begin : node
        if (((i % 2) == 1) && (i >= (1 << l))) begin : merge
          assign node_generate[l+1][i] = node_generate[l][i]
                                         | (node_propagate[l][i] & node_generate[l][i-(1<<l)]);
          assign node_propagate[l+1][i] = node_propagate[l][i] & node_propagate[l][i-(1<<l)];
        end else begin : pass
          assign node_generate[l+1][i] = node_generate[l][i];
          assign node_propagate[l+1][i] = node_propagate[l][i];
        end
      end
    end

    // the even bits take in their odd neighbour once
    for (genvar i = 0; i < WIDTH - 1; i++) begin : last
      if (((i % 2) == 0) && (i >= 1)) begin : merge
        assign carry[i] = node_generate[LEVELS][i] | (node_propagate[0][i] & node_generate[LEVELS][i-1]);
      end else begin : pass
        assign carry[i] = node_generate[LEVELS][i];
      end
    end
  end else begin : brent_kung
    (* keep *) logic [WIDTH-1:0] up_generate [LEVELS+1];
    (* keep *) logic [WIDTH-1:0] up_propagate [LEVELS+1];
    (* keep *) logic [WIDTH-1:0] down_generate [LEVELS+1];

    assign up_generate[0] = generate_bits;
    assign up_propagate[0] = half_sum;

    // up-sweep: node i at level l + 1 spans 2^(l+1) bits ending at i
    for (genvar l = 0; l < LEVELS; l++) begin : up
      for (genvar i = 0; i < WIDTH; i++) begin : node
        if ((i % (2 << l)) == (2 << l) - 1) begin : merge
          assign up_generate[l+1][i] = up_generate[l][i] | (up_propagate[l][i] & up_generate[l][i-(1<<l)]);
          assign up_propagate[l+1][i] = up_propagate[l][i] & up_propagate[l][i-(1<<l)];
        end else begin : pass
          assign up_generate[l+1][i] = up_generate[l][i];
          assign up_propagate[l+1][i] = up_propagate[l][i];
        end
      end
    end

    // down-sweep: fill in the prefixes between the up-sweep nodes
    assign down_generate[LEVELS] = up_generate[LEVELS];
    for (genvar l = LEVELS - 1; l >= 1; l--) begin : down
      for (genvar i = 0; i < WIDTH; i++) begin : node
        if (((i % (2 << l)) == (1 << l) - 1) && (i >= (2 << l) - 1)) begin : merge
          assign down_generate[l][i] = down_generate[l+1][i]
                                       | (up_propagate[l][i] & down_generate[l+1][i-(1<<l)]);
        end else begin : pass
          assign down_generate[l][i] = down_generate[l+1][i];
        end
      end
    end

    for (genvar i = 0; i < WIDTH - 1; i++) begin : last
      if (((i % 2) == 0) && (i >= 2)) begin : merge
        assign carry[i] = down_generate[1][i] | (up_propagate[0][i] & down_generate[1][i-1]);
      end else begin : pass
        assign carry[i] = down_generate[1][i];
      end
    end

    assign down_generate[0] = '0;
  end

  assign sum = half_sum ^ {carry, carry_in};

endmodule
