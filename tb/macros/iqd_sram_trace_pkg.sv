// ============================================================================
// iqd_sram_trace_pkg.sv     access record of the SRAM models
// ============================================================================

package iqd_sram_trace_pkg;

  // Macro groups, from the instance path
  localparam int GROUP_OTHER = 0;
  localparam int GROUP_LINE  = 1;
  localparam int GROUP_ACC   = 2;
  localparam int GROUP_THUMB = 3;
  localparam int GROUP_HIST  = 4;

  typedef struct {
    longint unsigned cycle;
    int              group;
    int              index;
    int              address;
    bit              write;
  } access_t;

  access_t         accesses [$];
  bit              recording = 1'b0;
  longint unsigned cycle_count = 0;

  function automatic int group_of(input string path);
    for (int i = 0; i + 6 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "g_bank") return GROUP_LINE;
      if (path.substr(i, i + 5) == "g_part") return GROUP_ACC;
    end
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_thumb") return GROUP_THUMB;
    end
    for (int i = 0; i + 6 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "g_hist") return GROUP_HIST;
    end
    return GROUP_OTHER;
  endfunction

  function automatic int index_of(input string path, input int group);
    string key;
    int    value;
    case (group)
      GROUP_LINE:  key = "g_bank[";
      GROUP_ACC:   key = "g_part[";
      GROUP_THUMB: key = "g_thumb[";
      GROUP_HIST:  key = "g_hist[";
      default:     return -1;
    endcase
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        value = 0;
        for (int j = i + key.len(); j < path.len(); j++) begin
          if (path[j] < "0" || path[j] > "9") break;
          value = value * 10 + (path[j] - "0");
        end
        return value;
      end
    end
    return -1;
  endfunction

  // The accumulator parts see the same accesses, so part 0 stands for all three
  function automatic void note(input int group, input int index, input int address, input bit write);
    access_t entry;
    if (!recording) return;
    if (group != GROUP_ACC && group != GROUP_HIST) return;
    if (group == GROUP_ACC && index != 0) return;
    entry.cycle   = cycle_count;
    entry.group   = group;
    entry.index   = index;
    entry.address = address;
    entry.write   = write;
    accesses.push_back(entry);
  endfunction

  // ==========================================================================
  // Tile updates
  // ==========================================================================

  // A classifier read of the accumulators is a read that no write to the same
  // address follows within three cycles (the read-modify-write writes back two
  // cycles after its read). Its update ends at the next history write of the
  // same tile column. Reads with no such write within 64 cycles are counted
  // as unmatched.
  function automatic void tile_updates(output int longest, output int updates, output int unmatched);
    longint unsigned start;
    int              column;
    bit              modify;
    bit              found;
    longest   = 0;
    updates   = 0;
    unmatched = 0;
    for (int i = 0; i < accesses.size(); i++) begin
      if (accesses[i].group != GROUP_ACC || accesses[i].write) continue;
      start  = accesses[i].cycle;
      modify = 1'b0;
      for (int j = i + 1; j < accesses.size() && accesses[j].cycle <= start + 3; j++) begin
        if (accesses[j].group == GROUP_ACC && accesses[j].write && accesses[j].address == accesses[i].address)
          modify = 1'b1;
      end
      if (modify) continue;
      column = accesses[i].address & 15;
      found  = 1'b0;
      for (int j = i + 1; j < accesses.size() && accesses[j].cycle <= start + 64; j++) begin
        if (accesses[j].group == GROUP_HIST && accesses[j].write && accesses[j].cycle > start
            && (accesses[j].address & 15) == column) begin
          if (int'(accesses[j].cycle - start) + 1 > longest) longest = int'(accesses[j].cycle - start) + 1;
          found = 1'b1;
          break;
        end
      end
      if (found) updates++;
      else unmatched++;
    end
  endfunction

  // History writes of every macro and address between two cycles
  function automatic void history_counts(input longint unsigned first, input longint unsigned last,
                                         output int counts [16][256]);
    foreach (counts[m, a]) counts[m][a] = 0;
    foreach (accesses[i]) begin
      if (accesses[i].group == GROUP_HIST && accesses[i].write && accesses[i].cycle >= first
          && accesses[i].cycle <= last && accesses[i].index >= 0 && accesses[i].index < 16)
        counts[accesses[i].index][accesses[i].address & 255]++;
    end
  endfunction

endpackage
