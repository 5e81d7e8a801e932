// Transmit port register with its load select, kept whole through synthesis.
(* keep_hierarchy *)
module cee_port_register #(
  parameter int WIDTH = 255
) (
  input  logic             clk,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Flattened, ABC merged the select into the last gates of the FIFO's head
  // tree, so that tx_ready reached each port register through a gate placed
  // among the entries and a wire of up to 26 fF.
  always_ff @(posedge clk) begin
    if (load) begin
      q <= d;
    end
  end

endmodule
