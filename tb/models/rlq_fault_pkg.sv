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
  typedef struct {
    string macro;
    int    addr;
    int    bit_index;
  } bridge_t;

  bridge_t bridges [$];

  function automatic bit bridged(input string path, input int addr, output int bit_index);
    foreach (bridges[i]) begin
      if (bridges[i].addr == addr && contains(path, bridges[i].macro)) begin
        bit_index = bridges[i].bit_index;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage
