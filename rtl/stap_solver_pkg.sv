// Shared constants of the weight solver datapath
package stap_solver_pkg;

  localparam int ACC_WIDTH = 74;

  // a * b - sum - carry of stap_solver_lane, as a two's complement constant
  function automatic logic [127:0] booth_offset(int a_width, int b_width);
    logic [127:0] value;
    value = '0;
    for (int g = 0; g < b_width / 2; g++) begin
      value = value - (128'd1 << (a_width + 2 * g));
    end
    return value;
  endfunction

  // radix-4 Booth digits of a 26-bit multiplier, three bits per digit:
  // negative, one times, two times
  function automatic logic [38:0] booth_encode(logic [25:0] b);
    logic [26:0] extended;
    logic [38:0] code;
    extended = {b, 1'b0};
    for (int g = 0; g < 13; g++) begin
      code[3*g+2] = extended[2*g+2];
      code[3*g+1] = extended[2*g+1] ^ extended[2*g];
      code[3*g] = !(extended[2*g+1] ^ extended[2*g]) && (extended[2*g+2] ^ extended[2*g+1]);
    end
    return code;
  endfunction

endpackage
