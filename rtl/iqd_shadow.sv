// ============================================================================
// iqd_shadow.sv     three shadow parameter sets and the commit
// ============================================================================

module iqd_shadow (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  iqd_reg_pkg::iqd_params_t       staging,
  input  logic                           commit_toggle,
  input  logic                           axi_in_reset,
  input  logic                           sof_take,
  input  logic [2:0]                     sets_in_use,
  output iqd_reg_pkg::iqd_params_t [2:0] params,
  output logic [1:0]                     sof_set,
  output logic                           ev_commit_taken
);

  import iqd_reg_pkg::*;

  // ==========================================================================
  // Commit toggle to pulse
  // ==========================================================================

  // The pulse is registered, so the copy lands at the second clk edge after
  // the axi_clk edge that flipped the toggle. While either domain is in reset
  // the toggle is followed and never acted on.
  logic toggle_seen;
  logic commit_pulse;

  always_ff @(posedge clk) begin
    toggle_seen <= commit_toggle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pulse <= 1'b0;
    end else begin
      commit_pulse <= (commit_toggle ^ toggle_seen) & ~axi_in_reset;
    end
  end

  // ==========================================================================
  // Pending set choice
  // ==========================================================================

  logic [1:0] active;
  logic [1:0] pending;
  logic       pending_valid;
  logic [2:0] excluded;
  logic [2:0] free;
  logic       free_found;
  logic [1:0] free_set;
  logic       reuse;
  logic [1:0] target;
  logic       copy;
  logic [2:0] copy_to;

  // A start of frame at the copy edge takes the old pending set, so the new
  // copy must then avoid it as well as the active set and the sets in use.
  // A commit that finds every set excluded is dropped. That takes two aborted
  // frames and two commits within the classification of one buffer.
  always_comb begin
    for (int set = 0; set < 3; set++) begin
      excluded[set] = sets_in_use[set] | (active == 2'(set)) | (pending_valid & (pending == 2'(set)));
    end
  end

  assign free       = ~excluded;
  assign free_found = |free;
  assign free_set   = free[0] ? 2'd0 : (free[1] ? 2'd1 : 2'd2);

  assign reuse   = pending_valid & ~sof_take;
  assign target  = reuse ? pending : free_set;
  assign copy    = commit_pulse & (reuse | free_found);

  always_comb begin
    for (int set = 0; set < 3; set++) begin
      copy_to[set] = copy & (target == 2'(set));
    end
  end

  // ==========================================================================
  // Active and pending state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active          <= 2'd0;
      pending         <= 2'd0;
      pending_valid   <= 1'b0;
      ev_commit_taken <= 1'b0;
    end else begin
      if (sof_take & pending_valid) begin
        active <= pending;
      end
      if (copy) begin
        pending <= target;
      end
      pending_valid   <= copy | (pending_valid & ~sof_take);
      ev_commit_taken <= sof_take & pending_valid;
    end
  end

  assign sof_set = pending_valid ? pending : active;

  // ==========================================================================
  // Shadow sets
  // ==========================================================================

  // One gate serves the three sets and opens on the registered pulse alone,
  // so the late sof_take only reaches the load enables.
  logic sets_clk;

  iqd_clock_gate u_gate (
    .clk         (clk),
    .enable      (commit_pulse | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sets_clk)
  );

  for (genvar set = 0; set < 3; set++) begin : g_set
    iqd_params_t values;

    always_ff @(posedge sets_clk) begin
      if (!rst_n) begin
        values <= PARAMS_RESET;
      end else if (copy_to[set]) begin
        values <= staging;
      end
    end

    assign params[set] = values;
  end

endmodule
