package local_path_tb_pkg;

  typedef logic [255:0] flit_t;

  localparam int PHASE_LEN_MIN = 8;
  localparam int STAGE_SLOTS = 4;
  localparam int CFG_TIMEOUT = 32;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // destinations of the directed cases, header bits 3:0 x and 7:4 y
  localparam logic [7:0] DEST_A = 8'h21;
  localparam logic [7:0] DEST_B = 8'h35;
  localparam logic [7:0] DEST_C = 8'h62;
  localparam logic [7:0] DEST_D = 8'h17;
  localparam logic [7:0] DEST_E = 8'h44;

  // phase table entry as it stands on cfg_wdata
  typedef struct packed {
    logic [11:0] budget;
    logic enable;
    logic [7:0] dest;
  } entry_t;

  typedef enum int {PLANNED, QUEUED, SENT, LOST} flit_state_t;

  function automatic entry_t make_entry(logic [7:0] dest, bit enable, int budget);
    entry_t value;
    value.dest = dest;
    value.enable = enable;
    value.budget = 12'(budget);
    return value;
  endfunction

  function automatic string dest_name(logic [7:0] dest);
    return $sformatf("(%0d,%0d)", dest[3:0], dest[7:4]);
  endfunction

  function automatic string entry_name(entry_t value);
    if (!value.enable) return $sformatf("%s disabled", dest_name(value.dest));
    if (value.budget == 0) return $sformatf("%s unlimited", dest_name(value.dest));
    return $sformatf("%s budget %0d", dest_name(value.dest), value.budget);
  endfunction

  // flit layout as in the top bench: header in 16:0, id in 63:32, a pattern of the id above
  function automatic logic [31:0] pattern_word(logic [31:0] id, int index);
    logic [31:0] word;
    word = id * 32'h9E37_79B1 + 32'(index) * 32'h85EB_CA6B;
    return word ^ (word >> 15) ^ {id[15:0], id[31:16]};
  endfunction

  function automatic flit_t make_flit(logic [31:0] id, logic [7:0] dest);
    flit_t flit;
    for (int i = 2; i < 8; i++) flit[32*i +: 32] = pattern_word(id, i);
    flit[63:32] = id;
    flit[31:17] = pattern_word(id, 1)[14:0];
    flit[16] = id[3] ^ id[0];
    flit[15:8] = 8'h00;
    flit[7:0] = dest;
    return flit;
  endfunction

  function automatic string relative(longint at, longint reference);
    if (at == reference) return "P";
    if (at > reference) return $sformatf("P+%0d", at - reference);
    return $sformatf("P-%0d", reference - at);
  endfunction

endpackage
