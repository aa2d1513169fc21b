`ifndef TMC_MACRO_PINS_PKG
`define TMC_MACRO_PINS_PKG

// enable and address pins of every macro model at its own clock edge, which
// a bench reads by each model's instance name
package tmc_macro_pins_pkg;

  typedef struct {
    string name;
    logic enable;
    logic write;
    logic [5:0] read_address;
    logic [5:0] write_address;
    bit sampled;
  } macro_pins_t;

  macro_pins_t macros [$];

  function automatic int register(string name);
    macro_pins_t entry;
    entry.name = name;
    entry.enable = 1'bx;
    entry.write = 1'bx;
    entry.read_address = 'x;
    entry.write_address = 'x;
    entry.sampled = 1'b0;
    macros.push_back(entry);
    return macros.size() - 1;
  endfunction

  function automatic void sample(int id, logic enable, logic write, logic [5:0] read_address,
                                 logic [5:0] write_address);
    macros[id].enable = enable;
    macros[id].write = write;
    macros[id].read_address = read_address;
    macros[id].write_address = write_address;
    macros[id].sampled = 1'b1;
  endfunction

endpackage

`endif
