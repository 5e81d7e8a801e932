// Egress FIFO and transmit port register, the only elastic point of the engine.
module cee_egress_fifo #(
  parameter int DEPTH = 18,
  parameter int WIDTH = 255
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             handshake_reset_n,  // pin register and stretched reset
  input  logic             scan_en,

  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             read,

  output logic             tx_valid,
  input  logic             tx_ready,
  output logic [WIDTH-1:0] tx_data
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]       selected [DEPTH];
  logic [DEPTH-1:0]       entry_clk;
  logic [DEPTH-1:0]       write_pointer;  // one-hot
  logic [DEPTH-1:0]       read_pointer;   // one-hot
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_kept;     // count after this cycle's write, without a read
  logic [COUNT_WIDTH-1:0] count_drained;  // the same with a read
  logic                   nonempty;
  logic                   nonempty_next;
  logic                   load;
  logic [WIDTH-1:0]       head;

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    cee_clock_gate u_gate (
      .clk        (clk),
      .enable     (write && write_pointer[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= write_data;
    end

    assign selected[i] = word & {WIDTH{read_pointer[i]}};
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | selected[i];
    end
  end

  // POINTERS AND COUNT
  // tx_ready arrives late in the cycle, so it only selects between values prepared without it.
  assign load = tx_ready || !tx_valid;
  assign read = load && nonempty;
  assign count_kept = count + COUNT_WIDTH'(write);
  assign count_drained = count_kept - COUNT_WIDTH'(1);
  assign nonempty_next = write || count > COUNT_WIDTH'(1) || (count == COUNT_WIDTH'(1) && !read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
      nonempty <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (read) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count <= read ? count_drained : count_kept;
      nonempty <= nonempty_next;
    end
  end

  // TRANSMIT PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n || !handshake_reset_n) begin
      tx_valid <= 1'b0;
    end else if (load) begin
      tx_valid <= nonempty;
    end
  end

  // The port register takes its enable as a data select rather than through a
  // clock gate. A gate's enable is checked against the gate's own early clock,
  // which left tx_ready 23 ps short of its setup after the top's clock tree.
  cee_port_register #(.WIDTH(WIDTH)) u_port (
    .clk (clk),
    .load(read),
    .d   (head),
    .q   (tx_data)
  );

endmodule
