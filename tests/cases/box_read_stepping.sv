// ============================================================================
// box_read_stepping.sv     two unclocked boxes read alike, stepping side
// ============================================================================

// The same design as the release side only if two boxes with the same request
// had to return the same data, which the proof must not take.
(* blackbox *)
module box_read_macro (
  input  logic [1:0] request,
  output logic [1:0] read_data
);
endmodule

module box_read (
  input  logic       clk,
  input  logic       scan_en,
  input  logic [1:0] request,
  output logic [1:0] mixed,
  output logic [1:0] both,
  output logic [1:0] last_request
);

  logic [1:0] first;
  logic [1:0] second;
  logic [1:0] request_q;

  box_read_macro u_first (
    .request   (request),
    .read_data (first)
  );

  box_read_macro u_second (
    .request   (request),
    .read_data (second)
  );

  always_ff @(posedge clk) begin
    request_q <= request;
  end

  assign mixed        = 2'b00;
  assign both         = first & second;
  assign last_request = scan_en ? 2'b00 : request_q;

endmodule
