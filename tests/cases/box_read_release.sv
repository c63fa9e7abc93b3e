// ============================================================================
// box_read_release.sv     two unclocked boxes read alike, release side
// ============================================================================

// The boxes stand for two macros whose clock pins are cut. They see the same
// request, as the read banks of the line store do, and may still return
// different data.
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

  assign mixed        = first ^ second;
  assign both         = first & second;
  assign last_request = scan_en ? 2'b00 : request_q;

endmodule
