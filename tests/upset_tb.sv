`timescale 1ns/1ps

// Upsets one replica of one triplicated flop at a time during a bench run, beside an unflipped copy.
module upset_tb;
  import upset_sites::*;

  localparam int RECOVERY_LIMIT = 16;   // edges of the flop's clock before the test repairs it
  localparam int CLOSED_WAIT = 400;     // core cycles to wait for a closed gate

  mesh_router_tb bench ();

  // The generated part holds the unflipped copy, fed from the pins of the one under the bench, and
  // differing_outputs() and copies_differ().
  `include "upset_reference.svh"

  // PLAN
  // One upset per line: kind, flop, replica, bit, the core cycles to wait before it and its time
  // after the core edge in percent of the period. A traffic upset waits for a flit or an AXI
  // request, a closed one also for the replica's gate to be shut, and core, readout and registers
  // wait for that synchronizer's release.
  typedef struct {
    string kind;
    string path;
    int    replica;
    int    bit_index;
    int    gap;
    int    phase;
  } upset_t;

  localparam int CORE = 0;
  localparam int READOUT = 1;
  localparam int REGISTERS = 2;

  upset_t traffic_plan [$];
  upset_t release_plan [3][$];
  string  release_name [3] = '{"core", "readout", "registers"};
  int     planned = 0;

  task automatic read_plan(string file_name);
    int     file;
    string  line;
    upset_t entry;
    file = $fopen(file_name, "r");
    if (file == 0) $fatal(1, "upset: cannot read the plan %s", file_name);
    while ($fgets(line, file)) begin
      if (line.len() <= 1) continue;
      if ($sscanf(line, "%s %s %d %d %d %d", entry.kind, entry.path, entry.replica, entry.bit_index, entry.gap,
                  entry.phase) != 6) begin
        $fatal(1, "upset: plan line not understood: %s", line);
      end
      if (!under_test.exists(entry.path) || !unflipped.exists(entry.path)) begin
        $fatal(1, "upset: the plan names %s, which is no triplet of both copies", entry.path);
      end
      if (entry.replica < 0 || entry.replica > 2 || entry.bit_index < 0 || entry.bit_index >= under_test[entry.path].width) begin
        $fatal(1, "upset: the plan names replica %0d bit %0d of %s", entry.replica, entry.bit_index, entry.path);
      end
      if (entry.phase < 25 || entry.phase > 80) $fatal(1, "upset: no upset at %0d%% of the period", entry.phase);
      case (entry.kind)
        "traffic", "closed": traffic_plan.push_back(entry);
        "core": release_plan[CORE].push_back(entry);
        "readout": release_plan[READOUT].push_back(entry);
        "registers": release_plan[REGISTERS].push_back(entry);
        default: $fatal(1, "upset: no upset kind %s", entry.kind);
      endcase
    end
    $fclose(file);
    planned = traffic_plan.size();
  endtask

  // CLOCK DOMAINS
  // A probe counts the rising edges of its own clock from time 0, so the count names the clock.
  longint core_edges = 0;
  longint cfg_edges = 0;

  always @(posedge bench.clk_i) core_edges++;
  always @(posedge bench.clk_cfg_i) cfg_edges++;

  function automatic string domain_of(site entry);
    if (entry.edges == core_edges) return "core";
    if (entry.edges == cfg_edges) return "cfg";
    return "none";
  endfunction

  task automatic list_sites();
    site entry;
    repeat (8) @(posedge bench.clk_i);
    #(bench.period_ns / 4.0);
    foreach (under_test[path]) begin
      entry = under_test[path];
      $display("UPSET SITE site=%s width=%0d gated=%0d reset=%s kind=%s domain=%s unflipped=%0d", path, entry.width,
               entry.gated, entry.sync_reset ? "sync" : "async", entry.synchronizer ? "synchronizer" : "triplet",
               domain_of(entry), unflipped.exists(path));
    end
    $display("UPSET LISTED sites=%0d unflipped=%0d", under_test.num(), unflipped.num());
    $finish;
  endtask

  // CURRENT UPSET
  upset_t current;
  site    flipped;
  site    twin;
  bit     checking = 1'b0;
  int     done = 0;
  int     released_done = 0;
  longint flip_cycle;
  longint edges_at_flip;
  longint replica_edges_at_flip;
  bit     first_enable;
  bit     first_opened;
  bit     first_seen;

  function automatic bit matches_twin();
    for (int r = 0; r < 3; r++) if (flipped.replica(r) !== twin.replica(r)) return 1'b0;
    return 1'b1;
  endfunction

  task automatic start(upset_t entry);
    word_t old_value;
    word_t new_value;
    #(bench.period_ns * (entry.phase - 25) / 100.0);
    current = entry;
    flipped = under_test[entry.path];
    twin = unflipped[entry.path];
    if (!flipped.unanimous() || !matches_twin()) begin
      $display("UPSET SPLIT n=%0d site=%s cycle=%0d", done + released_done + 1, entry.path, bench.board.cycle);
    end
    old_value = flipped.replica(entry.replica);

    // The bench allows one copy of a triplicated output to differ until the next edge after an
    // upset of that replica, which is when the interface says it must be repaired.
    bench.board.test_upset_copy = entry.replica;
    bench.board.test_upset_until = bench.board.cycle + 1;
    flipped.flip(entry.replica, entry.bit_index);
    #0;
    new_value = flipped.replica(entry.replica);
    if (new_value[entry.bit_index] !== ~old_value[entry.bit_index]) begin
      $fatal(1, "upset: replica %0d bit %0d of %s did not flip", entry.replica, entry.bit_index, entry.path);
    end
    flip_cycle = bench.board.cycle;
    edges_at_flip = flipped.edges;
    replica_edges_at_flip = flipped.replica_edges[entry.replica];
    first_seen = 1'b0;
    checking = 1'b1;
  endtask

  // The replica must agree with the other two, and the triplet with the unflipped copy, after the
  // next edge of its clock. A gated replica gets that edge only from the forced opening when its
  // own enable is low. A replica still wrong then is reported at once, since a fault that lets it
  // spread may end the run, and followed until it agrees or the test repairs it.
  function automatic string describe(string edges);
    return $sformatf("n=%0d kind=%s site=%s replica=%0d bit=%0d cycle=%0d domain=%s gated=%0d enable=%0d opened=%0d edges=%s copy=%s",
                     done + released_done + 1, current.kind, current.path, current.replica, current.bit_index, flip_cycle,
                     domain_of(flipped), flipped.gated, first_enable, first_opened, edges,
                     matches_twin() ? "same" : "differs");
  endfunction

  task automatic check();
    longint elapsed;
    bit     recovered;
    elapsed = flipped.edges - edges_at_flip;
    if (elapsed == 0) return;
    recovered = flipped.unanimous();
    if (elapsed == 1 && !first_seen) begin
      first_seen = 1'b1;
      first_enable = flipped.enable_seen[current.replica];
      first_opened = flipped.replica_edges[current.replica] != replica_edges_at_flip;
      if (!recovered) $display("UPSET LATE %s", describe("late"));
    end
    if (!recovered && elapsed < RECOVERY_LIMIT) return;
    $display("UPSET FLIP %s", describe(recovered ? $sformatf("%0d", elapsed) : "none"));
    if (!recovered) flipped.restore(current.replica);
    if (current.kind == "traffic" || current.kind == "closed") done++;
    else released_done++;
    checking = 1'b0;
  endtask

  // SCHEDULE
  // The schedule looks a quarter period after each core edge, when every replica clock has risen
  // and the voters have settled, and the upset follows within the same cycle. From the falling
  // edge on, the gate latches are open.
  string  plan_file = "";
  bit     up [3] = '{1'b0, 1'b0, 1'b0};
  int     gap_left = -1;
  int     closed_waited = 0;
  int     skipped = 0;

  function automatic bit traffic_now();
    for (int p = 0; p < router_model::NUM_PORTS; p++) begin
      if (bench.in_valid[p] === 3'b111 || bench.out_valid[p] === 3'b111) return 1'b1;
    end
    return bench.axi_awvalid || bench.axi_wvalid || bench.axi_arvalid || bench.axi_rvalid === 1'b1 ||
           bench.axi_bvalid === 1'b1;
  endfunction

  task automatic schedule();
    bit     now_up [3];
    bit     released [3];
    bit     all_up;
    upset_t next;
    forever begin
      @(posedge bench.clk_i);
      #(bench.period_ns / 4.0);
      now_up[CORE] = bench.dut.core_rst_n === 3'b111;
      now_up[READOUT] = bench.dut.readout_rst_n === 3'b111;
      now_up[REGISTERS] = bench.dut.registers_rst_n === 3'b111;
      for (int k = 0; k < 3; k++) begin
        released[k] = now_up[k] && !up[k];
        up[k] = now_up[k];
      end
      all_up = up[CORE] && up[READOUT] && up[REGISTERS] && bench.rst_ni === 1'b1 && bench.rst_cfg_ni === 1'b1;

      if (checking) check();

      // first cycle after a reset
      for (int k = 0; k < 3; k++) begin
        if (!released[k] || release_plan[k].size() == 0) continue;
        if (checking) begin
          $display("UPSET SKIP release=%s cycle=%0d upset %s still open", release_name[k], bench.board.cycle, current.path);
          skipped++;
          continue;
        end
        start(release_plan[k].pop_front());
      end

      // during traffic
      if (checking || traffic_plan.size() == 0) continue;
      if (!all_up || !bench.board.judging || !traffic_now()) continue;
      if (bench.board.cycle <= bench.board.test_upset_until) continue;
      next = traffic_plan[0];
      if (gap_left < 0) gap_left = next.gap;
      if (gap_left > 0) begin
        gap_left--;
        continue;
      end
      if (next.kind == "closed" && under_test[next.path].enable(next.replica) && closed_waited < CLOSED_WAIT) begin
        closed_waited++;
        continue;
      end
      void'(traffic_plan.pop_front());
      gap_left = -1;
      closed_waited = 0;
      start(next);
    end
  endtask

  // OUTPUTS
  // Both copies are compared 1 ps before each rising core edge. A triplicated output is compared
  // by its vote, as a neighbour reads it, and a lone wrong copy is only counted.
  longint output_cycles = 0;
  longint copy_cycles = 0;

  initial begin
    string differing;
    @(posedge bench.clk_i);
    forever begin
      #(bench.period_ns - 0.001);
      differing = differing_outputs();
      if (differing != "") begin
        output_cycles++;
        if (output_cycles <= 5) begin
          $display("UPSET OUTPUT cycle=%0d upset=%0d outputs=%s", bench.board.cycle, done + released_done + checking, differing);
        end
      end
      if (copies_differ()) copy_cycles++;
      @(posedge bench.clk_i);
    end
  end

  initial begin
    #1;
    if (under_test.num() == 0 || unflipped.num() == 0) begin
      $fatal(1, "upset: no triplet found (%0d under the bench, %0d unflipped)", under_test.num(), unflipped.num());
    end
    if ($test$plusargs("upset_list")) begin
      list_sites();
    end else begin
      if (!$value$plusargs("upset_plan=%s", plan_file)) $fatal(1, "upset: no +upset_plan given");
      read_plan(plan_file);
      schedule();
    end
  end

  final begin
    if (plan_file != "") begin
      $display("UPSET RESULT planned=%0d done=%0d released=%0d skipped=%0d outputs=%0d copies=%0d open=%0d",
               planned, done, released_done, skipped, output_cycles, copy_cycles, checking);
    end
  end

endmodule
