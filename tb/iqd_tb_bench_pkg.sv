// ============================================================================
// iqd_tb_bench_pkg.sv     stimulus, monitors and tests of the testbench
// ============================================================================

`timescale 1ns / 1ps

package iqd_tb_bench_pkg;

  import iqd_model_pkg::iqd_model;
  import iqd_tb_pkg::*;

  class iqd_tb_bench;

    virtual iqd_tb_if bus;

    function new(virtual iqd_tb_if bus);
      this.bus = bus;
    endfunction

    // =========================================================================
    // Run control and errors
    // =========================================================================

    string       test_name;
    int          seed;
    real         period;
    real         half_period;
    real         quarter_period;
    int unsigned random_state;
    int          errors;
    string       first_error;

    function void fail(string message);
      errors++;
      if (errors == 1) first_error = message;
      if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function void note(string message);
      $display("NOTE  cycle %0d: %s", cycle, message);
    endfunction

    // xorshift, so that a seed gives the same run in every simulator
    function int unsigned random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(random_word() % (high - low + 1));
    endfunction

    // =========================================================================
    // Drive and sample points
    // =========================================================================

    task next_drive_point();
      @(posedge bus.clk);
      #(quarter_period);
    endtask

    task axi_drive_point();
      @(posedge bus.axi_clk);
      #(quarter_period);
    endtask

    task axi_sample_point();
      @(negedge bus.clk);
      @(negedge bus.clk);
    endtask

    task wait_cycles(int count);
      repeat (count) next_drive_point();
    endtask

    // =========================================================================
    // Monitor state
    // =========================================================================

    iqd_model    model;

    longint      cycle;
    bit          rst_prev;
    bit          rst_prev2;
    bit          reset_seen;
    longint      high_count;
    bit          sweep_done;
    bit          trace_enable;
    longint      pix_ready_drops;

    bit          axi_rst_prev;
    int          axi_parity;
    int          axi_epoch;
    bit          aw_held;
    bit          w_held;
    bit [11:0]   aw_address;
    bit [31:0]   w_data;
    bit [3:0]    w_strobe;
    bit          b_pending;
    bit [1:0]    b_expected;
    longint      b_count;
    longint      write_accept_cycle;
    bit          r_pending;
    bit          r_predicted;
    bit [31:0]   r_expected_data;
    bit [1:0]    r_expected_resp;
    longint      r_count;
    bit [31:0]   r_last_data;
    bit [1:0]    r_last_resp;
    longint      read_accept_cycle;
    bit          irq_prev;
    int          irq_rises;
    longint      irq_rise_cycle;
    longint      irq_fall_cycle;

    longint      commit_copies [$];
    bit          commit_pending;
    longint      commit_late_cycle;
    longint      commit_take_cycles [$];
    int          commits_applied;
    int          commits_dropped;
    int          commits_late;

    longint      groups_accepted;
    longint      last_group_cycle;
    longint      last_eof_cycle;
    longint      first_group_after_reset;
    longint      sof_cycles [$];
    longint      sof_groups [$];

    bit [63:0]   expected [$];
    int          model_index;
    bit [63:0]   received [$];
    bit          stalled;
    bit          subsequence;
    int          skipped_words;
    bit [63:0]   stall_words [$];
    bit [63:0]   stall_held [$];
    int          stall_dropped_before;
    int          stall_taken;
    int          stall_taken_begin;
    bit          stall_request;
    bit          release_request;
    bit          take_request;
    int          dropped_total;
    bit          rpt_waiting;
    bit [63:0]   rpt_held;

    int          event_snapshot [7];
    bit [6:0]    sticky_expected;
    bit          loss_expected;
    int          loss_baseline;

    int          ready_mode;
    int          ready_duty;
    int          ready_low_run;
    int          axi_ready_duty;

    bit          pix_abort;
    bit          write_busy;
    bit          read_busy;

    // =========================================================================
    // Report words
    // =========================================================================

    function string describe(bit [63:0] word);
      if (word[63])
        return $sformatf("summary cam %0d frame %0d sent %0d found %0d flagged %0d ovf %0d err %0d loss %0d",
                         word[62:60], word[59:52], word[51:47], word[46:39], word[38:30], word[29], word[28], word[27]);
      return $sformatf("region cam %0d frame %0d index %0d class %h tiles %0d merged %0d x %0d-%0d y %0d-%0d",
                       word[62:60], word[59:52], word[51:48], word[47:44], word[43:35], word[34],
                       word[3:0], word[7:4], word[11:8], word[15:12]);
    endfunction

    function void sync_expected();
      while (model_index < model.words.size()) begin
        expected.push_back(model.words[model_index]);
        model_index++;
      end
    endfunction

    function void take_word(bit [63:0] word);
      bit [63:0] want;
      received.push_back(word);
      if (stalled) begin
        take_in_stall(word);
        return;
      end
      if (expected.size() == 0) begin
        fail($sformatf("unexpected report word %h (%s)", word, describe(word)));
        return;
      end
      if (subsequence) begin
        take_from_subsequence(word);
        return;
      end
      want = expected.pop_front();
      if (word !== want)
        fail($sformatf("report word %h (%s), model %h (%s)", word, describe(word), want, describe(want)));
    endfunction

    // Summaries of aborted frames that found no free end-of-frame slot are
    // never produced, so the model's words may be skipped, but only those.
    function void take_from_subsequence(bit [63:0] word);
      int position;
      position = -1;
      foreach (expected[i]) begin
        if (expected[i] === word) begin
          position = i;
          break;
        end
      end
      if (position < 0) begin
        fail($sformatf("report word %h (%s) is not among the model's words", word, describe(word)));
        return;
      end
      for (int i = 0; i < position; i++) begin
        if (!expected[0][63] || !expected[0][28] || expected[0][51:47] != 5'd0)
          fail($sformatf("word %s was skipped", describe(expected[0])));
        void'(expected.pop_front());
        skipped_words++;
      end
      void'(expected.pop_front());
    endfunction

    function int words_outstanding();
      return expected.size() + model.words.size() - model_index + stall_words.size() + stall_held.size();
    endfunction

    // Words not yet taken count as produced during the stall, from an empty
    // queue: the ones that the queue holds were kept, as they would be again.
    // stall_held is the queue as modelled at the last word taken in the stall,
    // and stall_words what was produced since.
    function void begin_stall();
      sync_expected();
      stall_words = expected;
      expected.delete();
      stall_held.delete();
      stall_dropped_before = 0;
      stall_taken_begin    = stall_taken;
      stalled = 1'b1;
    endfunction

    function int stall_dropped();
      bit [63:0] stretch [$];
      bit [63:0] kept [$];
      int        dropped;
      stretch = stall_words;
      for (int i = model_index; i < model.words.size(); i++) stretch.push_back(model.words[i]);
      model.kept_while_stalled(stretch, stall_held.size(), kept, dropped);
      return stall_dropped_before + dropped;
    endfunction

    // The queue's loss flag is not carried from one stretch to the next, so a
    // word may only leave once the words so far end with a summary.
    function void take_in_stall(bit [63:0] word);
      bit [63:0] kept [$];
      bit [63:0] want;
      int        dropped;
      while (model_index < model.words.size()) begin
        stall_words.push_back(model.words[model_index]);
        model_index++;
      end
      if (stall_words.size() > 0 && !stall_words[stall_words.size() - 1][63])
        fail("a word taken in a stall in the middle of a frame's words is not modelled");
      model.kept_while_stalled(stall_words, stall_held.size(), kept, dropped);
      foreach (kept[i]) stall_held.push_back(kept[i]);
      stall_dropped_before += dropped;
      stall_words.delete();
      stall_taken++;
      if (stall_held.size() == 0) begin
        fail($sformatf("report word %h (%s) taken in a stall from an empty queue", word, describe(word)));
        return;
      end
      want = stall_held.pop_front();
      if (word !== want)
        fail($sformatf("report word %h (%s) taken in a stall, model %h (%s)", word, describe(word), want,
                       describe(want)));
    endfunction

    function void end_stall();
      bit [63:0] kept [$];
      int        dropped;
      int        held;
      while (model_index < model.words.size()) begin
        stall_words.push_back(model.words[model_index]);
        model_index++;
      end
      held = stall_held.size();
      model.kept_while_stalled(stall_words, held, kept, dropped);
      dropped += stall_dropped_before;
      note($sformatf("stall of %0d words: %0d taken during it, %0d kept, %0d dropped",
                     stall_taken - stall_taken_begin + held + kept.size() + dropped, stall_taken - stall_taken_begin,
                     held + kept.size(), dropped));
      foreach (kept[i]) stall_held.push_back(kept[i]);
      expected = stall_held;
      stall_words.delete();
      stall_held.delete();
      stall_dropped_before = 0;
      dropped_total += dropped;
      if (dropped > loss_baseline) loss_expected = 1'b1;
      loss_baseline = 0;
      stalled       = 1'b0;
    endfunction

    // =========================================================================
    // Status bookkeeping
    // =========================================================================

    function bit [31:0] expected_status();
      bit [31:0] value;
      value = 32'b0;
      for (int i = 0; i < 7; i++) begin
        if (i == EVENT_LOSS) value[i] = loss_expected || (stalled && stall_dropped() > loss_baseline);
        else value[i] = sticky_expected[i] || (model.events[i] != event_snapshot[i]);
      end
      value[16] = sweep_done;
      value[17] = commit_pending;
      return value;
    endfunction

    function void fold_events();
      for (int i = 0; i < 7; i++) begin
        if (model.events[i] != event_snapshot[i]) sticky_expected[i] = 1'b1;
        event_snapshot[i] = model.events[i];
      end
    endfunction

    function void clear_events(bit [6:0] mask);
      for (int i = 0; i < 7; i++) begin
        if (mask[i]) begin
          sticky_expected[i] = 1'b0;
          event_snapshot[i]  = model.events[i];
          if (i == EVENT_LOSS) begin
            loss_expected = 1'b0;
            loss_baseline = stalled ? stall_dropped() : 0;
          end
        end
      end
    endfunction

    function bit [31:0] predicted_read(bit [11:0] address, output bit predicted);
      bit [11:0] word_address;
      word_address = {address[11:2], 2'b00};
      predicted    = 1'b1;
      if (word_address == ADDR_STATUS) begin
        predicted = 1'b0;
        return 32'b0;
      end
      if (model.resp_of(address) != RESP_OKAY) return 32'b0;
      return model.read_reg(address);
    endfunction

    // =========================================================================
    // Monitor
    // =========================================================================

    // Everything is sampled at the falling clk edge before the rising edge that
    // it describes; cycle is the index of that rising edge.
    function void monitor_step();
      bit logic_reset;
      bit axi_edge;

      // A four-state simulator sees the clock's start from X as a falling edge
      if ($realtime == 0.0) return;
      cycle++;
      iqd_sram_trace_pkg::cycle_count = longint'(cycle);
      logic_reset = !rst_prev;
      axi_edge    = (bus.axi_clk == 1'b0);

      // The block's outputs mean nothing before an edge has sampled the reset,
      // since a netlist starts from any state
      if (cycle > 1 && !rst_prev) reset_seen = 1'b1;

      // Core reset
      if (cycle > 2 && !rst_prev) begin
        if (bus.pix_ready !== 1'b0) fail("pix_ready is not 0 while the core is in reset");
        if (bus.rpt_valid !== 1'b0) fail("rpt_valid is not 0 while the core is in reset");
      end
      if (!rst_prev && rst_prev2) begin
        fold_events();
        model.reset_core();
        for (int i = 0; i < 7; i++) event_snapshot[i] = model.events[i];
        expected.delete();
        stall_words.delete();
        stall_held.delete();
        stall_dropped_before = 0;
        model_index    = model.words.size();
        commit_pending = 1'b0;
        sweep_done     = 1'b0;
        rpt_waiting    = 1'b0;
        iqd_sram_trace_pkg::recording = 1'b0;
      end
      if (rst_prev && high_count >= 1 && high_count <= 258 && bus.pix_ready !== 1'b0)
        fail($sformatf("pix_ready is 1 after edge %0d of the clearing sweep", high_count));
      if (rst_prev && high_count >= 259 && bus.pix_ready !== 1'b1) begin
        fail($sformatf("pix_ready is 0 after edge %0d out of reset", high_count));
        pix_ready_drops++;
      end
      if (rst_prev && high_count == 259 && !sweep_done) begin
        sweep_done  = 1'b1;
        if (trace_enable) iqd_sram_trace_pkg::recording = 1'b1;
      end

      // Report words
      if (!stalled) sync_expected();
      if (rst_prev && rpt_waiting) begin
        if (bus.rpt_valid !== 1'b1) fail("rpt_valid fell before its word was taken");
        else if (bus.rpt_data !== rpt_held) fail("rpt_data changed before its word was taken");
      end
      rpt_waiting = 1'b0;
      if (reset_seen && bus.rpt_valid === 1'b1 && bus.rpt_ready === 1'b1) take_word(bus.rpt_data);
      if (reset_seen && bus.rpt_valid === 1'b1 && bus.rpt_ready !== 1'b1) begin
        rpt_waiting = 1'b1;
        rpt_held    = bus.rpt_data;
      end

      // Pixel groups
      if (bus.pix_valid === 1'b1 && bus.pix_ready === 1'b1) begin
        if (bus.pix_sof === 1'b1 && model.commit_pending) commit_take_cycles.push_back(cycle);
        model.push_group(bus.pix_data, bus.pix_sof, bus.pix_eol, bus.pix_eof, bus.pix_cam);
        groups_accepted++;
        last_group_cycle = cycle;
        if (first_group_after_reset < 0) first_group_after_reset = cycle;
        if (bus.pix_eof) last_eof_cycle = cycle;
        if (bus.pix_sof) begin
          sof_cycles.push_back(cycle);
          sof_groups.push_back(groups_accepted);
          commit_pending = 1'b0;
        end
      end

      // The copy of a commit as frames see it: a start of frame accepted at
      // the second clk edge after the axi_clk edge that took it, or later,
      // takes it, since the frame takes its set one edge after its first group.
      while (commit_copies.size() > 0 && commit_copies[0] <= cycle) begin
        longint copy_cycle;
        copy_cycle = commit_copies.pop_front();
        if (logic_reset) begin
          commits_dropped++;
        end else begin
          if (copy_cycle == commit_late_cycle) begin
            check_late_copy();
            commit_late_cycle = -1;
            commits_late++;
          end
          model.write_reg(ADDR_COMMIT, 32'h1, 4'h1);
          commit_pending = 1'b1;
          commits_applied++;
        end
      end

      if (axi_edge) begin
        axi_parity = int'(cycle % 2);
        axi_monitor();
      end

      if (bus.rst_n === 1'b1) high_count++;
      else high_count = 0;
      rst_prev2 = rst_prev;
      rst_prev  = (bus.rst_n === 1'b1);
    endfunction

    function void axi_monitor();
      bit        axi_rst_now;
      bit        predicted;
      bit [31:0] data;

      axi_rst_now = (bus.axi_rst_n === 1'b1);

      // Outputs while the register block is in reset
      if (cycle > 2 && !axi_rst_prev) begin
        if (bus.s_axi_awready !== 1'b0 || bus.s_axi_wready !== 1'b0 || bus.s_axi_arready !== 1'b0)
          fail("an AXI4-Lite ready output is not 0 in reset");
        if (bus.s_axi_bvalid !== 1'b0 || bus.s_axi_rvalid !== 1'b0)
          fail("an AXI4-Lite response is offered in reset");
        if (bus.irq !== 1'b0) fail("irq is not 0 in reset");
      end

      if (axi_rst_prev) begin
        // Handshake state
        if (bus.s_axi_awready !== !(aw_held || b_pending)) fail($sformatf("s_axi_awready is %b", bus.s_axi_awready));
        if (bus.s_axi_wready !== !(w_held || b_pending)) fail($sformatf("s_axi_wready is %b", bus.s_axi_wready));
        if (bus.s_axi_arready !== !r_pending) fail($sformatf("s_axi_arready is %b", bus.s_axi_arready));
        if (bus.s_axi_bvalid !== b_pending) fail($sformatf("s_axi_bvalid is %b", bus.s_axi_bvalid));
        if (bus.s_axi_rvalid !== r_pending) fail($sformatf("s_axi_rvalid is %b", bus.s_axi_rvalid));
        if (b_pending && bus.s_axi_bresp !== b_expected)
          fail($sformatf("s_axi_bresp %b for address %h, expected %b", bus.s_axi_bresp, aw_address, b_expected));
        if (r_pending && bus.s_axi_rresp !== r_expected_resp)
          fail($sformatf("s_axi_rresp %b, expected %b", bus.s_axi_rresp, r_expected_resp));
        if (r_pending && r_predicted && bus.s_axi_rdata !== r_expected_data)
          fail($sformatf("s_axi_rdata %h, expected %h", bus.s_axi_rdata, r_expected_data));

        // Responses
        if (bus.s_axi_bvalid === 1'b1 && bus.s_axi_bready === 1'b1) begin
          b_pending = 1'b0;
          b_count++;
        end
        if (bus.s_axi_rvalid === 1'b1 && bus.s_axi_rready === 1'b1) begin
          r_pending   = 1'b0;
          r_last_data = bus.s_axi_rdata;
          r_last_resp = bus.s_axi_rresp;
          r_count++;
        end

        // Requests: a read at the edge of a write returns the old value
        if (bus.s_axi_arvalid === 1'b1 && bus.s_axi_arready === 1'b1) begin
          data              = predicted_read(bus.s_axi_araddr, predicted);
          r_pending         = 1'b1;
          r_predicted       = predicted;
          r_expected_data   = data;
          r_expected_resp   = model.resp_of(bus.s_axi_araddr);
          read_accept_cycle = cycle;
        end
        if (bus.s_axi_awvalid === 1'b1 && bus.s_axi_awready === 1'b1) begin
          aw_held    = 1'b1;
          aw_address = bus.s_axi_awaddr;
        end
        if (bus.s_axi_wvalid === 1'b1 && bus.s_axi_wready === 1'b1) begin
          w_held   = 1'b1;
          w_data   = bus.s_axi_wdata;
          w_strobe = bus.s_axi_wstrb;
        end
        if (aw_held && w_held) begin
          aw_held            = 1'b0;
          w_held             = 1'b0;
          b_pending          = 1'b1;
          b_expected         = model.resp_of(aw_address);
          write_accept_cycle = cycle;
          if ({aw_address[11:2], 2'b00} == ADDR_COMMIT && w_strobe[0] && w_data[0]) begin
            commit_copies.push_back(cycle + 1);
          end else begin
            model.write_reg(aw_address, w_data, w_strobe);
            if ({aw_address[11:2], 2'b00} == ADDR_STATUS && w_strobe[0]) clear_events(w_data[6:0]);
          end
        end
      end

      // Interrupt
      if (bus.irq === 1'b1 && !irq_prev) begin
        irq_rises++;
        irq_rise_cycle = cycle - 2;
      end
      if (bus.irq !== 1'b1 && irq_prev) irq_fall_cycle = cycle - 2;
      irq_prev = (bus.irq === 1'b1);

      // Register block reset
      if (!axi_rst_now && axi_rst_prev) begin
        model.reset_axi();
        axi_epoch++;
        aw_held   = 1'b0;
        w_held    = 1'b0;
        b_pending = 1'b0;
        r_pending = 1'b0;
        for (int i = 0; i < 7; i++) begin
          sticky_expected[i] = 1'b0;
          event_snapshot[i]  = model.events[i];
        end
        loss_expected  = 1'b0;
        loss_baseline  = stalled ? stall_dropped() : 0;
        commit_pending = 1'b0;
      end
      axi_rst_prev = axi_rst_now;
    endfunction

    // The late copy must meet a start of frame that takes a pending commit,
    // directly behind a frame that took one of its own after the last group
    // of the frame before. The last tile row of the frame before takes 16
    // updates of 8 cycles, so its set is still in use then, and the frame cut
    // short holds the third set.
    function void check_late_copy();
      int     takes;
      int     starts;
      longint since_last;
      takes      = commit_take_cycles.size();
      starts     = sof_cycles.size();
      since_last = cycle + 1 - last_eof_cycle;
      if (takes < 2 || commit_take_cycles[takes - 1] != cycle)
        fail("the late commit meets no start of frame that takes a pending set");
      else if (starts < 2 || sof_cycles[starts - 2] != commit_take_cycles[takes - 2])
        fail("the frame in progress at the late commit took no commit");
      else if (commit_take_cycles[takes - 2] <= last_eof_cycle)
        fail("the frame in progress at the late commit started before the last group of the frame before");
      else if (since_last >= 128)
        fail($sformatf("the late commit meets its start of frame %0d edges after the last group", since_last));
      else
        note($sformatf("commit copy meets a start of frame %0d edges after the last group, %0d after the one before",
                       since_last, cycle - commit_take_cycles[takes - 2]));
    endfunction

    // =========================================================================
    // Report sink
    // =========================================================================

    task sink_step();
      #(quarter_period);
      if (stall_request && !stalled) begin
        bus.rpt_ready = 1'b0;
        begin_stall();
        stall_request = 1'b0;
      end
      if (release_request && stalled) begin
        end_stall();
        release_request = 1'b0;
      end
      if (stalled) begin
        bus.rpt_ready = take_request;
        take_request  = 1'b0;
      end else begin
        case (ready_mode)
          1: begin
            if (ready_low_run > 0) begin
              ready_low_run--;
              bus.rpt_ready = 1'b0;
            end else if (random_range(0, 99) >= ready_duty) begin
              ready_low_run = random_range(0, 12);
              bus.rpt_ready = 1'b0;
            end else begin
              bus.rpt_ready = 1'b1;
            end
          end
          default: bus.rpt_ready = 1'b1;
        endcase
      end
    endtask

    task axi_ready_step();
      #(quarter_period);
      if (axi_ready_duty >= 100) begin
        bus.s_axi_bready = 1'b1;
        bus.s_axi_rready = 1'b1;
      end else begin
        bus.s_axi_bready = (random_range(0, 99) < axi_ready_duty);
        bus.s_axi_rready = (random_range(0, 99) < axi_ready_duty);
      end
    endtask

    task stall_reports();
      stall_request = 1'b1;
      wait (stalled);
    endtask

    task release_reports();
      release_request = 1'b1;
      wait (!stalled);
    endtask

    // rpt_ready high for one cycle of a stall
    task take_one_word();
      take_request = 1'b1;
      wait (!take_request);
    endtask

    // =========================================================================
    // AXI4-Lite master
    // =========================================================================

    // Starts at a drive point after an axi_clk edge; the data follow the
    // address by data_delay cycles, or lead it when data_delay is negative.
    task axi_write_now(input bit [11:0] address, input bit [31:0] data,
                       input bit [3:0] strobe = 4'hF, input int data_delay = 0);
      longint target;
      int     epoch;
      int     address_wait;
      int     data_wait;
      bit     address_done;
      bit     data_done;
      target            = b_count + 1;
      epoch             = axi_epoch;
      address_wait      = (data_delay < 0) ? -data_delay : 0;
      data_wait         = (data_delay > 0) ? data_delay : 0;
      address_done      = 1'b0;
      data_done         = 1'b0;
      bus.s_axi_awaddr  = address;
      bus.s_axi_awvalid = (address_wait == 0);
      bus.s_axi_wdata   = data;
      bus.s_axi_wstrb   = strobe;
      bus.s_axi_wvalid  = (data_wait == 0);
      while (!(address_done && data_done) && axi_epoch == epoch) begin
        axi_sample_point();
        if (bus.s_axi_awvalid && bus.s_axi_awready === 1'b1) address_done = 1'b1;
        if (bus.s_axi_wvalid && bus.s_axi_wready === 1'b1) data_done = 1'b1;
        axi_drive_point();
        if (address_done) bus.s_axi_awvalid = 1'b0;
        if (data_done) bus.s_axi_wvalid = 1'b0;
        if (address_wait > 0) address_wait--;
        if (data_wait > 0) data_wait--;
        if (address_wait == 0 && !address_done) bus.s_axi_awvalid = 1'b1;
        if (data_wait == 0 && !data_done) bus.s_axi_wvalid = 1'b1;
      end
      bus.s_axi_awvalid = 1'b0;
      bus.s_axi_wvalid  = 1'b0;
      wait (b_count >= target || axi_epoch != epoch);
      next_drive_point();
    endtask

    task axi_write(input bit [11:0] address, input bit [31:0] data,
                   input bit [3:0] strobe = 4'hF, input int data_delay = 0);
      while (write_busy) @(posedge bus.axi_clk);
      write_busy = 1'b1;
      axi_drive_point();
      while (bus.axi_rst_n !== 1'b1) axi_drive_point();
      axi_write_now(address, data, strobe, data_delay);
      write_busy = 1'b0;
    endtask

    task axi_read_now(input bit [11:0] address, output bit [31:0] data, output bit [1:0] resp);
      longint target;
      int     epoch;
      bit     done;
      target        = r_count + 1;
      epoch         = axi_epoch;
      done          = 1'b0;
      bus.s_axi_araddr  = address;
      bus.s_axi_arvalid = 1'b1;
      while (!done && axi_epoch == epoch) begin
        axi_sample_point();
        if (bus.s_axi_arready === 1'b1) done = 1'b1;
        axi_drive_point();
      end
      bus.s_axi_arvalid = 1'b0;
      wait (r_count >= target || axi_epoch != epoch);
      data = r_last_data;
      resp = r_last_resp;
      next_drive_point();
    endtask

    task axi_read(input bit [11:0] address, output bit [31:0] data);
      bit [1:0] resp;
      while (read_busy) @(posedge bus.axi_clk);
      read_busy = 1'b1;
      axi_drive_point();
      while (bus.axi_rst_n !== 1'b1) axi_drive_point();
      axi_read_now(address, data, resp);
      read_busy = 1'b0;
    endtask

    // Write accepted exactly at the axi_clk edge of index target_edge
    task axi_write_at(input longint target_edge, input bit [11:0] address, input bit [31:0] data);
      while (write_busy) @(posedge bus.axi_clk);
      write_busy = 1'b1;
      next_drive_point();
      while (cycle < target_edge - 2) next_drive_point();
      if (cycle != target_edge - 2 || (target_edge % 2) != axi_parity) fail($sformatf("write at edge %0d cannot be placed", target_edge));
      axi_write_now(address, data);
      if (write_accept_cycle != target_edge) fail($sformatf("write placed at edge %0d was taken at %0d", target_edge, write_accept_cycle));
      write_busy = 1'b0;
    endtask

    // =========================================================================
    // Parameter sets
    // =========================================================================

    params_t active;

    task write_params(params_t p);
      axi_write(ADDR_GEOMETRY, geometry_word(p.width, p.height));
      axi_write(ADDR_CLASS_ENABLE, 32'(p.class_enable));
      axi_write(ADDR_THUMB, 32'(p.thumb_shift));
      axi_write(ADDR_NOISE, {8'(p.clip_high), 8'(p.clip_low), 8'(p.noise_var), 8'(p.noise_grad)});
      axi_write(ADDR_CLIP_RATIO, 32'(p.clip_ratio));
      axi_write(ADDR_BLOCK, {16'(p.block_energy), 8'h00, 8'(p.block_luma)});
      axi_write(ADDR_BLUR, {16'(p.blur_min), 8'h00, 8'(p.blur_ratio)});
      axi_write(ADDR_FOG, {16'(p.fog_energy), 8'h00, 8'(p.fog_luma)});
      axi_write(ADDR_FROZEN, 32'(p.frozen_diff));
      axi_write(ADDR_PERSIST, 32'(p.persist_shift));
      axi_write(ADDR_FLAG, {16'(p.flag_off), 16'(p.flag_on)});
    endtask

    task commit();
      axi_write(ADDR_COMMIT, 32'h1);
    endtask

    task apply_params(params_t p);
      write_params(p);
      commit();
      active = p;
      wait_cycles(4);
    endtask

    // =========================================================================
    // Pixel source
    // =========================================================================

    int frames_built;

    function iqd_tb_frame make_frame(int camera, int scene = SCENE_TEXTURE);
      iqd_tb_frame frame;
      frame             = new(active.width, active.height, camera);
      frame.scene       = scene;
      frame.seed        = 977 * camera + 31 * frames_built + seed;
      frame.frame_index = frames_built;
      frames_built++;
      return frame;
    endfunction

    function void mark_tiles(iqd_tb_frame frame, int ty, int tx_first, int tx_last, int step = 1);
      for (int tx = tx_first; tx <= tx_last; tx += step) frame.mark_dark(ty, tx);
    endfunction

    // Starts at a drive point; returns at the drive point after the group is taken
    task drive_group(bit [31:0] data, bit sof, bit eol, bit eof, bit [2:0] cam);
      bit taken;
      bus.pix_data  = data;
      bus.pix_sof   = sof;
      bus.pix_eol   = eol;
      bus.pix_eof   = eof;
      bus.pix_cam   = cam;
      bus.pix_valid = 1'b1;
      taken     = 1'b0;
      while (!taken && !pix_abort) begin
        @(negedge bus.clk);
        taken = (bus.pix_valid === 1'b1 && bus.pix_ready === 1'b1);
        next_drive_point();
      end
      bus.pix_valid = 1'b0;
    endtask

    task idle_pixels(int count);
      bus.pix_valid = 1'b0;
      wait_cycles(count);
    endtask

    task send_frame(iqd_tb_frame frame);
      bit       sof;
      bit       eol;
      bit       eof;
      bit       send;
      bit [2:0] cam;
      for (int line = 0; line < frame.height; line++) begin
        for (int group = 0; group < frame.groups_per_line(); group++) begin
          frame.group_tags(line, group, sof, eol, eof, cam, send);
          if (!send || pix_abort) return;
          if (frame.gap_percent > 0 && random_range(0, 99) < frame.gap_percent)
            idle_pixels(random_range(1, frame.gap_longest));
          drive_group(frame.group_data(line, group), sof, eol, eof, cam);
        end
      end
    endtask

    task send_stray(int count);
      for (int i = 0; i < count; i++) drive_group(32'h4040_4040, 1'b0, 1'b0, 1'b0, 3'd0);
    endtask

    // =========================================================================
    // Resets
    // =========================================================================

    // Core reset of length edges, whose first low edge has the given parity
    task core_reset(int length, int parity);
      next_drive_point();
      while (((cycle + 1) % 2) != parity) next_drive_point();
      pix_abort = 1'b1;
      bus.pix_valid = 1'b0;
      bus.rst_n     = 1'b0;
      wait_cycles(length);
      bus.rst_n     = 1'b1;
      pix_abort = 1'b0;
    endtask

    task axi_reset(int length);
      axi_drive_point();
      bus.s_axi_awvalid = 1'b0;
      bus.s_axi_wvalid  = 1'b0;
      bus.s_axi_arvalid = 1'b0;
      bus.axi_rst_n     = 1'b0;
      repeat (length) axi_drive_point();
      bus.axi_rst_n = 1'b1;
    endtask

    task wait_sweep();
      int waited;
      waited = 0;
      while (!sweep_done && waited < 2000) begin
        next_drive_point();
        waited++;
      end
      if (!sweep_done) fail("the clearing sweep does not end");
    endtask

    task power_on_reset();
      bus.rst_n         = 1'b0;
      bus.axi_rst_n     = 1'b0;
      bus.pix_valid     = 1'b0;
      bus.pix_data      = 32'b0;
      bus.pix_sof       = 1'b0;
      bus.pix_eol       = 1'b0;
      bus.pix_eof       = 1'b0;
      bus.pix_cam       = 3'b0;
      bus.rpt_ready     = 1'b1;
      bus.s_axi_awvalid = 1'b0;
      bus.s_axi_awaddr  = 12'b0;
      bus.s_axi_wvalid  = 1'b0;
      bus.s_axi_wdata   = 32'b0;
      bus.s_axi_wstrb   = 4'b0;
      bus.s_axi_bready  = 1'b1;
      bus.s_axi_arvalid = 1'b0;
      bus.s_axi_araddr  = 12'b0;
      bus.s_axi_rready  = 1'b1;
      bus.scan_en       = 1'b0;
      bus.scan_in       = 16'b0;
      repeat (3) axi_drive_point();
      bus.rst_n     = 1'b1;
      bus.axi_rst_n = 1'b1;
      wait_sweep();
    endtask

    // =========================================================================
    // Checks
    // =========================================================================

    // Under a stall the words cannot come, so only the production is waited for
    task drain(int limit = 4000);
      int waited;
      if (stalled) begin
        wait_cycles(800);
        return;
      end
      waited = 0;
      while ((stalled || words_outstanding() > 0) && waited < limit) begin
        next_drive_point();
        waited++;
      end
      if (words_outstanding() > 0)
        fail($sformatf("%0d report words of the model never came", words_outstanding()));
      wait_cycles(40);
    endtask

    task check_status(string where, bit clear = 1'b1);
      bit [31:0] value;
      bit [31:0] want;
      bit [31:0] enable;
      drain();
      want = expected_status();
      axi_read(ADDR_STATUS, value);
      if (value[6:0] !== want[6:0] || value[16] !== want[16] || value[17] !== want[17])
        fail($sformatf("%s: STATUS %h, expected %h", where, value, want));
      enable = model.read_reg(ADDR_IRQ_ENABLE);
      wait_cycles(4);
      if (bus.irq !== |(value[6:0] & enable[6:0]))
        fail($sformatf("%s: irq %b with STATUS %h and IRQ_ENABLE %h", where, bus.irq, value, enable));
      if (clear && value[6:0] != 7'b0) axi_write(ADDR_STATUS, 32'h7F);
    endtask

    task check_registers(string where);
      bit [31:0] value;
      bit [11:0] addresses [$];
      addresses = '{ADDR_ID, ADDR_BUILD, ADDR_IRQ_ENABLE, ADDR_COMMIT, ADDR_GEOMETRY, ADDR_CLASS_ENABLE,
                     ADDR_THUMB, ADDR_NOISE, ADDR_CLIP_RATIO, ADDR_BLOCK, ADDR_BLUR, ADDR_FOG,
                     ADDR_FROZEN, ADDR_PERSIST, ADDR_FLAG, 12'h014, 12'h04C, 12'hFFC};
      foreach (addresses[i]) axi_read(addresses[i], value);
    endtask

    // =========================================================================
    // Test: workload
    // =========================================================================

    task test_workload();
      params_t      p;
      iqd_tb_frame  frame;
      int           cameras [12];
      longint       first;
      longint       last;
      longint       groups;
      int           per_kcycle;
      int           longest;
      int           updates;
      int           unmatched;
      int           round;

      p               = small_params();
      p.persist_shift = 1;
      p.flag_on       = 30000;
      p.flag_off      = 20000;
      apply_params(p);

      cameras = '{0, 1, 2, 3, 4, 5, 0, 1, 2, 3, 4, 5};
      for (int i = 0; i < 12; i++) begin
        round             = i / 6;
        frame             = make_frame(cameras[i], SCENE_WORKLOAD);
        frame.seed        = 11 * cameras[i] + 3;
        frame.frame_index = round;
        send_frame(frame);
      end
      drain();

      first      = sof_cycles[sof_cycles.size() - 11];
      last       = sof_cycles[sof_cycles.size() - 1];
      groups     = sof_groups[sof_groups.size() - 1] - sof_groups[sof_groups.size() - 11];
      per_kcycle = int'((groups * 1000) / (last - first));
      $display("FIGURE groups_per_kcycle %0d", per_kcycle);
      $display("FIGURE window_start_ns %0d", int'(real'(first) * period));
      $display("FIGURE window_end_ns %0d", int'(real'(last) * period));
      if (per_kcycle < 1000) fail($sformatf("groups_per_kcycle %0d is below 1000", per_kcycle));

      iqd_sram_trace_pkg::tile_updates(longest, updates, unmatched);
      $display("FIGURE tile_update_cycles %0d", longest);
      note($sformatf("%0d tile updates measured, %0d unmatched", updates, unmatched));
      if (updates < 12 * 256) fail($sformatf("only %0d tile updates found in the SRAM record", updates));
      if (unmatched > 0) fail($sformatf("%0d accumulator reads have no history write", unmatched));
      if (longest > 10) fail($sformatf("tile_update_cycles %0d is above 10", longest));
      check_status("workload");
    endtask

    // =========================================================================
    // Test: back_to_back
    // =========================================================================

    // Tile row 15 of camera A's frame is classified while camera B's frame runs
    task check_row_home(int row, int camera, longint first, longint last, string where);
      int counts [16][256];
      iqd_sram_trace_pkg::history_counts(longint'(first), longint'(last), counts);
      for (int m = 0; m < 16; m++) begin
        for (int tx = 0; tx < 16; tx++) begin
          if ((m >> 1) == camera && counts[m][16 * row + tx] != 1)
            fail($sformatf("%s: history %0d of tile (%0d, %0d) written %0d times", where, m, tx, row,
                           counts[m][16 * row + tx]));
          if ((m >> 1) != camera && counts[m][16 * row + tx] != 0)
            fail($sformatf("%s: tile (%0d, %0d) written into history %0d", where, tx, row, m));
        end
      end
    endtask

    task test_back_to_back();
      params_t     set_a;
      params_t     set_b;
      iqd_tb_frame frame_a;
      iqd_tb_frame frame_b;
      longint      start;
      longint      start_cycle;
      longint      end_a;
      int          counts [16][256];
      int          camera_a;
      int          camera_b;

      camera_a = 2;
      camera_b = 5;
      set_a    = blockage_params();
      set_b    = set_a;
      set_b.flag_on  = 40000;
      set_b.flag_off = 40000;
      set_b.clip_low = 4;
      set_b.height   = 80;
      apply_params(set_a);

      // Whole frames, commit inside frame A
      frame_a = make_frame(camera_a);
      mark_tiles(frame_a, 15, 3, 6);
      mark_tiles(frame_a, 15, 10, 10);
      mark_tiles(frame_a, 14, 10, 10);
      mark_tiles(frame_a, 0, 0, 0);
      frame_b        = make_frame(camera_b);
      frame_b.height = set_b.height;
      mark_tiles(frame_b, 0, 3, 6);
      mark_tiles(frame_b, 15, 3, 6);
      start = groups_accepted;
      fork
        begin
          send_frame(frame_a);
          end_a = last_group_cycle;
          send_frame(frame_b);
        end
        begin
          wait (groups_accepted >= start + 4000);
          write_params(set_b);
          commit();
        end
      join
      active = set_b;
      drain();
      check_row_home(15, camera_a, end_a, end_a + 1500, "row 15 after a camera change");

      // Frame A aborted by frame B's start of frame in tile row 7
      apply_params(set_a);
      frame_a             = make_frame(camera_a);
      frame_a.fault       = FAULT_TRUNCATED;
      frame_a.fault_line  = 30;
      frame_a.fault_group = 0;
      for (int ty = 5; ty <= 7; ty++) mark_tiles(frame_a, ty, 7, 8);
      frame_b        = make_frame(camera_b);
      frame_b.height = set_b.height;
      mark_tiles(frame_b, 0, 7, 8);
      start       = groups_accepted;
      start_cycle = cycle;
      fork
        begin
          send_frame(frame_a);
          end_a = last_group_cycle;
          send_frame(frame_b);
        end
        begin
          wait (groups_accepted >= start + 1500);
          write_params(set_b);
          commit();
        end
      join
      active = set_b;
      drain();
      check_row_home(6, camera_a, end_a, end_a + 1500, "row 6 after an early start of frame");
      iqd_sram_trace_pkg::history_counts(longint'(start_cycle), longint'(cycle), counts);
      for (int tx = 0; tx < 16; tx++) begin
        if (counts[2 * camera_a][7 * 16 + tx] != 0 || counts[2 * camera_a + 1][7 * 16 + tx] != 0)
          fail($sformatf("history of the discarded tile (%0d, 7) was written", tx));
        for (int ty = 0; ty < 6; ty++)
          if (counts[2 * camera_a][ty * 16 + tx] != 1)
            fail($sformatf("history of tile (%0d, %0d) of the aborted frame written %0d times", tx, ty,
                           counts[2 * camera_a][ty * 16 + tx]));
      end
      check_status("back_to_back");
    endtask

    // =========================================================================
    // Test: impulse
    // =========================================================================

    task impulse_frame(int camera, int x, int y, int expected_tiles);
      iqd_tb_frame frame;
      int          mark;
      int          energy;
      int          far_nonzero;
      int          near_nonzero;
      longint      ehs;
      longint      ems;
      int          tx_low;
      int          tx_high;
      int          ty_low;
      int          ty_high;
      int          nonzero_tiles;
      int          regions;
      int          tiles;
      bit [63:0]   word;

      frame           = make_frame(camera, SCENE_IMPULSE);
      frame.level     = 100;
      frame.impulse_x = x;
      frame.impulse_y = y;
      mark            = received.size();
      send_frame(frame);

      // Model: energy only within two pixels of the impulse
      far_nonzero  = 0;
      near_nonzero = 0;
      for (int yc = 2; yc <= active.height - 3; yc++) begin
        for (int xc = 2; xc <= active.width - 3; xc++) begin
          for (int band = 0; band < 2; band++) begin
            for (int o = 0; o < 4; o++) begin
              energy = model.centre_energy(band, o, xc, yc);
              if (energy < 0) fail($sformatf("model: centre (%0d, %0d) not valid", xc, yc));
              if (energy > 0 && (xc - x > 2 || x - xc > 2 || yc - y > 2 || y - yc > 2)) far_nonzero++;
              if (energy > 0 && xc == x && yc == y) near_nonzero++;
            end
          end
        end
      end
      if (far_nonzero > 0) fail($sformatf("model: %0d energies more than two pixels from the impulse", far_nonzero));
      if (near_nonzero == 0) fail("model: no energy at the impulse");

      // Tiles with energy, from the model
      tx_low        = 16;
      tx_high       = -1;
      ty_low        = 16;
      ty_high       = -1;
      nonzero_tiles = 0;
      for (int ty = 0; ty < 16; ty++) begin
        for (int tx = 0; tx < 16; tx++) begin
          model.tile_energy(camera, ty, tx, ehs, ems);
          if (ehs + ems > 0) begin
            nonzero_tiles++;
            if (tx < tx_low) tx_low = tx;
            if (tx > tx_high) tx_high = tx;
            if (ty < ty_low) ty_low = ty;
            if (ty > ty_high) ty_high = ty;
          end
        end
      end
      if (nonzero_tiles != expected_tiles)
        fail($sformatf("model: %0d tiles with energy around (%0d, %0d), expected %0d", nonzero_tiles, x, y,
                       expected_tiles));

      // Block: exactly those tiles flagged, as one region
      drain();
      regions = 0;
      tiles   = 0;
      for (int i = mark; i < received.size(); i++) begin
        word = received[i];
        if (word[63]) begin
          if (word[38:30] != 9'(nonzero_tiles))
            fail($sformatf("impulse at (%0d, %0d): %0d tiles flagged, %0d have energy", x, y, word[38:30],
                           nonzero_tiles));
        end else begin
          regions++;
          tiles += word[43:35];
          if (word[3:0] != 4'(tx_low) || word[7:4] != 4'(tx_high) || word[11:8] != 4'(ty_low)
              || word[15:12] != 4'(ty_high))
            fail($sformatf("impulse at (%0d, %0d): region %s", x, y, describe(word)));
        end
      end
      if (regions != 1 || tiles != nonzero_tiles)
        fail($sformatf("impulse at (%0d, %0d): %0d regions of %0d tiles", x, y, regions, tiles));
    endtask

    task test_impulse();
      params_t p;
      p               = small_params();
      p.class_enable  = 2;
      p.blur_min      = 0;
      p.blur_ratio    = 255;
      p.persist_shift = 1;
      p.flag_on       = 1000;
      p.flag_off      = 1000;
      apply_params(p);
      impulse_frame(0, 100, 30, 2);
      impulse_frame(1, 160, 32, 4);
      p.height = 128;
      apply_params(p);
      impulse_frame(2, 100, 68, 1);
      check_status("impulse");

      energy_boundaries();
      luma_boundary();
      gradient_lanes();
      check_status("boundaries");
    endtask

    // =========================================================================
    // Class boundaries
    // =========================================================================

    // Threshold for a figure compared with threshold*n. Upward puts the figure
    // just below the product, so that any rise crosses it; downward puts it
    // at or just above, so that any fall crosses it. Returns the gap.
    function longint boundary_gap(longint value, longint count, bit upward, output longint threshold);
      if (upward) begin
        threshold = value / count + 1;
        return threshold * count - value;
      end
      threshold = value / count;
      return value - threshold * count;
    endfunction

    // The threshold that puts the most tiles of a frame nearest a boundary,
    // trying the narrowest margin first. Tiles with a negative value are left out.
    function int boundary_threshold(input longint values [256], input longint counts [256], input bit upward,
                                    input int limit, output int tiles, output int margin);
      int     hits [int];
      int     best;
      longint threshold;
      longint gap;
      best   = -1;
      tiles  = 0;
      margin = 0;
      for (int width = 1; width <= 256 && tiles == 0; width *= 4) begin
        margin = width;
        hits.delete();
        for (int t = 0; t < 256; t++) begin
          if (counts[t] <= 0 || values[t] < 0) continue;
          gap = boundary_gap(values[t], counts[t], upward, threshold);
          if (threshold < 1 || threshold > limit || gap > margin || (!upward && gap == margin)) continue;
          if (hits.exists(int'(threshold))) hits[int'(threshold)]++;
          else hits[int'(threshold)] = 1;
        end
        foreach (hits[value]) begin
          if (hits[value] > tiles) begin
            best  = value;
            tiles = hits[value];
          end
        end
      end
      return best;
    endfunction

    function iqd_tb_frame mixed_frame(int camera);
      iqd_tb_frame frame;
      frame      = make_frame(camera, SCENE_TILE_MIX);
      frame.seed = 4242;
      return frame;
    endfunction

    // One class enabled, flagged in the tile's first frame on a camera whose
    // score of that class is 0
    function params_t boundary_params(int class_enable);
      params_t p;
      p               = small_params();
      p.class_enable  = class_enable;
      p.persist_shift = 1;
      p.flag_on       = 32767;
      p.flag_off      = 32767;
      p.clip_low      = 0;
      p.clip_high     = 255;
      p.clip_ratio    = 255;
      return p;
    endfunction

    task boundary_frame(params_t p, int camera, string figure, int threshold, int tiles, int margin);
      if (tiles == 0) begin
        fail($sformatf("no tile of the mixed frame lies near a boundary of %s", figure));
        return;
      end
      note($sformatf("%s %0d puts %0d tiles within %0d of the boundary", figure, threshold, tiles, margin));
      apply_params(p);
      send_frame(mixed_frame(camera));
    endtask

    // Thresholds come from the model's figures of a frame whose tiles spread
    // their energies. The same frame is then classified on fresh cameras, so
    // a tile whose sum is off by more than its gap changes class.
    task energy_boundaries();
      params_t     p;
      longint      ehs [256];
      longint      ems [256];
      longint      npix [256];
      longint      high;
      longint      mid;
      int          threshold;
      int          tiles;
      int          margin;
      iqd_model_pkg::model_tile_t fields;

      apply_params(boundary_params(0));
      send_frame(mixed_frame(0));
      for (int t = 0; t < 256; t++) begin
        model.tile_energy(0, t / 16, t % 16, high, mid);
        fields  = model.tile_fields(0, t / 16, t % 16);
        npix[t] = fields.npix;
        ehs[t]  = high;
        ems[t]  = mid;
      end

      // Blockage by EHS alone: S < 255*n holds and nothing is clipped low
      p            = boundary_params(1);
      p.block_luma = 255;
      for (int upward = 1; upward >= 0; upward--) begin
        threshold      = boundary_threshold(ehs, npix, upward[0], 65535, tiles, margin);
        p.block_energy = threshold;
        boundary_frame(p, 2 - upward, upward ? "BLOCK_ENERGY below EHS" : "BLOCK_ENERGY at EHS",
                       threshold, tiles, margin);
      end

      // Blur by EMS alone, on tiles whose ratio test holds
      for (int t = 0; t < 256; t++) if (16 * ehs[t] >= 255 * ems[t]) ems[t] = -1;
      p            = boundary_params(2);
      p.blur_ratio = 255;
      for (int upward = 1; upward >= 0; upward--) begin
        threshold  = boundary_threshold(ems, npix, upward[0], 65535, tiles, margin);
        p.blur_min = threshold;
        boundary_frame(p, 4 - upward, upward ? "BLUR_MIN below EMS" : "BLUR_MIN at EMS", threshold, tiles, margin);
      end
      drain();
    endtask

    // Every tile is flat but for one pixel a step lower, so S = BLOCK_LUMA*n - 1
    // and EHS = 0. A rise of S by one, or of EHS by n, clears the blockage.
    task luma_boundary();
      params_t     p;
      iqd_tb_frame frame;
      p              = boundary_params(1);
      p.block_luma   = 40;
      p.block_energy = 1;
      apply_params(p);
      frame       = make_frame(5, SCENE_DIPS);
      frame.level = 40;
      send_frame(frame);
      drain();
    endtask

    // Only the centres of one column class are low-gradient, all of one value,
    // so fog rests on that class alone (NLG > 0 and V = 0). The four classes
    // fall on the four lanes.
    task gradient_lanes();
      params_t     p;
      iqd_tb_frame frame;
      int          cameras [4];
      cameras      = '{6, 7, 0, 1};
      p            = boundary_params(4);
      p.noise_grad = 9;
      p.noise_var  = 1;
      p.fog_luma   = 0;
      p.fog_energy = 65535;
      apply_params(p);
      for (int c = 0; c < 4; c++) begin
        frame              = make_frame(cameras[c], SCENE_COLUMNS);
        frame.column_class = c;
        frame.level        = 100;
        send_frame(frame);
      end
      drain();
    endtask

    // =========================================================================
    // Test: regions
    // =========================================================================

    function iqd_tb_frame sixteen_region_frame(int camera);
      iqd_tb_frame frame;
      frame = make_frame(camera);
      mark_tiles(frame, 0, 0, 14, 2);
      mark_tiles(frame, 2, 1, 13, 2);
      for (int ty = 4; ty <= 14; ty++) begin
        frame.mark_dark(ty, 0);
        frame.mark_dark(ty, 15);
      end
      mark_tiles(frame, 15, 0, 15);
      return frame;
    endfunction

    task check_frame_words(int mark, int regions, bit overflow, bit merged, string where);
      bit [63:0] word;
      int        count;
      count = 0;
      for (int i = mark; i < received.size(); i++) begin
        word = received[i];
        if (word[63]) begin
          if (word[51:47] != 5'(regions) || word[29] != overflow)
            fail($sformatf("%s: %s", where, describe(word)));
        end else begin
          if (word[51:48] != 4'(count)) fail($sformatf("%s: region %0d has index %0d", where, count, word[51:48]));
          if (count == 15 && word[34] != merged) fail($sformatf("%s: record 15 %s", where, describe(word)));
          count++;
        end
      end
      if (count != regions) fail($sformatf("%s: %0d region words, expected %0d", where, count, regions));
    endtask

    task test_regions();
      iqd_tb_frame frame;
      int          mark;
      bit [63:0]   word;

      apply_params(blockage_params());

      mark  = received.size();
      frame = sixteen_region_frame(0);
      send_frame(frame);
      drain();
      check_frame_words(mark, 16, 1'b0, 1'b0, "16 regions");

      mark  = received.size();
      frame = sixteen_region_frame(1);
      frame.mark_dark(8, 7);
      send_frame(frame);
      drain();
      check_frame_words(mark, 16, 1'b1, 1'b1, "17 regions");

      mark  = received.size();
      frame = make_frame(2);
      mark_tiles(frame, 0, 0, 14, 2);
      mark_tiles(frame, 2, 1, 15, 2);
      for (int ty = 8; ty <= 15; ty++) mark_tiles(frame, ty, 0, 15);
      send_frame(frame);
      drain();
      check_frame_words(mark, 16, 1'b1, 1'b1, "16 single tiles and a blockage");
      for (int i = mark; i < received.size(); i++) begin
        word = received[i];
        if (!word[63] && word[51:48] == 4'd15
            && (word[11:8] != 4'd2 || word[15:12] != 4'd15 || word[43:35] != 9'd129))
          fail($sformatf("merged record does not cover the blockage: %s", describe(word)));
      end

      // Combs and spirals, whose runs join regions from several rows above
      frame = make_frame(3);
      for (int ty = 1; ty <= 9; ty++) mark_tiles(frame, ty, 1, 7, 2);
      mark_tiles(frame, 10, 1, 7);
      mark_tiles(frame, 1, 9, 15);
      for (int ty = 2; ty <= 13; ty++) frame.mark_dark(ty, 15);
      mark_tiles(frame, 13, 9, 14);
      for (int ty = 4; ty <= 12; ty++) frame.mark_dark(ty, 9);
      mark_tiles(frame, 4, 10, 13);
      for (int ty = 5; ty <= 11; ty++) frame.mark_dark(ty, 13);
      mark_tiles(frame, 11, 11, 12);
      mark_tiles(frame, 14, 2, 6, 2);
      mark_tiles(frame, 15, 1, 7);
      send_frame(frame);

      // Staircases to the right and back to the left
      frame = make_frame(5);
      for (int ty = 0; ty < 8; ty++) mark_tiles(frame, ty, ty, ty + 4);
      for (int ty = 8; ty < 16; ty++) mark_tiles(frame, ty, 15 - ty, 19 - ty);
      send_frame(frame);

      // Hook: the run of row 3 takes the label of the region above column 3,
      // then merges a region that reaches further left
      frame = make_frame(6);
      mark_tiles(frame, 0, 0, 6);
      frame.mark_dark(1, 6);
      frame.mark_dark(2, 3);
      frame.mark_dark(2, 6);
      mark_tiles(frame, 3, 3, 6);
      send_frame(frame);

      // A run that merges a region whose run in the row above reaches further
      // right, so that the labels of the columns beyond the merge are rewritten
      frame = make_frame(7);
      frame.mark_dark(1, 0);
      mark_tiles(frame, 1, 2, 15);
      mark_tiles(frame, 2, 0, 15);
      frame.mark_dark(5, 8);
      mark_tiles(frame, 5, 10, 13);
      mark_tiles(frame, 6, 8, 13);
      frame.mark_dark(9, 1);
      mark_tiles(frame, 9, 3, 9);
      mark_tiles(frame, 10, 1, 5);
      frame.mark_dark(13, 4);
      mark_tiles(frame, 13, 6, 14);
      mark_tiles(frame, 14, 4, 14);
      send_frame(frame);

      // Dense random tiles, twice on one camera so that tiles also turn dark to bright
      for (int round = 0; round < 2; round++) begin
        frame = make_frame(4);
        for (int tile = 0; tile < 256; tile++) if (random_range(0, 99) < 45) frame.dark_tiles[tile] = 1'b1;
        send_frame(frame);
      end
      drain();

      // All eight table entries open, each continued by a run of the next
      // row: with no free entry, every run has to take the label of the
      // region above it. Rows 6 to 9 hold eight columns of one tile each,
      // row 10 joins them in pairs, and rows 12 to 15 hold eight more
      // columns, the last at column 15, that stay open to the end of the
      // frame. Camera 6 still flags its tiles of rows 0 to 3 from the hook
      // above, one region that closes at row 4: 1 + 4 + 8 = 13 regions.
      mark  = received.size();
      frame = make_frame(6);
      for (int ty = 6; ty <= 9; ty++) mark_tiles(frame, ty, 0, 14, 2);
      for (int tx = 0; tx <= 12; tx += 4) mark_tiles(frame, 10, tx, tx + 2);
      for (int ty = 12; ty <= 15; ty++) mark_tiles(frame, ty, 1, 15, 2);
      send_frame(frame);
      drain();
      check_frame_words(mark, 13, 1'b0, 1'b0, "eight open regions");
      check_status("regions");
    endtask

    // =========================================================================
    // Test: status
    // =========================================================================

    localparam int SCENARIO_REGION   = 0;
    localparam int SCENARIO_OVERFLOW = 1;
    localparam int SCENARIO_SHORT    = 2;
    localparam int SCENARIO_STRAY    = 3;

    // One short burst of groups, the first taken at edge start
    task scenario(int kind, longint start);
      iqd_tb_frame frame;
      while (cycle < start - 1) idle_pixels(1);
      if (cycle != start - 1) fail($sformatf("scenario cannot start at edge %0d", start));
      case (kind)
        SCENARIO_REGION: begin
          frame             = make_frame(kind + 1);
          frame.fault       = FAULT_EARLY_EOL;
          frame.fault_line  = 6;
          frame.fault_group = 5;
          frame.stop_at_fault = 1'b1;
          frame.mark_dark(0, 3);
          send_frame(frame);
        end
        SCENARIO_OVERFLOW: begin
          frame             = make_frame(kind + 1);
          frame.fault       = FAULT_EARLY_EOL;
          frame.fault_line  = 22;
          frame.fault_group = 5;
          frame.stop_at_fault = 1'b1;
          mark_tiles(frame, 0, 0, 14, 2);
          mark_tiles(frame, 2, 1, 15, 2);
          frame.mark_dark(4, 6);
          send_frame(frame);
        end
        SCENARIO_SHORT: begin
          frame             = make_frame(kind + 1);
          frame.fault       = FAULT_EARLY_EOL;
          frame.fault_line  = 0;
          frame.fault_group = 3;
          frame.stop_at_fault = 1'b1;
          send_frame(frame);
        end
        default: begin
          send_stray(1);
        end
      endcase
    endtask

    bit scenario_commit;

    task prepare_scenario();
      if (scenario_commit) begin
        commit();
        wait_cycles(4);
      end
    endtask

    // The edge at which one event sets its bit, two edges before irq rises
    task measure_event(int kind, int bit_index, int parity, output longint offset);
      longint start;
      int     rises;
      axi_write(ADDR_IRQ_ENABLE, 32'(1 << bit_index));
      check_status($sformatf("before event %0d", bit_index));
      wait_cycles(4);
      if (bus.irq !== 1'b0) fail($sformatf("irq is 1 before event %0d", bit_index));
      prepare_scenario();
      rises = irq_rises;
      start = cycle + 40;
      if ((start % 2) != parity) start++;
      scenario(kind, start);
      drain();
      if (irq_rises != rises + 1)
        fail($sformatf("event %0d at parity %0d: irq rose %0d times", bit_index, parity, irq_rises - rises));
      offset = irq_rise_cycle - 2 - start;
    endtask

    // Write-one-to-clear in the axi_clk cycle of the event, then one cycle later
    task collide_event(int kind, int bit_index, int parity, longint offset);
      longint    start;
      bit [31:0] value;
      for (int late = 0; late < 2; late++) begin
        check_status($sformatf("before collision %0d", bit_index));
        prepare_scenario();
        start = cycle + 40;
        if ((start % 2) != parity) start++;
        fork
          scenario(kind, start);
          axi_write_at(start + offset + 2 * late, ADDR_STATUS, 32'(1 << bit_index));
        join
        drain();
        axi_read(ADDR_STATUS, value);
        if (late == 0 && value[bit_index] !== 1'b1)
          fail($sformatf("event %0d lost to a write-one-to-clear in the same cycle", bit_index));
        if (late == 1 && value[bit_index] !== 1'b0)
          fail($sformatf("event %0d: a clear one cycle after the event left the bit set", bit_index));
        wait_cycles(4);
        if (late == 0 && bus.irq !== 1'b1) fail($sformatf("event %0d: irq is 0 after the collision", bit_index));
        if (late == 0 && value[bit_index] === 1'b1) begin
          sticky_expected[bit_index] = 1'b1;
          if (bit_index == EVENT_LOSS) loss_expected = 1'b1;
        end
      end
    endtask

    task event_round(int kind, int bit_index);
      longint offset;
      longint other;
      measure_event(kind, bit_index, 0, offset);
      measure_event(kind, bit_index, 1, other);
      note($sformatf("event %0d sets its bit %0d and %0d edges after the first group", bit_index, offset, other));
      collide_event(kind, bit_index, 0, offset);
      collide_event(kind, bit_index, 1, other);
    endtask

    task test_status();
      iqd_tb_frame frame;
      bit [31:0]   value;
      int          commits;

      apply_params(blockage_params());
      check_registers("after reset");
      check_status("start");
      scenario_commit = 1'b0;

      // irq follows STATUS one axi_clk cycle late
      axi_write(ADDR_IRQ_ENABLE, 32'h7F);
      send_stray(1);
      drain();
      if (bus.irq !== 1'b1) fail("irq is 0 with STRAY set and enabled");
      axi_write(ADDR_STATUS, 32'h7F);
      wait_cycles(6);
      if (irq_fall_cycle != write_accept_cycle + 2)
        fail($sformatf("irq fell %0d edges after the clear, not 2", irq_fall_cycle - write_accept_cycle));
      check_status("after clear", 1'b0);

      event_round(SCENARIO_REGION, EVENT_FRAME_DONE);
      event_round(SCENARIO_REGION, EVENT_FRAME_ERROR);
      event_round(SCENARIO_REGION, EVENT_REGION);
      event_round(SCENARIO_OVERFLOW, EVENT_OVERFLOW);

      // Two frames of 17 words fill the queue, then every summary is dropped
      stall_reports();
      scenario(SCENARIO_OVERFLOW, cycle + 4);
      scenario(SCENARIO_OVERFLOW, cycle + 4);
      drain();
      event_round(SCENARIO_SHORT, EVENT_LOSS);
      release_reports();
      drain();
      check_status("after the loss round");

      // Commit taken, with a commit ahead of every short frame
      commits         = commits_applied;
      scenario_commit = 1'b1;
      event_round(SCENARIO_SHORT, EVENT_COMMIT_TAKEN);
      scenario_commit = 1'b0;
      if (commits_applied != commits + 6)
        fail($sformatf("%0d commits applied, expected 6", commits_applied - commits));
      check_status("after the commit rounds");

      // A commit acts once: the next start of frame takes nothing
      scenario(SCENARIO_SHORT, cycle + 10);
      drain();
      axi_read(ADDR_STATUS, value);
      if (value[EVENT_COMMIT_TAKEN] !== 1'b0 || value[17] !== 1'b0)
        fail($sformatf("a second start of frame took the commit again: STATUS %h", value));
      check_status("after a frame without commit");

      // Stray groups need a stream with no frame in progress
      frame = make_frame(7);
      send_frame(frame);
      drain();
      check_status("before strays");
      event_round(SCENARIO_STRAY, EVENT_STRAY);
      check_status("status");
    endtask

    // =========================================================================
    // Test: wide_frames
    // =========================================================================

    task test_wide_frames();
      params_t     p;
      iqd_tb_frame frame;
      p               = small_params();
      p.width         = 4096;
      p.thumb_shift   = 4;
      p.persist_shift = 1;
      p.flag_on       = 30000;
      p.flag_off      = 20000;
      apply_params(p);

      frame       = make_frame(0, SCENE_FLAT);
      frame.level = 255;
      send_frame(frame);
      frame = make_frame(1, SCENE_CHECKER);
      send_frame(frame);
      frame = make_frame(1, SCENE_CHECKER);
      send_frame(frame);
      drain();
      check_status("wide frames");
    endtask

    // =========================================================================
    // Test: backpressure
    // =========================================================================

    task test_backpressure();
      iqd_tb_frame frame;
      longint      start;
      longint      finish;
      int          counts [16][256];
      bit [127:0]  history;

      apply_params(blockage_params());

      frame = make_frame(0);
      mark_tiles(frame, 15, 0, 15, 2);
      send_frame(frame);

      // Two whole frames of 17 words each with rpt_ready low
      stall_reports();
      start = cycle;
      frame = sixteen_region_frame(1);
      frame.mark_dark(8, 7);
      send_frame(frame);
      frame = sixteen_region_frame(2);
      frame.mark_dark(8, 8);
      send_frame(frame);
      idle_pixels(1200);
      finish = cycle;
      release_reports();
      drain();
      if (dropped_total == 0) fail("the stall dropped no word");
      check_status("after the stall");

      iqd_sram_trace_pkg::history_counts(longint'(start), longint'(finish), counts);
      for (int camera = 1; camera <= 2; camera++) begin
        for (int address = 0; address < 256; address++) begin
          if (counts[2 * camera][address] != 1 || counts[2 * camera + 1][address] != 1)
            fail($sformatf("camera %0d tile %0d: history written %0d and %0d times during the stall", camera,
                           address, counts[2 * camera][address], counts[2 * camera + 1][address]));
          history = model.history(camera, address / 16, address % 16);
          if (!history[68]) fail($sformatf("model: camera %0d tile %0d has no reference after the stall", camera, address));
        end
      end

      frame = sixteen_region_frame(1);
      send_frame(frame);
      drain();
      check_status("after the two-frame stall");

      // Three whole frames with rpt_ready low, then with one word taken in the third
      stall_three_frames('{3, 4, 5}, 1'b0);
      stall_three_frames('{6, 7, 0}, 1'b1);
      check_status("backpressure");
    endtask

    // Region words and summaries of one frame received since mark; region
    // words must come in index order
    function void frame_words(input int mark, input int camera, input int number, input string where,
                              output int regions, output int summaries, output bit [63:0] summary);
      regions   = 0;
      summaries = 0;
      summary   = 64'b0;
      for (int i = mark; i < received.size(); i++) begin
        if (received[i][62:60] != 3'(camera) || received[i][59:52] != 8'(number)) continue;
        if (received[i][63]) begin
          summaries++;
          summary = received[i];
        end else begin
          if (received[i][51:48] != 4'(regions))
            fail($sformatf("%s: camera %0d frame %0d word %0d is %s", where, camera, number, regions,
                           describe(received[i])));
          regions++;
        end
      end
    endfunction

    function void check_summary(bit [63:0] word, int sent, int found, int flagged, bit loss, string where);
      if (word[51:47] != 5'(sent) || word[46:39] != 8'(found) || word[38:30] != 9'(flagged)
          || word[29] || word[28] || word[27] != loss)
        fail($sformatf("%s: %s, expected sent %0d found %0d flagged %0d loss %0d", where, describe(word), sent,
                       found, flagged, loss));
    endfunction

    // Three frames of 16 regions, 17 words each, against a queue of 34: the
    // first two are kept whole, and every word of the third is dropped, its
    // summary included. With one word taken while the third frame streams, in
    // a gap between word productions, the third frame's summary finds the
    // free entry and carries LOSS, while its region words still need two.
    task stall_three_frames(int cameras [3], bit take_one);
      iqd_tb_frame frame;
      string       where;
      int          numbers [3];
      int          number;
      int          flagged;
      int          mark;
      int          dropped;
      int          taken;
      int          regions;
      int          summaries;
      bit [63:0]   summary;
      bit [31:0]   value;
      longint      drops;
      longint      start;
      longint      finish;
      longint      third_start;
      int          counts [16][256];
      bit [127:0]  history;

      if (take_one) where = "stall with one word taken";
      else where = "stall of three frames";
      drain();
      check_status({where, ", before"});

      mark    = received.size();
      dropped = dropped_total;
      taken   = stall_taken;
      drops   = pix_ready_drops;
      stall_reports();
      start = cycle;
      for (int i = 0; i < 3; i++) begin
        frame      = sixteen_region_frame(cameras[i]);
        numbers[i] = model.frame_counter[cameras[i]];
        if (i == 2 && take_one) begin
          third_start = groups_accepted;
          fork
            send_frame(frame);
            begin
              wait (groups_accepted >= third_start + 600);
              take_one_word();
            end
          join
        end else begin
          send_frame(frame);
        end
      end
      flagged = $countones(frame.dark_tiles);
      idle_pixels(1200);
      finish = cycle;
      release_reports();
      drain();

      // Words shown once rpt_ready is high
      if (stall_taken - taken != int'(take_one))
        fail($sformatf("%s: %0d words taken during the stall", where, stall_taken - taken));
      if (received.size() - mark != (take_one ? 35 : 34))
        fail($sformatf("%s: %0d words after the stall", where, received.size() - mark));
      if (received.size() > mark
          && (received[mark][63] || received[mark][62:60] != 3'(cameras[0]) || received[mark][51:48] != 4'd0))
        fail($sformatf("%s: first word %s", where, describe(received[mark])));
      if (dropped_total - dropped != (take_one ? 16 : 17))
        fail($sformatf("%s: %0d words dropped", where, dropped_total - dropped));
      for (int i = 0; i < 2; i++) begin
        frame_words(mark, cameras[i], numbers[i], where, regions, summaries, summary);
        if (regions != 16 || summaries != 1)
          fail($sformatf("%s: camera %0d frame %0d shows %0d region words and %0d summaries", where, cameras[i],
                         numbers[i], regions, summaries));
        else
          check_summary(summary, 16, 16, flagged, 1'b0, where);
      end
      frame_words(mark, cameras[2], numbers[2], where, regions, summaries, summary);
      if (regions != 0 || summaries != int'(take_one))
        fail($sformatf("%s: third frame shows %0d region words and %0d summaries", where, regions, summaries));
      if (take_one && summaries == 1) check_summary(summary, 16, 16, flagged, 1'b1, {where, ", third frame"});
      note($sformatf("%s: camera %0d frame %0d shows %0d region words and %s", where, cameras[2], numbers[2],
                     regions, summaries > 0 ? describe(summary) : "no summary"));

      axi_read(ADDR_STATUS, value);
      if (value !== 32'h0001_0015)
        fail($sformatf("%s: STATUS %h, expected FRAME_DONE, REGION, LOSS and CORE_READY", where, value));
      check_status(where);

      // pix_ready and the histories ran on through the stall
      if (pix_ready_drops != drops) fail($sformatf("%s: pix_ready fell in %0d cycles", where, pix_ready_drops - drops));
      iqd_sram_trace_pkg::history_counts(longint'(start), longint'(finish), counts);
      foreach (cameras[i]) begin
        for (int address = 0; address < 256; address++) begin
          if (counts[2 * cameras[i]][address] != 1 || counts[2 * cameras[i] + 1][address] != 1)
            fail($sformatf("%s: camera %0d tile %0d history written %0d and %0d times", where, cameras[i], address,
                           counts[2 * cameras[i]][address], counts[2 * cameras[i] + 1][address]));
          history = model.history(cameras[i], address / 16, address % 16);
          if (!history[68]) fail($sformatf("model: camera %0d tile %0d has no reference after the stall", cameras[i],
                                           address));
        end
      end

      // The third camera's next frame reads clean: LOSS of a summary word
      // counts the frame's own drops only
      mark   = received.size();
      number = model.frame_counter[cameras[2]];
      send_frame(sixteen_region_frame(cameras[2]));
      drain();
      frame_words(mark, cameras[2], number, where, regions, summaries, summary);
      if (number != (numbers[2] + 1) % 256) fail($sformatf("%s: next frame number %0d", where, number));
      if (regions != 16 || summaries != 1)
        fail($sformatf("%s: next frame shows %0d region words and %0d summaries", where, regions, summaries));
      else
        check_summary(summary, 16, 16, flagged, 1'b0, {where, ", next frame"});
      note($sformatf("%s: next frame of camera %0d: %s", where, cameras[2], describe(summary)));
      axi_read(ADDR_STATUS, value);
      if (value !== 32'h0001_0005)
        fail($sformatf("%s, next frame: STATUS %h, expected FRAME_DONE, REGION and CORE_READY", where, value));
      check_status({where, ", next frame"});
    endtask

    // =========================================================================
    // Test: commit
    // =========================================================================

    task test_commit();
      params_t     set_a;
      params_t     set_b;
      params_t     set_c;
      iqd_tb_frame frame;
      bit [31:0]   value;
      int          mark;
      int          regions [2];
      longint      start;
      int          sofs;

      set_a = blockage_params();
      apply_params(set_a);
      check_registers("staging");

      // Width, a frame, height, commit
      axi_write(ADDR_GEOMETRY, geometry_word(576, 0), 4'b0001);
      frame = make_frame(0);
      mark_tiles(frame, 15, 2, 4);
      send_frame(frame);
      axi_write(ADDR_GEOMETRY, geometry_word(0, 80), 4'b0100);
      axi_read(ADDR_GEOMETRY, value);
      commit();
      wait_cycles(6);
      set_a.width  = 576;
      set_a.height = 80;
      active       = set_a;
      frame        = make_frame(1);
      mark_tiles(frame, 7, 2, 4);
      send_frame(frame);
      drain();
      check_status("geometry in two writes");

      // Two commits before a start of frame, then a staging write after the response
      set_b              = blockage_params();
      set_b.class_enable = 0;
      write_params(set_b);
      commit();
      set_c = blockage_params();
      write_params(set_c);
      commit();
      axi_write(ADDR_CLASS_ENABLE, 32'h0);
      wait_cycles(6);
      check_status("two commits", 1'b0);
      active = set_c;
      frame  = make_frame(2);
      mark_tiles(frame, 3, 0, 15);
      mark   = received.size();
      send_frame(frame);
      drain();
      check_frame_words(mark, 1, 1'b0, 1'b0, "second commit taken");
      check_status("after two commits");

      // Commit while the last tile row is classified
      set_b = blockage_params();
      set_b.class_enable = 0;
      write_params(set_b);
      frame = make_frame(3);
      mark_tiles(frame, 15, 5, 9);
      mark  = received.size();
      send_frame(frame);
      axi_write(ADDR_COMMIT, 32'h1);
      if (write_accept_cycle - last_eof_cycle > 8)
        fail($sformatf("commit taken %0d cycles after the last group", write_accept_cycle - last_eof_cycle));
      wait_cycles(4);
      active = set_b;
      frame  = make_frame(4);
      mark_tiles(frame, 15, 5, 9);
      send_frame(frame);
      drain();
      regions = '{0, 0};
      for (int i = mark; i < received.size(); i++) begin
        if (!received[i][63] && received[i][62:60] == 3'd3) regions[0]++;
        if (!received[i][63] && received[i][62:60] == 3'd4) regions[1]++;
      end
      if (regions[0] != 1 || regions[1] != 0)
        fail($sformatf("commit in the last tile row: %0d and %0d regions, expected 1 and 0", regions[0], regions[1]));

      // Three sets in use: frame Z's set is committed while frame Y runs and
      // the last tile row of frame X is still classified under its own set
      set_a.width         = 512;
      set_a.height        = 64;
      set_a.flag_on       = 1000;
      set_b               = set_a;
      set_b.flag_on       = 40000;
      set_b.flag_off      = 40000;
      set_c               = set_a;
      set_c.class_enable  = 0;
      apply_params(set_a);
      write_params(set_b);
      start = groups_accepted;
      sofs  = sof_cycles.size();
      fork
        for (int i = 0; i < 3; i++) begin
          frame = make_frame(6);
          mark_tiles(frame, 15, 0, 3);
          send_frame(frame);
        end
      join_none
      wait (groups_accepted >= start + 2000);
      commit();
      write_params(set_c);
      wait (sof_cycles.size() >= sofs + 2);
      wait_cycles(10);
      commit();
      wait fork;
      drain();
      check_status("three sets");
      commit_behind_abort();

      // A commit written while a start of frame takes the previous one
      for (int offset = -3; offset <= 3; offset++) commit_race(offset);

      // Address and data in either order, and writes to unlisted addresses
      axi_write(ADDR_FROZEN, 32'h0000_0123, 4'hF, 2);
      axi_write(ADDR_FLAG, 32'h1234_5678, 4'hF, -2);
      axi_write(12'h014, 32'hFFFF_FFFF);
      axi_write(12'hFFC, 32'hFFFF_FFFF, 4'hF, -1);
      check_registers("write orders");

      // Geometry beyond its range is brought to the limits; a short frame
      // then ends at its third group
      axi_write(ADDR_GEOMETRY, 32'h00FF_007F);
      commit();
      wait_cycles(6);
      frame               = make_frame(7);
      frame.fault         = FAULT_EARLY_EOL;
      frame.fault_line    = 0;
      frame.fault_group   = 2;
      frame.stop_at_fault = 1'b1;
      send_frame(frame);
      drain();
      check_status("geometry above the range");

      // Geometry below its range is raised to the limits
      set_c.class_enable = 1;
      write_params(set_c);
      axi_write(ADDR_GEOMETRY, 32'h0001_0001);
      axi_read(ADDR_GEOMETRY, value);
      commit();
      wait_cycles(6);
      frame = make_frame(5);
      mark_tiles(frame, 9, 1, 1);
      send_frame(frame);
      drain();

      persistence_rounds();
      check_registers("end");
      check_status("commit");
    endtask

    // A still frame raises blur from its first frame on and frozen from its
    // second, so the two scores of a tile differ whenever frozen is raised,
    // and the frozen flags of the third and fourth frames rest on the stored
    // score. FROZEN_DIFF = 1 passes only a thumbnail change of 0.
    task persistence_rounds();
      params_t     p;
      iqd_tb_frame frame;

      p               = small_params();
      p.class_enable  = 4'b1010;
      p.thumb_shift   = 3;
      p.blur_min      = 0;
      p.blur_ratio    = 255;
      p.frozen_diff   = 1;
      p.persist_shift = 1;
      p.flag_on       = 50000;
      p.flag_off      = 50000;
      apply_params(p);
      for (int i = 0; i < 4; i++) begin
        frame      = make_frame(2);
        frame.seed = 515;
        send_frame(frame);
      end
      drain();
      check_status("still frames");

      // Every interior cell two below its reference gives D = 32, which is
      // exactly FROZEN_DIFF, so a change that comes out low in any cell flags
      p.class_enable = 4'b1000;
      p.frozen_diff  = 32;
      p.flag_on      = 32767;
      p.flag_off     = 32767;
      apply_params(p);
      for (int i = 0; i < 2; i++) begin
        frame       = make_frame(3, SCENE_FLAT);
        frame.level = 102 - 2 * i;
        send_frame(frame);
      end
      drain();
      check_status("darker still frame");

      // A score of exactly FLAG_OFF keeps its flag: 32767 after a dark frame,
      // 16384 after the next. Two commits in a row use two different sets.
      p          = blockage_params();
      p.flag_on  = 32767;
      p.flag_off = 16384;
      for (int round = 0; round < 2; round++) begin
        apply_params(p);
        frame = make_frame(6 + round);
        mark_tiles(frame, 13, 1, 3);
        mark_tiles(frame, 13, 8, 8);
        send_frame(frame);
        send_frame(make_frame(6 + round));
        drain();
      end
      check_status("flag release");
    endtask

    // The COMMIT_TAKEN of the earlier commit reaches the register block up to
    // two axi_clk edges after the later commit's write, and must not clear
    // its COMMIT_PENDING. The start of frame is placed offset edges from the
    // write, and from offset 2 on it takes the later commit itself. The later
    // set turns every class off, so a frame on a camera with no history shows
    // which set it ran under, and a copy that overwrote the set being taken
    // would show too.
    task commit_race(int offset);
      params_t     first;
      params_t     second;
      iqd_tb_frame frame;
      longint      write_edge;
      bit [31:0]   value;
      bit          want;

      first               = blockage_params();
      second              = first;
      second.class_enable = 0;
      write_params(first);
      commit();
      wait_cycles(6);
      write_params(second);
      write_edge = cycle + 40;
      if ((write_edge % 2) != axi_parity) write_edge++;
      frame = make_frame(offset + 3);
      mark_tiles(frame, 12, 10, 12);
      fork
        axi_write_at(write_edge, ADDR_COMMIT, 32'h1);
        begin
          while (cycle < write_edge + offset - 1) idle_pixels(1);
          send_frame(frame);
        end
      join
      if (sof_cycles[sof_cycles.size() - 1] != write_edge + offset)
        fail($sformatf("start of frame placed %0d edges from the commit, not %0d",
                       sof_cycles[sof_cycles.size() - 1] - write_edge, offset));
      drain();
      want = (offset <= 1);
      axi_read(ADDR_STATUS, value);
      if (value[17] !== want || value[EVENT_COMMIT_TAKEN] !== 1'b1)
        fail($sformatf("start of frame %0d edges from a commit: STATUS %h", offset, value));
      check_status($sformatf("commit race at %0d", offset));

      // The later commit is taken by the next start of frame, if not already
      scenario(SCENARIO_SHORT, cycle + 10);
      drain();
      axi_read(ADDR_STATUS, value);
      if (value[17] !== 1'b0 || value[EVENT_COMMIT_TAKEN] !== want)
        fail($sformatf("frame after the commit race at %0d: STATUS %h", offset, value));
      check_status($sformatf("after the commit race at %0d", offset));
      active = second;
    endtask

    // Region words since mark that lie in tile row ty of one camera
    function int row_regions(int mark, int camera, int ty);
      int count;
      count = 0;
      for (int i = mark; i < received.size(); i++) begin
        if (!received[i][63] && received[i][62:60] == 3'(camera) && received[i][11:8] == 4'(ty)
            && received[i][15:12] == 4'(ty)) count++;
      end
      return count;
    endfunction

    // The same, of the given classes only
    function int class_regions(int mark, int camera, int ty, int classes);
      int count;
      count = 0;
      for (int i = mark; i < received.size(); i++) begin
        if (!received[i][63] && received[i][62:60] == 3'(camera) && received[i][11:8] == 4'(ty)
            && received[i][15:12] == 4'(ty) && received[i][47:44] == 4'(classes)) count++;
      end
      return count;
    endfunction

    // Dark tiles for blockage, bright ones for fog
    function void mark_dark_and_bright(iqd_tb_frame frame, int ty);
      mark_tiles(frame, ty, 9, 11);
      for (int tx = 13; tx <= 15; tx++) frame.bright_tiles[ty * 16 + tx] = 1'b1;
    endfunction

    // Frame X ends, and frames Y and Z start before the 16 updates of X's
    // last tile row can be done. Y takes one commit and Z a second, and a
    // third is copied at the edge of Z's take, when X's set is in use, Y's is
    // active and Z's is pending. Z's start aborts Y, so the third commit takes
    // Y's set, and the frame after Z runs under it. Each set classifies the
    // marked tiles of X's last row differently, so a copy into X's or Z's set
    // would show.
    task commit_behind_abort();
      params_t     set_x;
      params_t     set_y;
      params_t     set_z;
      params_t     set_late;
      iqd_tb_frame frame_x;
      iqd_tb_frame frame_y;
      iqd_tb_frame frame_z;
      iqd_tb_frame frame;
      longint      second_edge;
      longint      third_edge;
      longint      first_sof;
      bit          planned;
      bit [31:0]   value;
      int          mark;
      int          late_before;

      // Blockage for X, no class for Y, fog and a wider frame for Z, no class
      // and a taller frame for the late commit
      set_x                 = blockage_params();
      set_y                 = set_x;
      set_y.class_enable    = 0;
      set_z                 = set_x;
      set_z.class_enable    = 4;
      set_z.width           = 576;
      set_late              = set_z;
      set_late.class_enable = 0;
      set_late.height       = 80;

      apply_params(set_x);
      write_params(set_y);
      check_status("before the commit without a free set");

      // Frames, each sized by the set that it must run under
      frame_x = make_frame(1);
      mark_dark_and_bright(frame_x, 15);
      active              = set_y;
      frame_y             = make_frame(2);
      frame_y.fault       = FAULT_TRUNCATED;
      frame_y.fault_line  = 0;
      frame_y.fault_group = 4;
      active  = set_z;
      frame_z = make_frame(3);
      mark_dark_and_bright(frame_z, 6);

      mark           = received.size();
      late_before    = commits_late;
      first_sof      = sof_cycles.size();
      planned        = 1'b0;

      fork
        // Pixels: X, then Y at the next edge, then Z one edge after the third commit
        begin
          send_frame(frame_x);
          second_edge = last_eof_cycle + 8;
          if ((second_edge % 2) != axi_parity) second_edge++;
          third_edge = second_edge + 32;
          planned    = 1'b1;
          send_frame(frame_y);
          while (cycle < third_edge) idle_pixels(1);
          send_frame(frame_z);
        end

        // Registers: the first commit in X, the second behind Y's take, the
        // third at the edge before Z's first group
        begin
          wait (sof_cycles.size() > first_sof);
          commit();
          write_params(set_z);
          wait (planned);
          axi_write_at(second_edge, ADDR_COMMIT, 32'h1);
          axi_write(ADDR_GEOMETRY, geometry_word(set_late.width, set_late.height));
          axi_write(ADDR_CLASS_ENABLE, 32'(set_late.class_enable));
          commit_late_cycle = third_edge + 1;
          axi_write_at(third_edge, ADDR_COMMIT, 32'h1);
        end
      join

      if (sof_cycles.size() != first_sof + 3 || sof_cycles[first_sof + 2] != third_edge + 1)
        fail($sformatf("frame Z did not start at edge %0d, one after the third commit", third_edge + 1));
      if (commits_late != late_before + 1)
        fail("the third commit did not meet the start of frame Z");
      drain();
      if (class_regions(mark, 1, 15, 1) != 1 || row_regions(mark, 1, 15) != 1)
        fail($sformatf("frame X: %0d regions in its last tile row, expected one of blockage", row_regions(mark, 1, 15)));
      if (class_regions(mark, 3, 6, 4) != 1 || row_regions(mark, 3, 6) != 1)
        fail($sformatf("frame Z: %0d regions in tile row 6, expected one of fog", row_regions(mark, 3, 6)));
      axi_read(ADDR_STATUS, value);
      if (value[17] !== 1'b1 || value[EVENT_COMMIT_TAKEN] !== 1'b1)
        fail($sformatf("after the late commit: STATUS %h", value));
      check_status("late commit");

      // The next frame takes the late commit and runs under its set
      active = set_late;
      frame  = make_frame(4);
      mark_dark_and_bright(frame, 2);
      mark   = received.size();
      send_frame(frame);
      drain();
      if (row_regions(mark, 4, 2) != 0)
        fail($sformatf("frame after Z: %0d regions in tile row 2, expected none", row_regions(mark, 4, 2)));
      axi_read(ADDR_STATUS, value);
      if (value[17] !== 1'b0 || value[EVENT_COMMIT_TAKEN] !== 1'b1)
        fail($sformatf("frame after the late commit: STATUS %h", value));
      check_status("frame after the late commit");

      // A later commit of the same staging is taken
      commit();
      wait_cycles(6);
      active = set_late;
      frame  = make_frame(5);
      mark_dark_and_bright(frame, 3);
      mark   = received.size();
      send_frame(frame);
      drain();
      if (row_regions(mark, 5, 3) != 0)
        fail($sformatf("frame after the later commit: %0d regions in tile row 3, expected none", row_regions(mark, 5, 3)));
      axi_read(ADDR_STATUS, value);
      if (value[17] !== 1'b0 || value[EVENT_COMMIT_TAKEN] !== 1'b1)
        fail($sformatf("frame after the later commit: STATUS %h", value));
      check_status("later commit taken");
    endtask

    // =========================================================================
    // Test: malformed
    // =========================================================================

    function iqd_tb_frame faulty_frame(int camera, int fault, int line, int group);
      iqd_tb_frame frame;
      frame             = make_frame(camera);
      frame.fault       = fault;
      frame.fault_line  = line;
      frame.fault_group = group;
      for (int ty = 0; ty < 16; ty += 3) mark_tiles(frame, ty, 2 + ty / 3, 4 + ty / 3);
      return frame;
    endfunction

    task test_malformed();
      iqd_tb_frame frame;
      int          mark;
      bit [63:0]   word;

      apply_params(blockage_params());

      // Truncated frame with an open region, then another camera's frame
      frame = faulty_frame(0, FAULT_TRUNCATED, 30, 50);
      for (int ty = 5; ty <= 7; ty++) mark_tiles(frame, ty, 6, 9);
      mark = received.size();
      send_frame(frame);
      frame = make_frame(1);
      mark_tiles(frame, 0, 6, 9);
      send_frame(frame);
      drain();
      for (int i = mark; i < received.size(); i++) begin
        word = received[i];
        if (word[62:60] == 3'd1 && !word[63] && word[11:8] != 4'd0)
          fail($sformatf("camera 1 region outside row 0: %s", describe(word)));
        if (word[62:60] == 3'd0 && word[63] && !word[28])
          fail($sformatf("truncated frame without ERROR: %s", describe(word)));
      end
      check_status("early start of frame");

      // Every other row of the table
      send_frame(faulty_frame(2, FAULT_EARLY_EOL, 20, 40));
      drain();
      check_status("early eol");
      send_frame(faulty_frame(3, FAULT_MISSING_EOL, 33, 0));
      drain();
      check_status("missing eol");
      send_frame(faulty_frame(4, FAULT_EARLY_EOF, 40, 127));
      drain();
      check_status("early eof at a line end");
      send_frame(faulty_frame(4, FAULT_EARLY_EOF, 41, 60));
      drain();
      check_status("early eof inside a line");
      send_frame(faulty_frame(5, FAULT_CAMERA, 12, 7));
      drain();
      check_status("camera change");
      send_frame(faulty_frame(6, FAULT_MISSING_EOF, 0, 0));
      drain();
      check_status("missing eof");

      // Start of frame stuck at 1: only some of the aborted frames get a summary
      subsequence   = 1'b1;
      skipped_words = 0;
      for (int i = 0; i < 40; i++) drive_group(32'h8080_8080, 1'b1, 1'b0, 1'b0, 3'(i % 8));
      frame = make_frame(3);
      mark_tiles(frame, 4, 2, 9);
      send_frame(frame);
      drain();
      while (expected.size() > 0 && expected[0][63] && expected[0][28] && expected[0][51:47] == 5'd0) begin
        void'(expected.pop_front());
        skipped_words++;
      end
      subsequence = 1'b0;
      note($sformatf("stuck start of frame: %0d summaries not produced", skipped_words));
      if (skipped_words == 0) fail("every frame of the stuck start of frame got its summary");
      else loss_expected = 1'b1;
      frame = make_frame(3);
      mark_tiles(frame, 4, 2, 9);
      send_frame(frame);
      drain();
      check_status("stuck start of frame");

      // Stray groups after a frame that ended, then a good frame on every camera
      send_stray(5);
      drain();
      check_status("stray groups");
      for (int camera = 0; camera < 8; camera++) begin
        frame = make_frame(camera);
        mark_tiles(frame, camera, 0, camera);
        send_frame(frame);
      end
      drain();
      check_status("malformed");
    endtask

    // =========================================================================
    // Test: resets
    // =========================================================================

    bit axi_traffic_run;

    task axi_traffic();
      bit [31:0] value;
      while (axi_traffic_run) begin
        case (random_range(0, 3))
          0: axi_read(ADDR_ID, value);
          1: axi_read(ADDR_BLUR, value);
          2: axi_write(ADDR_FROZEN, 32'(random_range(0, 4095)));
          default: axi_read(ADDR_FROZEN, value);
        endcase
      end
    endtask

    task restart_core(params_t p, string where);
      bit [31:0] value;
      wait_cycles(20);
      axi_read(ADDR_STATUS, value);
      if (value[16] !== 1'b0 || value[17] !== 1'b0)
        fail($sformatf("%s: STATUS %h during the clearing sweep", where, value));
      write_params(p);
      commit();
      active = p;
    endtask

    task test_resets();
      params_t     p;
      params_t     p_off;
      iqd_tb_frame frame;
      iqd_tb_frame next;
      int          mark;
      bit [31:0]   value;
      longint      reset_edge;
      longint      axi_high_edge;

      p = blockage_params();
      apply_params(p);

      // Core reset alone, in mid-frame with AXI traffic, at both phases
      for (int parity = 0; parity < 2; parity++) begin
        frame = make_frame(parity);
        mark_tiles(frame, 2, 3, 5);
        next = make_frame(2 + parity);
        mark_tiles(next, 4, 0, 3);
        axi_traffic_run = 1'b1;
        fork
          axi_traffic();
          send_frame(frame);
          begin
            wait_cycles(2600 + 7 * parity);
            core_reset(2, parity);
            reset_edge              = cycle;
            first_group_after_reset = -1;
            fork
              begin
                restart_core(p, "core reset");
                axi_traffic_run = 1'b0;
              end
              send_frame(next);
            join
          end
        join
        if (first_group_after_reset != reset_edge + 260)
          fail($sformatf("first group after the core reset taken at edge %0d, not 260",
                         first_group_after_reset - reset_edge));
        drain();
        check_registers("after core reset");
        check_status("after core reset");
      end

      // Register block reset alone, in mid-frame with a read in flight, then
      // a write and a read in the first cycle after it
      frame = make_frame(4);
      mark_tiles(frame, 6, 3, 5);
      fork
        send_frame(frame);
        begin
          wait_cycles(3000);
          fork
            axi_read(ADDR_ID, value);
            begin
              wait (r_pending);
              axi_reset(2);
              axi_high_edge = cycle + 2;
            end
          join
          fork
            axi_write(ADDR_IRQ_ENABLE, 32'h3);
            axi_read(ADDR_IRQ_ENABLE, value);
          join
          if (write_accept_cycle != axi_high_edge + 2 || read_accept_cycle != axi_high_edge + 2)
            fail($sformatf("requests after the register block reset taken at edges %0d and %0d, not %0d",
                           write_accept_cycle, read_accept_cycle, axi_high_edge + 2));
          if (value !== 32'h0) fail($sformatf("IRQ_ENABLE read %h at the edge of its write", value));
          check_registers("after axi reset");
        end
      join
      frame = make_frame(5);
      mark_tiles(frame, 8, 1, 2);
      send_frame(frame);
      drain();
      axi_write(ADDR_STATUS, 32'h7F);
      check_status("after axi reset");
      write_params(p);

      // Both resets together at their minimum length, at both phases
      for (int parity = 0; parity < 2; parity++) begin
        frame = make_frame(6);
        mark_tiles(frame, 1, 1, 1);
        fork
          send_frame(frame);
          begin
            wait_cycles(1000 + parity);
            fork
              core_reset(2, parity);
              axi_reset(2);
            join
          end
        join
        wait_sweep();
        check_registers("after both resets");
        apply_params(p);
        frame = make_frame(7);
        mark_tiles(frame, 3, 4, 6);
        send_frame(frame);
        drain();
        axi_write(ADDR_STATUS, 32'h7F);
        check_status("after both resets");
      end

      // Core reset during a commit's crossing, sampled at the first and the
      // second clk edge after the axi_clk edge that takes the commit
      for (int delay = 0; delay < 2; delay++) begin
        axi_write(ADDR_CLASS_ENABLE, 32'h0);
        fork
          commit();
          begin
            wait (b_pending && {aw_address[11:2], 2'b00} == ADDR_COMMIT);
            next_drive_point();
            wait_cycles(delay);
            bus.pix_valid = 1'b0;
            bus.rst_n     = 1'b0;
            wait_cycles(2);
            bus.rst_n = 1'b1;
          end
        join
        wait_sweep();
        wait_cycles(10);
        axi_read(ADDR_STATUS, value);
        if (value[17] !== 1'b0) fail($sformatf("a commit in the crossing survived the core reset (delay %0d)", delay));
        apply_params(p);
        frame = make_frame(delay);
        mark_tiles(frame, 5, 5, 5);
        send_frame(frame);
        drain();
        check_status("commit and core reset");
      end

      // Register block reset at the axi_clk edge of a commit's copy into the
      // core: the commit acts once, and the toggle that the reset clears does
      // not act. The committed set turns every class off, so its frames show it.
      p_off              = p;
      p_off.class_enable = 0;
      write_params(p_off);
      fork
        commit();
        begin
          wait (b_pending && {aw_address[11:2], 2'b00} == ADDR_COMMIT);
          axi_drive_point();
          bus.axi_rst_n = 1'b0;
          axi_drive_point();
          axi_drive_point();
          bus.axi_rst_n = 1'b1;
        end
      join
      wait_cycles(10);
      active = p_off;
      mark   = received.size();
      frame  = make_frame(3);
      mark_tiles(frame, 6, 6, 6);
      send_frame(frame);
      frame = make_frame(4);
      mark_tiles(frame, 6, 6, 6);
      send_frame(frame);
      drain();
      for (int i = mark; i < received.size(); i++)
        if (!received[i][63]) fail($sformatf("region after the commit that turned classes off: %s", describe(received[i])));
      axi_read(ADDR_STATUS, value);
      if (value[17] !== 1'b0) fail("COMMIT_PENDING stays 1 after the start of frame");
      axi_write(ADDR_STATUS, 32'h7F);
      check_registers("resets");
      check_status("resets");

      // One domain's reset alone after an odd and an even number of commits,
      // then with the last commit still pending
      reset_alone(1'b0, 3, 1'b0);
      reset_alone(1'b0, 2, 1'b0);
      reset_alone(1'b1, 3, 1'b0);
      reset_alone(1'b1, 2, 1'b0);
      reset_alone(1'b0, 3, 1'b1);
      reset_alone(1'b1, 3, 1'b1);
      check_registers("resets alone");
      check_status("resets alone");
    endtask

    // =========================================================================
    // One domain's reset and the commit toggle
    // =========================================================================

    bit read_traffic_run;

    task read_traffic();
      bit [31:0] value;
      while (read_traffic_run) begin
        case (random_range(0, 3))
          0: axi_read(ADDR_ID, value);
          1: axi_read(ADDR_STATUS, value);
          2: axi_read(ADDR_GEOMETRY, value);
          default: axi_read(ADDR_CLASS_ENABLE, value);
        endcase
      end
    endtask

    // The last set of a sequence flags dark tiles; the earlier ones turn
    // every class off at other widths
    function params_t sequence_set(int index, int count);
      params_t p;
      p = blockage_params();
      if (index < count - 1) begin
        p.class_enable = 0;
        p.width        = 576 + 64 * index;
      end
      return p;
    endfunction

    function bit [63:0] last_summary(input int mark, input int camera, output bit found);
      bit [63:0] word;
      found = 1'b0;
      word  = 64'b0;
      for (int i = mark; i < received.size(); i++) begin
        if (received[i][63] && received[i][62:60] == 3'(camera)) begin
          found = 1'b1;
          word  = received[i];
        end
      end
      return word;
    endfunction

    // A drain ends on the model's word count, which a wrong stream can meet
    // before the block's own summary has come
    task wait_summary(input int mark, input int camera, output bit [63:0] word, output bit found);
      int waited;
      waited = 0;
      word   = last_summary(mark, camera, found);
      while (!found && waited < 2000) begin
        next_drive_point();
        waited++;
        word = last_summary(mark, camera, found);
      end
    endtask

    // The staging registers hold a set that no shadow set should take, so a
    // commit created by the reset shows in the next frame. After the core
    // reset the active set gives 3840 x 2160, so a 512-pixel frame must abort
    // at its first pix_eol.
    task reset_alone(bit core, int commits, bit leave_pending);
      params_t     p;
      params_t     last;
      params_t     staged;
      params_t     later;
      iqd_tb_frame frame;
      string       where;
      bit [31:0]   value;
      bit [63:0]   summary;
      bit          found;
      bit          taken;
      int          applied;
      int          mark;
      longint      start;

      where = $sformatf("reset alone after %0d commits", commits);
      if (core) where = {"core ", where};
      else where = {"register block ", where};
      if (leave_pending) where = {where, ", the last pending"};

      // Both domains from reset, so the toggle starts at 0
      fork
        core_reset(2, 0);
        axi_reset(2);
      join
      wait_sweep();
      active = reset_params();

      // Commits, each taken by a start of frame
      applied = commits_applied;
      for (int i = 0; i < commits - int'(leave_pending); i++) begin
        p = sequence_set(i, commits);
        write_params(p);
        commit();
        wait_cycles(4);
        scenario(SCENARIO_SHORT, cycle + 10);
        active = p;
        drain();
      end
      check_status({where, ", commits taken"});

      // Reset in mid-frame with reads in flight, the last commit written
      // during the frame when it is left pending
      last          = sequence_set(commits - 1, commits);
      staged        = blockage_params();
      staged.width  = core ? 512 : 576;
      staged.height = core ? 64 : 80;
      staged.clip_low = 20;
      frame = make_frame(6);
      mark_tiles(frame, 1, 2, 4);
      start            = groups_accepted;
      read_traffic_run = 1'b1;
      fork
        read_traffic();
        send_frame(frame);
        begin
          if (leave_pending) begin
            wait (groups_accepted >= start + 1500);
            write_params(last);
            commit();
          end
          write_params(staged);
          wait (groups_accepted >= start + 5000);
          if (core) begin
            core_reset(2, commits % 2);
            wait_sweep();
          end else begin
            wait (r_pending);
            axi_reset(2);
          end
          read_traffic_run = 1'b0;
        end
      join
      if (commits_applied != applied + commits)
        fail($sformatf("%s: %0d commits applied", where, commits_applied - applied));
      drain();
      axi_read(ADDR_STATUS, value);
      if (value[17] !== 1'b0) fail($sformatf("%s: STATUS %h after the reset", where, value));
      check_status({where, ", after the reset"});

      // Next frame: a pending commit survives the register block reset only
      active = last;
      taken  = !core && leave_pending;
      mark   = received.size();
      frame  = make_frame(4);
      mark_tiles(frame, 3, 2, 5);
      send_frame(frame);
      drain();
      wait_summary(mark, 4, summary, found);
      axi_read(ADDR_STATUS, value);
      if (value[17] !== 1'b0 || value[EVENT_COMMIT_TAKEN] !== taken)
        fail($sformatf("%s: STATUS %h after the next frame", where, value));
      if (!found)
        fail($sformatf("%s: no summary of the next frame", where));
      else if (core && (!summary[28] || summary[51:47] != 5'd0))
        fail($sformatf("%s: next frame not run under the register reset values: %s", where, describe(summary)));
      else if (!core && (summary[28] || summary[51:47] == 5'd0))
        fail($sformatf("%s: next frame not run under the last committed set: %s", where, describe(summary)));
      check_status({where, ", next frame"});

      // A commit after the reset acts once
      later              = core ? staged : last;
      later.class_enable = core ? later.class_enable : 0;
      if (!core) write_params(later);
      commit();
      wait_cycles(6);
      axi_read(ADDR_STATUS, value);
      if (value[17] !== 1'b1) fail($sformatf("%s: STATUS %h after a further commit", where, value));
      active = later;
      mark   = received.size();
      frame  = make_frame(5);
      mark_tiles(frame, 3, 2, 5);
      send_frame(frame);
      drain();
      wait_summary(mark, 5, summary, found);
      axi_read(ADDR_STATUS, value);
      if (value[17] !== 1'b0 || value[EVENT_COMMIT_TAKEN] !== 1'b1)
        fail($sformatf("%s: STATUS %h after the further commit's frame", where, value));
      if (!found || summary[28] || (summary[51:47] == 5'd0) == core)
        fail($sformatf("%s: frame of the further commit: %s", where, found ? describe(summary) : "no summary"));
      check_status({where, ", further commit"});
    endtask

    // =========================================================================
    // Test: random
    // =========================================================================

    bit random_traffic_run;

    task random_traffic();
      bit [31:0] value;
      bit [11:0] address;
      while (random_traffic_run) begin
        case (random_range(0, 5))
          0: begin
            address = 12'(4 * random_range(0, 24));
            axi_read(address, value);
          end
          1: axi_read(ADDR_STATUS, value);
          2: axi_write(ADDR_IRQ_ENABLE, 32'(random_range(0, 127)));
          3: axi_write(12'(4 * random_range(9, 30)), random_word(), 4'(random_range(0, 15)));
          4: fork
               axi_write(ADDR_IRQ_ENABLE, 32'(random_range(0, 127)), 4'hF, random_range(-3, 3));
               axi_read(ADDR_IRQ_ENABLE, value);
             join
          default: wait_cycles(random_range(1, 30));
        endcase
      end
    endtask

    function params_t random_params();
      params_t p;
      p               = reset_params();
      p.width         = 64 * random_range(8, 12);
      p.height        = 16 * random_range(4, 6);
      p.class_enable  = random_range(1, 15);
      p.thumb_shift   = random_range(4, 11);
      p.noise_grad    = random_range(0, 40);
      p.noise_var     = random_range(0, 255);
      p.clip_low      = random_range(0, 40);
      p.clip_high     = random_range(200, 255);
      p.clip_ratio    = random_range(1, 255);
      p.block_luma    = random_range(0, 120);
      p.block_energy  = random_range(0, 400);
      p.blur_ratio    = random_range(0, 255);
      p.blur_min      = random_range(0, 200);
      p.fog_luma      = random_range(0, 255);
      p.fog_energy    = random_range(0, 400);
      p.frozen_diff   = random_range(0, 300);
      p.persist_shift = random_range(0, 7);
      p.flag_on       = random_range(0, 65535);
      p.flag_off      = random_range(0, 65535);
      if (random_range(0, 1) == 1) begin
        p.flag_on  = random_range(1000, 30000);
        p.flag_off = random_range(500, p.flag_on);
      end
      return p;
    endfunction

    task test_random();
      iqd_tb_frame frame;
      params_t     p;
      int          frames;
      int          dark;
      int          bright;

      ready_mode     = 1;
      ready_duty     = 70;
      axi_ready_duty = 70;
      apply_params(random_params());
      random_traffic_run = 1'b1;
      fork
        random_traffic();
        begin
          frames = 0;
          while (frames < 9) begin
            frame             = make_frame(random_range(0, 7), random_range(0, 4));
            frame.gap_percent = random_range(0, 30);
            frame.gap_longest = random_range(1, 6);
            frame.level       = random_range(0, 255);
            frame.impulse_x   = random_range(0, frame.width - 1);
            frame.impulse_y   = random_range(0, frame.height - 1);
            dark   = random_range(0, 40);
            bright = random_range(0, 10);
            for (int i = 0; i < dark; i++) frame.mark_dark(random_range(0, 15), random_range(0, 15));
            for (int i = 0; i < bright; i++) frame.bright_tiles[random_range(0, 255)] = 1'b1;
            if (random_range(0, 5) == 0) begin
              frame.fault       = random_range(1, 6);
              frame.fault_line  = random_range(0, frame.height - 1);
              frame.fault_group = random_range(0, frame.groups_per_line() - 1);
            end
            send_frame(frame);
            frames++;
            if (random_range(0, 2) == 0) begin
              idle_pixels(random_range(0, 40));
              p = random_params();
              write_params(p);
              commit();
              active = p;
              wait_cycles(4);
            end
            if (random_range(0, 3) == 0) send_stray(random_range(1, 3));
          end
          drain(8000);
          random_traffic_run = 1'b0;
        end
      join
      ready_mode     = 0;
      axi_ready_duty = 100;
      drain();
      check_registers("random");
      check_status("random");
    endtask

    // =========================================================================
    // Run
    // =========================================================================

    function void configure(real clock_period);
      period         = clock_period;
      half_period    = period / 2.0;
      quarter_period = period / 4.0;
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
      if (random_state == 0) random_state = 1;
    endfunction

    task run();
      int        orientations;
      bit [31:0] value;

      errors         = 0;
      first_error    = "";
      cycle          = 0;
      rst_prev       = 1'b0;
      rst_prev2      = 1'b0;
      high_count     = 0;
      sweep_done     = 1'b0;
      axi_rst_prev   = 1'b0;
      axi_parity     = 0;
      axi_epoch      = 0;
      aw_held        = 1'b0;
      w_held         = 1'b0;
      aw_address     = 12'b0;
      w_data         = 32'b0;
      w_strobe       = 4'b0;
      b_pending      = 1'b0;
      b_expected     = 2'b0;
      b_count        = 0;
      r_pending      = 1'b0;
      r_predicted    = 1'b0;
      r_expected_data = 32'b0;
      r_expected_resp = 2'b0;
      r_count        = 0;
      r_last_data    = 32'b0;
      r_last_resp    = 2'b0;
      write_accept_cycle = 0;
      read_accept_cycle  = 0;
      irq_prev       = 1'b0;
      irq_rises      = 0;
      irq_rise_cycle = 0;
      irq_fall_cycle = 0;
      commit_pending = 1'b0;
      commit_late_cycle = -1;
      commits_applied = 0;
      commits_dropped = 0;
      commits_late = 0;
      groups_accepted = 0;
      last_group_cycle = 0;
      last_eof_cycle = -1;
      first_group_after_reset = 0;
      model_index    = 0;
      stalled        = 1'b0;
      subsequence    = 1'b0;
      skipped_words  = 0;
      stall_request  = 1'b0;
      release_request = 1'b0;
      take_request   = 1'b0;
      stall_taken    = 0;
      stall_taken_begin = 0;
      stall_dropped_before = 0;
      pix_ready_drops = 0;
      read_traffic_run = 1'b0;
      dropped_total  = 0;
      rpt_waiting    = 1'b0;
      rpt_held       = 64'b0;
      sticky_expected = 7'b0;
      loss_expected  = 1'b0;
      loss_baseline  = 0;
      ready_mode     = 0;
      ready_duty     = 100;
      ready_low_run  = 0;
      axi_ready_duty = 100;
      pix_abort      = 1'b0;
      write_busy     = 1'b0;
      read_busy      = 1'b0;
      frames_built   = 0;
      trace_enable   = 1'b0;
      axi_traffic_run = 1'b0;
      random_traffic_run = 1'b0;
      iqd_sram_trace_pkg::recording = 1'b0;

      orientations   = 4;
      model          = new(orientations);
      model.reset_axi();
      for (int i = 0; i < 7; i++) event_snapshot[i] = model.events[i];
      active         = reset_params();
      $display("NOTE  test %s, seed %0d, clk period %0.3f ns", test_name, seed, period);

      trace_enable = (test_name == "workload" || test_name == "back_to_back" || test_name == "backpressure");
      power_on_reset();
      axi_read(ADDR_BUILD, value);
      if (value !== 32'(orientations)) fail($sformatf("BUILD reads %h", value));

      case (test_name)
        "workload":     test_workload();
        "back_to_back": test_back_to_back();
        "impulse":      test_impulse();
        "regions":      test_regions();
        "status":       test_status();
        "wide_frames":  test_wide_frames();
        "backpressure": test_backpressure();
        "commit":       test_commit();
        "malformed":    test_malformed();
        "resets":       test_resets();
        "random":       test_random();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase

      drain();
      $display("FIGURE cycles %0d", cycle);
      $display("NOTE  %0d groups, %0d report words, %0d commits applied, %0d dropped in reset",
               groups_accepted, received.size(), commits_applied, commits_dropped);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
      end
      $finish;
    endtask

  endclass

endpackage
