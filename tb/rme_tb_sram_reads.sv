// -----------------------------------------------------------------------------
// rme_tb_sram_reads.sv : power window and lane SRAM read counts
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

package rme_tb_sram_reads;

  localparam real   NEVER_NS       = 1.0e30;
  localparam real   SLACK_NS       = 0.0005;
  localparam int    TABLES         = 4;
  localparam string TABLE_NAMES[4] = '{"class", "next", "opidx", "opcode"};

  // Window bounds in ns. An edge at window_from_ns is outside and one at
  // window_to_ns inside, so that a bound set in the time step of an edge
  // gives the same count whichever process runs first. The bounds are
  // compared with half a picosecond of slack, since two modules can scale
  // one time step to slightly different reals.
  real    window_from_ns = NEVER_NS;
  real    window_to_ns   = NEVER_NS;

  string  macro_path  [$];
  int     macro_lane  [$];
  int     macro_table [$];
  longint macro_edges [$];
  longint macro_reads [$];

  typedef string problem_list_t [$];

  function automatic int digit_after(string text, string key);
    for (int i = 0; i + key.len() < text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key) begin
        byte digit = text.getc(i + key.len());
        if (digit >= "0" && digit <= "9") begin
          return digit - "0";
        end
      end
    end
    return -1;
  endfunction

  function automatic bit contains(string text, string key);
    for (int i = 0; i + key.len() <= text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The path names the lane by its partition copy and its lane in the copy
  // (u_cluster_1.u_lane_0 is lane 2), and the table by its wrapper. A macro
  // outside the lanes gets lane -1.
  function automatic int add_macro(string path);
    int cluster = digit_after(path, "cluster_");
    int lane    = digit_after(path, "lane_");
    int table_index = -1;
    for (int t = 0; t < TABLES; t++) begin
      if (contains(path, {"u_", TABLE_NAMES[t]})) begin
        table_index = t;
      end
    end
    macro_path.push_back(path);
    macro_lane.push_back((lane < 0 || table_index < 0) ? -1 : 2 * ((cluster < 0) ? 0 : cluster) + lane);
    macro_table.push_back(table_index);
    macro_edges.push_back(0);
    macro_reads.push_back(0);
    return macro_path.size() - 1;
  endfunction

  // Sign-off's power check takes its window from these two FIGURE lines,
  // so the counters and the power share one pair of bounds.
  function automatic void open_window(real at_ns);
    window_from_ns = at_ns;
    window_to_ns   = NEVER_NS;
    $display("FIGURE virus_start_ns %0.3f", at_ns);
  endfunction

  function automatic void close_window(real at_ns);
    window_to_ns = at_ns;
    $display("FIGURE virus_end_ns %0.3f", at_ns);
  endfunction

  // Prints one FIGURE line for each lane macro and lists every macro that
  // missed an edge of the window or was not read at one. The counters are
  // bound into the macros only by the project's virus-read check, which
  // asks for the judgement with +sram_reads, because a sign-off bench may
  // not reach inside the design.
  function automatic problem_list_t judge_window(int lanes, longint window_cycles);
    problem_list_t problems;
    if (!$test$plusargs("sram_reads")) begin
      return problems;
    end
    for (int lane = 0; lane < lanes; lane++) begin
      for (int t = 0; t < TABLES; t++) begin
        int found = 0;
        for (int index = 0; index < macro_path.size(); index++) begin
          if (macro_lane[index] == lane && macro_table[index] == t) begin
            found++;
            $display("FIGURE virus_reads_lane%0d_%s %0d", lane, TABLE_NAMES[t], macro_reads[index]);
            if (macro_edges[index] != window_cycles) begin
              problems.push_back($sformatf("%s sees %0d clock edges in the %0d-cycle power window",
                                           macro_path[index], macro_edges[index], window_cycles));
            end
            if (macro_reads[index] != window_cycles) begin
              problems.push_back($sformatf("%s read in %0d of the %0d cycles of the power window",
                                           macro_path[index], macro_reads[index], window_cycles));
            end
          end
        end
        if (found != 1) begin
          problems.push_back($sformatf("%0d %s macros found for lane %0d, expected one", found, TABLE_NAMES[t],
                                       lane));
        end
      end
    end
    return problems;
  endfunction

endpackage
