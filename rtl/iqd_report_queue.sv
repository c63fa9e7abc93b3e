// ============================================================================
// iqd_report_queue.sv     report word queue with drop rule and loss flag
// ============================================================================

module iqd_report_queue
  import iqd_reg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic        word_summary,
  // Bits that are 0 in every word of the kind are not stored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] word_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,

  output logic        ev_loss
);

  // The output register holds the oldest word, the array the rest
  localparam int ARRAY = QUEUE_DEPTH - 1;
  localparam int WIDTH = 46;

  // Stored form: word bits 63:34, then bits 15:0 of a region word or bits
  // 33:27 of a summary word
  logic [WIDTH-1:0] array [ARRAY];
  logic [WIDTH-1:0] head;
  logic [5:0]  array_count;
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [5:0]  occupancy;
  logic        frame_lost;

  logic        accept;
  logic        push;
  logic        pop;
  logic        out_free;
  logic        from_array;
  logic        bypass;
  logic        array_push;
  logic        head_load;
  logic [WIDTH-1:0] entry;

  // ==========================================================================
  // Drop rule
  // ==========================================================================

  assign occupancy = array_count + 6'(rpt_valid);
  assign accept    = word_summary ? occupancy <= 6'(QUEUE_DEPTH - 1) : occupancy <= 6'(QUEUE_DEPTH - 2);
  assign push      = word_valid && accept;
  assign ev_loss   = word_valid && !accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_lost <= 1'b0;
    end else if (word_valid) begin
      frame_lost <= word_summary ? 1'b0 : frame_lost || !accept;
    end
  end

  // LOSS is the lowest stored bit of a summary
  assign entry = {word_data[63:34],
                  word_summary ? {9'd0, word_data[33:SUM_LOSS + 1], frame_lost} : word_data[15:0]};

  // ==========================================================================
  // Pointers
  // ==========================================================================

  assign pop        = rpt_valid && rpt_ready;
  assign out_free   = !rpt_valid || pop;
  assign from_array = out_free && array_count != 6'd0;
  assign bypass     = out_free && array_count == 6'd0 && push;
  assign array_push = push && !bypass;
  assign head_load  = from_array || bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_count   <= 6'd0;
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
    end else begin
      array_count <= array_count + 6'(array_push) - 6'(from_array);
      if (array_push) begin
        write_pointer <= write_pointer == 6'(ARRAY - 1) ? 6'd0 : write_pointer + 6'd1;
      end
      if (from_array) begin
        read_pointer <= read_pointer == 6'(ARRAY - 1) ? 6'd0 : read_pointer + 6'd1;
      end
    end
  end

  // The port reset clears rpt_valid one edge ahead of the core reset
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      rpt_valid <= 1'b0;
    end else if (out_free) begin
      rpt_valid <= head_load;
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  for (genvar i = 0; i < ARRAY; i++) begin : g_entry
    logic entry_clk;

    iqd_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (array_push && write_pointer == 6'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= entry;
    end

    assign array[i] = stored;
  end

  logic head_clk;

  iqd_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (!rst_n || head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  logic [WIDTH-1:0] oldest;

  always_comb begin
    oldest = '0;
    for (int i = 0; i < ARRAY; i++) begin
      if (read_pointer == 6'(i)) begin
        oldest = array[i];
      end
    end
  end

  always_ff @(posedge head_clk) begin
    head <= from_array ? oldest : entry;
  end

  // Expanded to the report word
  assign rpt_data = {head[45:16],
                     head[45] ? head[6:0] : 7'd0,
                     11'd0,
                     head[45] ? 16'd0 : head[15:0]};

endmodule
