// Body of the generated harness, which declares bench, reference and differing_outputs() before it.

  localparam int SPLIT = 0;
  localparam int STATE = 1;
  localparam int EXTRA = 2;
  localparam int MISSED = 3;
  localparam int MACRO = 4;

  longint cycle = 0;
  longint last_sampled = 0;

  // CYCLES WITH A DIFFERENCE
  longint output_cycles = 0;
  longint first_output_cycle = -1;
  string  first_outputs = "";
  longint split_cycles = 0;
  longint first_split_cycle = -1;
  longint state_cycles = 0;
  longint extra_cycles = 0;
  longint missed_cycles = 0;
  longint macro_cycles = 0;

  // PROBES IN EACH STATE NOW
  int now_count [5] = '{0, 0, 0, 0, 0};

  // PER PROBE
  bit [4:0] status [mutant_probes::MAX_PROBES];
  longint   split_since [mutant_probes::MAX_PROBES];
  longint   split_total [mutant_probes::MAX_PROBES];
  longint   extra_since [mutant_probes::MAX_PROBES];
  longint   extra_total [mutant_probes::MAX_PROBES];
  int       odd_replica [mutant_probes::MAX_PROBES];

  function automatic bit unanimous(logic [2:0] inputs);
    return inputs[0] === inputs[1] && inputs[1] === inputs[2];
  endfunction

  // Input a is replica 0 in every triplet, so the odd input names the replica that disagrees.
  function automatic void judge_probe(int id);
    logic [63:0] mutant;
    logic [63:0] original;
    bit [4:0]    now;
    if (!mutant_probes::present[0][id] || !mutant_probes::present[1][id]) return;
    mutant = mutant_probes::value[1][id];
    original = mutant_probes::value[0][id];
    now = '0;
    case (mutant_probes::kind_of[id])
      mutant_probes::VOTER: begin
        now[STATE] = mutant[2:0] !== original[2:0];
        now[SPLIT] = !unanimous(mutant[2:0]) && unanimous(original[2:0]);
        if (now[SPLIT]) odd_replica[id] = mutant[1] === mutant[2] ? 0 : mutant[0] === mutant[2] ? 1 : 2;
      end
      mutant_probes::GATE: begin
        now[EXTRA] = mutant[0] === 1'b1 && original[0] !== 1'b1;
        now[MISSED] = original[0] === 1'b1 && mutant[0] !== 1'b1;
      end
      default: now[MACRO] = mutant !== original;
    endcase
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      if (now[bit_index] && !status[id][bit_index]) now_count[bit_index]++;
      if (!now[bit_index] && status[id][bit_index]) now_count[bit_index]--;
    end
    if (now[SPLIT] && !status[id][SPLIT]) split_since[id] = cycle;
    if (!now[SPLIT] && status[id][SPLIT]) split_total[id] += cycle - split_since[id];
    if (now[EXTRA] && !status[id][EXTRA]) extra_since[id] = cycle;
    if (!now[EXTRA] && status[id][EXTRA]) extra_total[id] += cycle - extra_since[id];
    status[id] = now;
  endfunction

  function automatic void compare_outputs();
    string differing;
    differing = differing_outputs();
    if (differing != "") begin
      output_cycles++;
      if (first_output_cycle < 0) begin
        first_output_cycle = cycle;
        first_outputs = differing;
      end
    end
  endfunction

  function automatic void judge_changed();
    int id;
    while (mutant_probes::changed_list.size() > 0) begin
      id = mutant_probes::changed_list.pop_front();
      mutant_probes::changed[id] = 1'b0;
      judge_probe(id);
    end
    if (now_count[SPLIT] > 0) begin
      split_cycles++;
      if (first_split_cycle < 0) first_split_cycle = cycle;
    end
    if (now_count[STATE] > 0) state_cycles++;
    if (now_count[EXTRA] > 0) extra_cycles++;
    if (now_count[MISSED] > 0) missed_cycles++;
    if (now_count[MACRO] > 0) macro_cycles++;
    last_sampled = cycle;
  endfunction

  // SAMPLING
  // Both copies are sampled 1 ps before each rising core edge, after every change that the bench
  // makes within the cycle, and the probes that moved are judged at the edge. Cycle 1 ends at the
  // second rising edge.
  bit pending = 1'b0;

  initial begin
    @(posedge bench.clk_i);
    forever begin
      cycle++;
      #(bench.period_ns - 0.001);
      compare_outputs();
      -> mutant_probes::sample;
      pending = 1'b1;
      @(posedge bench.clk_i);
      judge_changed();
      pending = 1'b0;
    end
  end

  // SUMMARY
  final begin
    int voters [2];
    int mutant_only;
    int reference_only;
    int shown;
    if (pending) judge_changed();
    voters = '{0, 0};
    mutant_only = 0;
    reference_only = 0;
    for (int id = 0; id < mutant_probes::probe_count; id++) begin
      if (status[id][SPLIT]) split_total[id] += last_sampled + 1 - split_since[id];
      if (status[id][EXTRA]) extra_total[id] += last_sampled + 1 - extra_since[id];
      if (mutant_probes::present[1][id] && !mutant_probes::present[0][id]) begin
        if (mutant_only < 5) $display("MUTANT PROBES only in the mutant: %s", mutant_probes::path_of[id]);
        mutant_only++;
      end
      if (mutant_probes::present[0][id] && !mutant_probes::present[1][id]) reference_only++;
      if (mutant_probes::kind_of[id] == mutant_probes::VOTER) begin
        if (mutant_probes::present[0][id]) voters[0]++;
        if (mutant_probes::present[1][id]) voters[1]++;
      end
    end
    shown = 0;
    for (int id = 0; id < mutant_probes::probe_count && shown < 3; id++) begin
      if (split_total[id] > 0) begin
        $display("MUTANT SPLIT %s replica %0d cycles %0d", mutant_probes::path_of[id], odd_replica[id], split_total[id]);
        shown++;
      end
    end
    shown = 0;
    for (int id = 0; id < mutant_probes::probe_count && shown < 3; id++) begin
      if (extra_total[id] > 0) begin
        $display("MUTANT GATE %s extra %0d", mutant_probes::path_of[id], extra_total[id]);
        shown++;
      end
    end
    if (first_output_cycle >= 0) $display("MUTANT OUTPUT cycle %0d:%s", first_output_cycle, first_outputs);
    $display("MUTANT RESULT cycles=%0d outputs=%0d split=%0d first_split=%0d state=%0d macro=%0d extra_gate=%0d missed_gate=%0d reference_voters=%0d mutant_voters=%0d mutant_only=%0d reference_only=%0d",
             last_sampled, output_cycles, split_cycles, first_split_cycle, state_cycles, macro_cycles, extra_cycles, missed_cycles,
             voters[0], voters[1], mutant_only, reference_only);
  end
