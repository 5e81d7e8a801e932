// Cut points that the miter build turns into shared inputs and compared outputs.
(* blackbox *)
module formal_cut_bitmap (
  input  logic [137:0] pins,
  output logic [127:0] read
);
endmodule

(* blackbox *)
module formal_cut_wheel (
  input  logic [73:0] pins,
  output logic [63:0] read
);
endmodule

(* blackbox *)
module formal_cut_lane (
  input  logic [326:0] pins,
  output logic [35:0]  read
);
endmodule
