// Probes that follow each voter's inputs, each clock gate's enable and each SRAM port of two router copies.
package mutant_probes;

  localparam int MAX_PROBES = 8192;
  localparam int SIDES = 2;              // 0 the unmutated reference, 1 the mutant under the bench

  typedef enum int {VOTER, GATE, MACRO} kind_t;

  int          probe_count = 0;
  int          id_of [string];
  string       path_of [MAX_PROBES];
  kind_t       kind_of [MAX_PROBES];
  bit          present [SIDES][MAX_PROBES];
  logic [63:0] value [SIDES][MAX_PROBES];

  // Each probe reads its pins at this event, which the harness raises just before every rising
  // core edge, and puts itself on the list when its value moved since the last one. Probes that
  // follow their pins between samples cost more, because the pins settle through several steps.
  event        sample;
  bit          changed [MAX_PROBES];
  int          changed_list [$];

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return i;
    end
    return -1;
  endfunction

  // The flat mutant names its cells with escaped identifiers, so spaces and backslashes are
  // dropped before the paths of the two copies are matched.
  function automatic string plain(string text);
    string result = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] != " " && text[i] != "\\") result = {result, text.substr(i, i)};
    end
    return result;
  endfunction

  // Returns the probe's key, its number times SIDES plus its side.
  function automatic int enrol(string scope, kind_t kind);
    string path;
    int    at;
    int    id;
    int    side;
    path = plain(scope);
    at = find(path, ".reference.");
    if (at >= 0) begin
      side = 0;
      path = path.substr(at + 11, path.len() - 1);
    end else begin
      at = find(path, ".dut.");
      if (at < 0) $fatal(1, "mutant probe outside both designs: %s", path);
      side = 1;
      path = path.substr(at + 5, path.len() - 1);
    end
    if (id_of.exists(path)) begin
      id = id_of[path];
    end else begin
      if (probe_count == MAX_PROBES) $fatal(1, "more than %0d mutant probes", MAX_PROBES);
      id = probe_count;
      probe_count++;
      id_of[path] = id;
      path_of[id] = path;
      kind_of[id] = kind;
    end
    present[side][id] = 1'b1;
    return id * SIDES + side;
  endfunction

  function automatic void store(int key, logic [63:0] now);
    int id = key / SIDES;
    if (value[key % SIDES][id] === now) return;
    value[key % SIDES][id] = now;
    if (!changed[id]) begin
      changed[id] = 1'b1;
      changed_list.push_back(id);
    end
  endfunction

endpackage

module voter_probe (
  input logic a,
  input logic b,
  input logic c
);
  int key;

  initial begin
    key = mutant_probes::enrol($sformatf("%m"), mutant_probes::VOTER);
    forever begin
      @(mutant_probes::sample);
      mutant_probes::store(key, {61'd0, c, b, a});
    end
  end
endmodule

// The gate opens at the rising edge when either enable is high just before it.
module gate_probe (
  input logic enable,
  input logic test_enable
);
  int key;

  initial begin
    key = mutant_probes::enrol($sformatf("%m"), mutant_probes::GATE);
    forever begin
      @(mutant_probes::sample);
      mutant_probes::store(key, {63'd0, enable | test_enable});
    end
  end
endmodule

// Address and data count only while the port is selected, as the macro ignores them otherwise.
module macro_probe (
  input logic        write_select_n,
  input logic        write_enable_n,
  input logic [3:0]  write_mask,
  input logic [7:0]  write_address,
  input logic [31:0] write_data,
  input logic        read_select_n,
  input logic [7:0]  read_address
);
  int          key;
  logic [44:0] write_port;
  logic [8:0]  read_port;

  initial begin
    key = mutant_probes::enrol($sformatf("%m"), mutant_probes::MACRO);
    forever begin
      @(mutant_probes::sample);
      write_port = write_select_n === 1'b0 ? {1'b0, write_enable_n, write_mask, write_address, write_data} : {1'b1, 44'd0};
      read_port = read_select_n === 1'b0 ? {1'b0, read_address} : {1'b1, 8'd0};
      mutant_probes::store(key, {10'd0, read_port, write_port});
    end
  end
endmodule

bind sky130_fd_sc_hd__maj3_1 voter_probe u_voter_probe (.a(A), .b(B), .c(C));
bind sky130_fd_sc_hd__sdlclkp_1 gate_probe u_gate_probe (.enable(GATE), .test_enable(SCE));
bind sky130_sram_1kbyte_1rw1r_32x256_8 macro_probe u_macro_probe (
  .write_select_n(csb0),
  .write_enable_n(web0),
  .write_mask(wmask0),
  .write_address(addr0),
  .write_data(din0),
  .read_select_n(csb1),
  .read_address(addr1)
);
