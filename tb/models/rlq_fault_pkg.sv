// Planted macro faults
package rlq_fault_pkg;

  // True when the calling macro model is the one named by +fault_slice and
  // +fault_macro. The names are matched as parts of the instance path.
  function automatic bit selected(input string path);
    string slice_name;
    string macro_name;
    if (!$value$plusargs("fault_slice=%s", slice_name)) return 1'b0;
    if (!$value$plusargs("fault_macro=%s", macro_name)) return 1'b0;
    return contains(path, slice_name) && contains(path, macro_name);
  endfunction

  // Bridges that the bench plants while a test runs. In the named macros of every
  // slice, bit bit_index of word addr stores the AND of itself and the bit below.
  // A solid background writes both bits alike, so only the checkerboard shows one.
  string bridge_macro [$];
  int    bridge_addr [$];
  int    bridge_index [$];

  function automatic void add_bridge(input string macro, input int addr, input int bit_index);
    bridge_macro.push_back(macro);
    bridge_addr.push_back(addr);
    bridge_index.push_back(bit_index);
  endfunction

  function automatic void clear_bridges();
    bridge_macro.delete();
    bridge_addr.delete();
    bridge_index.delete();
  endfunction

  // Bit index of the bridge planted at this word, or -1 for none
  function automatic int bridged_bit(input string path, input int addr);
    for (int i = 0; i < bridge_addr.size(); i++) begin
      if (bridge_addr[i] == addr && contains(path, bridge_macro[i])) return bridge_index[i];
    end
    return -1;
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage
