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
  input  logic [2:0]                     sets_waiting,
  input  logic [2:0]                     sets_open,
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
  logic       replaced;
  logic [2:0] held;
  logic [2:0] excluded;
  logic [2:0] free;
  logic [2:0] spare;
  logic [2:0] choice;
  logic [1:0] free_set;
  logic       reuse;
  logic [1:0] target;
  logic       copy;
  logic [2:0] copy_to;

  // A start of frame that takes the pending set replaces the active set at
  // the same edge. When no set is free, the copy takes one that only aborted
  // frames and the tile rows that their aborts discard still use. That happens
  // only while a tile row of an older frame is still to be classified, too
  // soon for a later frame to have completed a row (block specification 7).
  assign replaced = sof_take & pending_valid;

  always_comb begin
    for (int set = 0; set < 3; set++) begin
      held[set]     = sets_waiting[set] |
                      (pending_valid & (pending == 2'(set))) |
                      (replaced ? (sets_open[set] & (active != 2'(set))) : (active == 2'(set)));
      excluded[set] = held[set] | sets_open[set] | (active == 2'(set));
    end
  end

  assign free     = ~excluded;
  assign spare    = ~held;
  assign choice   = (|free) ? free : spare;
  assign free_set = choice[0] ? 2'd0 : (choice[1] ? 2'd1 : 2'd2);

  assign reuse  = pending_valid & ~sof_take;
  assign target = reuse ? pending : free_set;
  assign copy   = commit_pulse & (reuse | (|spare));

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

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_copy_kept : assert property (@(posedge clk) disable iff (!rst_n) !commit_pulse | reuse | (|spare));

endmodule
