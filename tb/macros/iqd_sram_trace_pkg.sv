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

  function automatic void note(input int group, input int index, input int address, input bit write);
    access_t entry;
    if (!recording) return;
    if (group != GROUP_ACC && group != GROUP_HIST) return;
    entry.cycle   = cycle_count;
    entry.group   = group;
    entry.index   = index;
    entry.address = address;
    entry.write   = write;
    accesses.push_back(entry);
  endfunction

endpackage
