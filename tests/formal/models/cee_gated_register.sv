// Formal stand-in for the gated register: the clock gate's function as a load enable.
module cee_gated_register #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    if (enable || scan_en) begin
      q <= d;
    end
  end

endmodule
