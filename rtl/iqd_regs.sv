// ============================================================================
// iqd_regs.sv     AXI4-Lite register block
// ============================================================================

module iqd_regs #(
  parameter int ORIENTATIONS = 4
) (
  input  logic                     axi_clk,
  input  logic                     axi_rst_n,
  input  logic                     scan_en,

  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [11:2]              s_axi_awaddr,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [1:0]               s_axi_bresp,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  input  logic [11:2]              s_axi_araddr,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,
  output logic                     irq,

  output iqd_reg_pkg::iqd_params_t staging,
  output logic                     commit_toggle,
  output logic                     axi_in_reset,
  input  logic [6:0]               events_held,
  input  logic                     core_ready,
  input  logic                     core_in_reset
);

  import iqd_reg_pkg::*;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  function automatic logic listed(input logic [11:2] word);
    case ({word, 2'b00})
      ADDR_ID,
      ADDR_BUILD,
      ADDR_STATUS,
      ADDR_IRQ_ENABLE,
      ADDR_COMMIT,
      ADDR_GEOMETRY,
      ADDR_CLASS_ENABLE,
      ADDR_THUMB,
      ADDR_NOISE,
      ADDR_CLIP_RATIO,
      ADDR_BLOCK,
      ADDR_BLUR,
      ADDR_FOG,
      ADDR_FROZEN,
      ADDR_PERSIST,
      ADDR_FLAG:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic        address_held;
  logic [11:2] held_address;
  logic        data_held;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;

  logic        address_take;
  logic        data_take;
  logic        have_address;
  logic        have_data;
  logic        write;
  logic [11:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        address_held_next;
  logic        data_held_next;
  logic        bvalid_next;

  assign address_take  = s_axi_awvalid & s_axi_awready;
  assign data_take     = s_axi_wvalid & s_axi_wready;
  assign have_address  = address_held | address_take;
  assign have_data     = data_held | data_take;
  assign write         = have_address & have_data;
  assign write_address = address_held ? held_address : s_axi_awaddr;
  assign write_data    = data_held ? held_data : s_axi_wdata;
  assign write_strobe  = data_held ? held_strobe : s_axi_wstrb;

  assign address_held_next = have_address & ~write;
  assign data_held_next    = have_data & ~write;
  assign bvalid_next       = write | (s_axi_bvalid & ~s_axi_bready);

  // Held halves of a write, qualified by the held flags
  always_ff @(posedge axi_clk) begin
    if (address_take & ~write) begin
      held_address <= s_axi_awaddr;
    end
    if (data_take & ~write) begin
      held_data   <= s_axi_wdata;
      held_strobe <= s_axi_wstrb;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      address_held  <= 1'b0;
      data_held     <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= RESP_OKAY;
    end else begin
      address_held  <= address_held_next;
      data_held     <= data_held_next;
      s_axi_awready <= ~address_held_next & ~bvalid_next;
      s_axi_wready  <= ~data_held_next & ~bvalid_next;
      s_axi_bvalid  <= bvalid_next;
      if (write) begin
        s_axi_bresp <= listed(write_address) ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // Byte enables by register
  logic        write_in_map;
  logic [4:0]  write_index;
  logic [18:0][3:0] byte_write;

  assign write_in_map = write & (write_address[11:7] == 5'd0);
  assign write_index  = write_address[6:2];

  always_comb begin
    for (int index = 0; index < 19; index++) begin
      byte_write[index] = {4{write_in_map & (write_index == 5'(index))}} & write_strobe;
    end
  end

  // ==========================================================================
  // Status, interrupt and commit
  // ==========================================================================

  localparam int STATUS     = int'(ADDR_STATUS[6:2]);
  localparam int IRQ_ENABLE = int'(ADDR_IRQ_ENABLE[6:2]);
  localparam int COMMIT     = int'(ADDR_COMMIT[6:2]);

  logic [6:0] status;
  logic [6:0] status_clear;
  logic [6:0] irq_enable;
  logic       commit_write;
  logic       commit_pending;
  logic [1:0] commit_recent;
  logic       taken_counts;

  assign status_clear = {7{byte_write[STATUS][0]}} & write_data[6:0];
  assign commit_write = byte_write[COMMIT][0] & write_data[0];

  // A COMMIT_TAKEN that arrives within two edges of a commit write comes from
  // a start of frame that took the previous pending set, so it must not clear
  // the flag of the new commit.
  assign taken_counts = events_held[EV_COMMIT_TAKEN] & ~(|commit_recent);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      status         <= '0;
      irq_enable     <= '0;
      irq            <= 1'b0;
      commit_toggle  <= 1'b0;
      commit_pending <= 1'b0;
      commit_recent  <= '0;
    end else begin
      status <= events_held | (status & ~status_clear);
      if (byte_write[IRQ_ENABLE][0]) begin
        irq_enable <= write_data[6:0];
      end
      irq            <= |(status & irq_enable);
      commit_toggle  <= commit_toggle ^ commit_write;
      commit_pending <= commit_write | (commit_pending & ~taken_counts & ~core_in_reset);
      commit_recent  <= {commit_recent[0], commit_write};
    end
  end

  always_ff @(posedge axi_clk) begin
    axi_in_reset <= ~axi_rst_n;
  end

  // ==========================================================================
  // Staging registers
  // ==========================================================================

  localparam int GEOMETRY     = int'(ADDR_GEOMETRY[6:2]);
  localparam int CLASS_ENABLE = int'(ADDR_CLASS_ENABLE[6:2]);
  localparam int THUMB        = int'(ADDR_THUMB[6:2]);
  localparam int NOISE        = int'(ADDR_NOISE[6:2]);
  localparam int CLIP_RATIO   = int'(ADDR_CLIP_RATIO[6:2]);
  localparam int BLOCK        = int'(ADDR_BLOCK[6:2]);
  localparam int BLUR         = int'(ADDR_BLUR[6:2]);
  localparam int FOG          = int'(ADDR_FOG[6:2]);
  localparam int FROZEN       = int'(ADDR_FROZEN[6:2]);
  localparam int PERSIST      = int'(ADDR_PERSIST[6:2]);
  localparam int FLAG         = int'(ADDR_FLAG[6:2]);

  logic                      staging_clk;
  iqd_params_t               staging_next;
  logic [FLAG:GEOMETRY][3:0] lane;

  assign lane = byte_write[FLAG:GEOMETRY];

  always_comb begin
    staging_next.width_units  = lane[GEOMETRY][0] ? write_data[6:0] : staging.width_units;
    staging_next.height_units = lane[GEOMETRY][2] ? write_data[23:16] : staging.height_units;

    staging_next.class_enable = lane[CLASS_ENABLE][0] ? write_data[3:0] : staging.class_enable;
    staging_next.thumb_shift  = lane[THUMB][0] ? write_data[3:0] : staging.thumb_shift;

    staging_next.noise_grad = lane[NOISE][0] ? write_data[7:0] : staging.noise_grad;
    staging_next.noise_var  = lane[NOISE][1] ? write_data[15:8] : staging.noise_var;
    staging_next.clip_low   = lane[NOISE][2] ? write_data[23:16] : staging.clip_low;
    staging_next.clip_high  = lane[NOISE][3] ? write_data[31:24] : staging.clip_high;

    staging_next.clip_ratio = lane[CLIP_RATIO][0] ? write_data[7:0] : staging.clip_ratio;

    staging_next.block_luma         = lane[BLOCK][0] ? write_data[7:0] : staging.block_luma;
    staging_next.block_energy[7:0]  = lane[BLOCK][2] ? write_data[23:16] : staging.block_energy[7:0];
    staging_next.block_energy[15:8] = lane[BLOCK][3] ? write_data[31:24] : staging.block_energy[15:8];

    staging_next.blur_ratio     = lane[BLUR][0] ? write_data[7:0] : staging.blur_ratio;
    staging_next.blur_min[7:0]  = lane[BLUR][2] ? write_data[23:16] : staging.blur_min[7:0];
    staging_next.blur_min[15:8] = lane[BLUR][3] ? write_data[31:24] : staging.blur_min[15:8];

    staging_next.fog_luma         = lane[FOG][0] ? write_data[7:0] : staging.fog_luma;
    staging_next.fog_energy[7:0]  = lane[FOG][2] ? write_data[23:16] : staging.fog_energy[7:0];
    staging_next.fog_energy[15:8] = lane[FOG][3] ? write_data[31:24] : staging.fog_energy[15:8];

    staging_next.frozen_diff[7:0]  = lane[FROZEN][0] ? write_data[7:0] : staging.frozen_diff[7:0];
    staging_next.frozen_diff[11:8] = lane[FROZEN][1] ? write_data[11:8] : staging.frozen_diff[11:8];

    staging_next.persist_shift = lane[PERSIST][0] ? write_data[2:0] : staging.persist_shift;

    staging_next.flag_on[7:0]   = lane[FLAG][0] ? write_data[7:0] : staging.flag_on[7:0];
    staging_next.flag_on[15:8]  = lane[FLAG][1] ? write_data[15:8] : staging.flag_on[15:8];
    staging_next.flag_off[7:0]  = lane[FLAG][2] ? write_data[23:16] : staging.flag_off[7:0];
    staging_next.flag_off[15:8] = lane[FLAG][3] ? write_data[31:24] : staging.flag_off[15:8];
  end

  // The gate opens on any completed write, because the address decode comes
  // too late from the ports for the gate's enable setup.
  iqd_clock_gate u_staging_gate (
    .clk         (axi_clk),
    .enable      (write | ~axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!axi_rst_n) begin
      staging <= PARAMS_RESET;
    end else begin
      staging <= staging_next;
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic [31:0] read_word;
  logic        address_read;
  logic        rvalid_next;

  always_comb begin
    read_word = '0;
    case ({s_axi_araddr, 2'b00})
      ADDR_ID:           read_word = BLOCK_ID;
      ADDR_BUILD:        read_word[3:0] = 4'(ORIENTATIONS);
      ADDR_STATUS: begin
        read_word[EVENTS-1:0]        = status;
        read_word[ST_CORE_READY]     = core_ready;
        read_word[ST_COMMIT_PENDING] = commit_pending;
      end
      ADDR_IRQ_ENABLE:   read_word[6:0] = irq_enable;
      ADDR_GEOMETRY:     read_word = {8'b0, staging.height_units, 9'b0, staging.width_units};
      ADDR_CLASS_ENABLE: read_word[3:0] = staging.class_enable;
      ADDR_THUMB:        read_word[3:0] = staging.thumb_shift;
      ADDR_NOISE:        read_word = {staging.clip_high, staging.clip_low, staging.noise_var, staging.noise_grad};
      ADDR_CLIP_RATIO:   read_word[7:0] = staging.clip_ratio;
      ADDR_BLOCK:        read_word = {staging.block_energy, 8'b0, staging.block_luma};
      ADDR_BLUR:         read_word = {staging.blur_min, 8'b0, staging.blur_ratio};
      ADDR_FOG:          read_word = {staging.fog_energy, 8'b0, staging.fog_luma};
      ADDR_FROZEN:       read_word[11:0] = staging.frozen_diff;
      ADDR_PERSIST:      read_word[2:0] = staging.persist_shift;
      ADDR_FLAG:         read_word = {staging.flag_off, staging.flag_on};
      default:           read_word = '0;
    endcase
  end

  assign address_read = s_axi_arvalid & s_axi_arready;
  assign rvalid_next  = address_read | (s_axi_rvalid & ~s_axi_rready);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_rdata   <= '0;
      s_axi_rresp   <= RESP_OKAY;
    end else begin
      s_axi_arready <= ~rvalid_next;
      s_axi_rvalid  <= rvalid_next;
      if (address_read) begin
        s_axi_rdata <= read_word;
        s_axi_rresp <= listed(s_axi_araddr) ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

endmodule
