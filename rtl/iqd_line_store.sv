// ============================================================================
// iqd_line_store.sv     line store, window unit and window copies
// ============================================================================

module iqd_line_store #(
  parameter int ORIENTATIONS = 4
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic [31:0]                            dp_data,
  input  logic [9:0]                             dp_group,
  input  logic [1:0]                             dp_slot,
  input  logic                                   dp_eol,
  input  logic                                   group_valid,
  input  logic                                   window_valid,
  output logic [ORIENTATIONS-1:0][4:0][7:0][7:0] window,
  output logic [3:1][7:0][7:0]                   noise_window
);

  // ==========================================================================
  // Window taps
  // ==========================================================================

  // Copy ORIENTATIONS is the noise unit's. A copy keeps only the pixels that
  // its user reads, plus those of the current group that the next group reads
  // as its previous group.
  function automatic bit tap_used(input int copy, input int dx, input int dy);
    int a;
    int b;
    int c;
    if (copy == ORIENTATIONS) begin
      return (dy == 0 && dx >= -1 && dx <= 1) || (dx == 0 && dy >= -1 && dy <= 1);
    end
    a = iqd_pkg::coef_a(ORIENTATIONS, copy);
    b = iqd_pkg::coef_b(ORIENTATIONS, copy);
    c = iqd_pkg::coef_c(ORIENTATIONS, copy);
    return (a != 0 && dy >= -1 && dy <= 1)
        || (c != 0 && dx >= -1 && dx <= 1)
        || (b != 0 && dx != 0 && (dx == dy || dx == -dy));
  endfunction

  function automatic bit pixel_used(input int copy, input int row, input int column);
    bit used;
    used = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (column - lane >= 0 && column - lane <= 4) begin
        used = used | tap_used(copy, column - lane - 2, row - 2);
      end
    end
    return used;
  endfunction

  function automatic bit pixel_kept(input int copy, input int row, input int column);
    return pixel_used(copy, row, column) || (column >= 4 && pixel_used(copy, row, column - 4));
  endfunction

  // ==========================================================================
  // Macro schedule
  // ==========================================================================

  // Every odd group writes word k = group/2 of its line and reads word k + 1
  // of all four slots. The read always goes to the bank that is not written,
  // so no macro is read and written in one cycle. At the end of a line the
  // read fetches word 0 of the next line, which lies in bank 0 because a line
  // holds an even number of words.
  logic       access;
  logic       write_bank;
  logic [7:0] write_address;
  logic [7:0] read_address;
  logic       macro_clk;

  assign access        = group_valid & dp_group[0];
  assign write_bank    = dp_group[1];
  assign write_address = dp_group[9:2];
  assign read_address  = dp_eol ? 8'd0 : write_address + 8'(write_bank);

  iqd_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (access | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // Accepted group
  logic            input_clk;
  logic [31:0]     group_data;
  logic [3:0][2:0] row_chunk;

  iqd_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (group_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  // Row r of the window is line y-4+r, held in slot (y+r) mod 4. Its chunk
  // in the read register is that slot's lower or upper half.
  always_ff @(posedge input_clk) begin
    group_data <= dp_data;
    for (int row = 0; row < 4; row++) begin
      row_chunk[row] <= {2'(dp_slot + 2'(row)), dp_group[0]};
    end
  end

  // ==========================================================================
  // Line-store macros
  // ==========================================================================

  // At an odd group, group_data still holds the even group of the same word
  logic [7:0][63:0] macro_data;

  for (genvar index = 0; index < 8; index++) begin : g_bank
    localparam logic [1:0] SLOT = 2'(index / 2);
    localparam logic       BANK = 1'(index % 2);

    logic write_here;
    logic read_here;

    assign write_here = access & (write_bank == BANK) & (dp_slot == SLOT);
    assign read_here  = access & (write_bank != BANK);

    iqd_sram_256x64 u_sram (
      .clk          (macro_clk),
      .chip_enable  (write_here | read_here),
      .write_enable (write_here),
      .address      ((write_bank == BANK) ? write_address : read_address),
      .write_data   ({dp_data, group_data}),
      .read_data    (macro_data[index])
    );
  end

  // ==========================================================================
  // Read register
  // ==========================================================================

  // The bank select is kept in one copy for each 32-bit chunk to hold its
  // fan-out down.
  logic             read_pending;
  logic [7:0]       read_bank;
  logic             read_clk;
  logic [7:0][31:0] read_chunk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= access;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= {8{~write_bank}};
  end

  iqd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int chunk = 0; chunk < 8; chunk++) begin
      if (read_bank[chunk]) begin
        read_chunk[chunk] <= macro_data[2 * (chunk / 2) + 1][32 * (chunk % 2) +: 32];
      end else begin
        read_chunk[chunk] <= macro_data[2 * (chunk / 2)][32 * (chunk % 2) +: 32];
      end
    end
  end

  // ==========================================================================
  // Window unit
  // ==========================================================================

  logic [4:0][3:0][7:0] arriving;

  for (genvar row = 0; row < 4; row++) begin : g_arriving
    assign arriving[row] = read_chunk[row_chunk[row]];
  end

  assign arriving[4] = group_data;

  // Window copies
  for (genvar copy = 0; copy <= ORIENTATIONS; copy++) begin : g_copy
    logic                 copy_clk;
    logic [4:0][7:0][7:0] copy_window;

    iqd_clock_gate u_gate (
      .clk         (clk),
      .enable      (window_valid | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    for (genvar row = 0; row < 5; row++) begin : g_row
      for (genvar column = 0; column < 8; column++) begin : g_column
        if (pixel_kept(copy, row, column)) begin : g_kept
          logic [7:0] pixel;

          if (column >= 4) begin : g_current
            always_ff @(posedge copy_clk) begin
              pixel <= arriving[row][column - 4];
            end
          end else begin : g_previous
            always_ff @(posedge copy_clk) begin
              pixel <= copy_window[row][column + 4];
            end
          end

          assign copy_window[row][column] = pixel;
        end else begin : g_unused
          assign copy_window[row][column] = 8'd0;
        end
      end
    end

    if (copy < ORIENTATIONS) begin : g_filter
      assign window[copy] = copy_window;
    end else begin : g_noise
      assign noise_window = copy_window[3:1];
    end
  end

endmodule
