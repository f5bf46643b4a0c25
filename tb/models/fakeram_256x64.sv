// Single-port 256x64 RAM model

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];
  logic [63:0] fault_mask = '0;
  real         fault_from_ns = 0.0;
  real         fault_to_ns = 1.0e12;
  string       fault_target;
  string       fault_path;
  string       fault_window;
  int          fault_bit = 0;

  // Split a path into its scope names, without escapes or spaces
  function automatic void split_path(string path, ref string names[$]);
    string name;
    name = "";
    names.delete();
    for (int k = 0; k < path.len(); k++)
      if (path[k] == "." || path[k] == "/") begin
        if (name.len() > 0)
          names.push_back(name);
        name = "";
      end else if (path[k] != "\\" && path[k] != " ")
        name = {name, path.substr(k, k)};
    if (name.len() > 0)
      names.push_back(name);
  endfunction

  // Check that each name of the target ends a scope name of the path, in order, the last one the last scope
  // A netlist simulation wraps and renames scopes (u_ram6.u_macro can become signoff_place.u_u_ram6.u_macro).
  function automatic bit path_matches(string path, string target);
    string scopes[$];
    string names[$];
    int next;
    split_path(path, scopes);
    split_path(target, names);
    if (names.size() == 0 || scopes.size() == 0 || scopes[scopes.size() - 1] != names[names.size() - 1])
      return 0;
    next = 0;
    foreach (scopes[k])
      if (next < names.size() && scopes[k].len() >= names[next].len() &&
          scopes[k].substr(scopes[k].len() - names[next].len(), scopes[k].len() - 1) == names[next])
        next++;
    return next == names.size();
  endfunction

  // Stick one read bit at 1 in the instance whose path matches +ram_fault (e.g. u_bank0.u_ram0.u_macro)
  // The path is taken at module level, since a block with declarations adds its own scope to it.
  initial begin
    if ($value$plusargs("ram_fault=%s", fault_target)) begin
      fault_path = $sformatf("%m");
      if (path_matches(fault_path, fault_target)) begin
        void'($value$plusargs("ram_fault_bit=%d", fault_bit));
        if ($value$plusargs("ram_fault_ns=%s", fault_window))
          void'($sscanf(fault_window, "%f:%f", fault_from_ns, fault_to_ns));
        fault_mask[fault_bit % 64] = 1'b1;
        $display("fakeram_256x64: %s reads bit %0d as 1 from %0.1f to %0.1f ns", fault_path, fault_bit % 64, fault_from_ns, fault_to_ns);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else if (fault_mask != 0 && $realtime >= fault_from_ns && $realtime < fault_to_ns)
        rd_out <= mem[addr_in] | fault_mask;
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
