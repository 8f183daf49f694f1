// ============================================================================
// emp_bank_arbiter.sv
// Round-robin grant of one bank among the lanes
// ============================================================================

module emp_bank_arbiter
  import emp_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic [PORTS-1:0] request,
  input  logic             write_enable,
  output logic [PORTS-1:0] grant
);

  // Lanes that come before lane `lane` when lane `last` was granted last
  function automatic logic [PORTS-1:0] ahead(input int last, input int lane);
    int distance;
    ahead = '0;
    distance = (lane - last + PORTS) % PORTS;
    for (int step = 1; step < PORTS; step++) begin
      if (distance == 0 || step < distance) begin
        ahead[(last + step) % PORTS] = 1'b1;
      end
    end
  endfunction

  logic [PORTS-1:0] last_grant;

  // Grant
  always_comb begin
    for (int lane = 0; lane < PORTS; lane++) begin
      grant[lane] = request[lane] && !write_enable;
      for (int last = 0; last < PORTS; last++) begin
        if (last_grant[last] && |(request & ahead(last, lane))) begin
          grant[lane] = 1'b0;
        end
      end
    end
  end

  // Pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= PORTS'(1) << (PORTS - 1);
    end else if (|grant) begin
      last_grant <= grant;
    end
  end

endmodule
