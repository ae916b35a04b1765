package dtu_ref_pkg;

  // COMPARE FUNCTIONS
  localparam logic [2:0] REF_NEVER = 3'd0;
  localparam logic [2:0] REF_LESS = 3'd1;
  localparam logic [2:0] REF_EQUAL = 3'd2;
  localparam logic [2:0] REF_LEQUAL = 3'd3;
  localparam logic [2:0] REF_GREATER = 3'd4;
  localparam logic [2:0] REF_NOTEQUAL = 3'd5;
  localparam logic [2:0] REF_GEQUAL = 3'd6;
  localparam logic [2:0] REF_ALWAYS = 3'd7;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_PT_BASE = 12'h008;
  localparam logic [11:0] ADDR_CLEAR_DEPTH = 12'h00C;
  localparam logic [11:0] ADDR_COMMAND = 12'h010;
  localparam logic [11:0] ADDR_RES_INDEX = 12'h014;
  localparam logic [11:0] ADDR_RES_DATA = 12'h018;
  localparam logic [11:0] ADDR_BND_INDEX = 12'h01C;
  localparam logic [11:0] ADDR_BND_DATA = 12'h020;
  localparam logic [11:0] ADDR_WALK_COUNT = 12'h024;
  localparam logic [31:0] ID_RESET = 32'h4454_5501;
  localparam logic [31:0] CLEAR_RESET = 32'h3F80_0000;
  localparam logic [31:0] BOUNDS_EMPTY = 32'h0000_00FF;

  // REGISTER COMMANDS
  localparam logic [2:0] CMD_FLUSH = 3'd1;
  localparam logic [2:0] CMD_INVAL_PAGE = 3'd2;
  localparam logic [2:0] CMD_INVAL_ALL = 3'd3;
  localparam logic [2:0] CMD_CLEAR_RES = 3'd4;
  localparam logic [2:0] CMD_CLEAR_BND = 3'd5;

  // RESET TIMING
  localparam int CORE_RESET_CYCLES = 300;
  localparam int REG_RESET_CYCLES = 8;
  localparam int DRAIN_CYCLES = 256;

  // D32 VALUES
  localparam logic [31:0] F_ZERO = 32'h0000_0000;
  localparam logic [31:0] F_NEG_ZERO = 32'h8000_0000;
  localparam logic [31:0] F_ONE = 32'h3F80_0000;
  localparam logic [31:0] F_HALF = 32'h3F00_0000;
  localparam logic [31:0] F_QUARTER = 32'h3E80_0000;
  localparam logic [31:0] F_INF = 32'h7F80_0000;
  localparam logic [31:0] F_NEG_INF = 32'hFF80_0000;
  localparam logic [31:0] F_NAN = 32'h7FC0_0000;
  localparam logic [31:0] F_NEG_NAN = 32'hFFC0_0001;
  localparam logic [31:0] F_DENORMAL = 32'h0000_0001;
  localparam logic [31:0] F_Q_LOW = 32'h3B80_0000;        // 1/256
  localparam logic [31:0] F_Q_HIGH = 32'h3F7F_0000;       // 255/256

  // IEEE COMPARISON
  function automatic bit is_nan(logic [31:0] value);
    return (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);
  endfunction

  function automatic bit fp_equal(logic [31:0] a, logic [31:0] b);
    if (is_nan(a) || is_nan(b)) return 1'b0;
    if ((a[30:0] == 31'd0) && (b[30:0] == 31'd0)) return 1'b1;
    return a == b;
  endfunction

  function automatic bit fp_less(logic [31:0] a, logic [31:0] b);
    if (is_nan(a) || is_nan(b)) return 1'b0;
    if ((a[30:0] == 31'd0) && (b[30:0] == 31'd0)) return 1'b0;
    if (a[31] != b[31]) return a[31];
    if (!a[31]) return a[30:0] < b[30:0];
    return a[30:0] > b[30:0];
  endfunction

  function automatic bit depth_test(logic [2:0] func, logic [31:0] new_depth, logic [31:0] old_depth);
    case (func)
      REF_NEVER: return 1'b0;
      REF_LESS: return fp_less(new_depth, old_depth);
      REF_EQUAL: return fp_equal(new_depth, old_depth);
      REF_LEQUAL: return fp_less(new_depth, old_depth) || fp_equal(new_depth, old_depth);
      REF_GREATER: return fp_less(old_depth, new_depth);
      REF_NOTEQUAL: return !fp_equal(new_depth, old_depth);
      REF_GEQUAL: return fp_less(old_depth, new_depth) || fp_equal(new_depth, old_depth);
      default: return 1'b1;
    endcase
  endfunction

  // PASS MASK AND ROW UPDATE
  function automatic logic [7:0] pass_mask(logic [2:0] func, logic [7:0] coverage, logic [255:0] new_row,
                                           logic [255:0] old_row);
    logic [7:0] mask;
    for (int i = 0; i < 8; i++) begin
      mask[i] = coverage[i] & depth_test(func, new_row[32*i +: 32], old_row[32*i +: 32]);
    end
    return mask;
  endfunction

  function automatic logic [255:0] row_update(logic [7:0] mask, logic [255:0] new_row, logic [255:0] old_row);
    logic [255:0] row;
    row = old_row;
    for (int i = 0; i < 8; i++) begin
      if (mask[i]) row[32*i +: 32] = new_row[32*i +: 32];
    end
    return row;
  endfunction

  // REDUCTION ORDER
  // Sign and magnitude mapped onto an unsigned key, so -NaN sorts first and +NaN last.
  function automatic logic [31:0] order_key(logic [31:0] value);
    return value[31] ? ~value : (value | 32'h8000_0000);
  endfunction

  function automatic bit order_less(logic [31:0] a, logic [31:0] b);
    return order_key(a) < order_key(b);
  endfunction

  // BOUNDS CODE
  function automatic logic [7:0] q_code(logic [31:0] value);
    int exponent;
    logic [23:0] mantissa;
    if (value[31]) return 8'd0;
    if (value >= F_Q_HIGH) return 8'd255;
    if (value < F_Q_LOW) return 8'd0;
    exponent = int'(value[30:23]);
    mantissa = {1'b1, value[22:0]};
    return 8'(mantissa >> (142 - exponent));
  endfunction

  // Depth of fraction/65536, built from integers so that every simulator agrees.
  function automatic logic [31:0] unit_depth(int unsigned fraction);
    int msb;
    logic [31:0] wide;
    if (fraction == 0) return F_ZERO;
    msb = 15;
    while (fraction[msb] == 1'b0) msb--;
    wide = 32'(fraction) << (23 - msb);
    return {1'b0, 8'(111 + msb), wide[22:0]};
  endfunction

  // CROSSBAR
  function automatic int slice_of(logic [7:0] tile);
    return int'(tile[1:0] ^ tile[5:4]);
  endfunction

  function automatic logic [7:0] tile_for_slice(int slice, logic [7:0] seed);
    logic [7:0] tile;
    tile = seed;
    tile[1:0] = 2'(slice) ^ seed[5:4];
    return tile;
  endfunction

  // PAGE-TABLE ENTRY
  function automatic logic [31:0] pte(bit mapped, logic [23:0] ppn);
    return mapped ? {ppn, 7'd0, 1'b1} : 32'd0;
  endfunction

  function automatic bit pte_mapped(logic [31:0] entry);
    return entry[0];
  endfunction

  function automatic logic [23:0] pte_ppn(logic [31:0] entry);
    return entry[31:8];
  endfunction

  // PAGE TABLES IN L2
  // Table A sits at PT_BASE 0 and table B at PT_BASE 0x100. They agree on pages below 0x2000.
  localparam logic [31:0] PT_BASE_A = 32'h0000_0000;
  localparam logic [31:0] PT_BASE_B = 32'h0000_0100;

  function automatic logic [23:0] ppn_a(logic [13:0] vpage);
    return {4'hA, 20'(vpage * 37)};
  endfunction

  function automatic logic [23:0] ppn_b(logic [13:0] vpage);
    if (vpage[13]) return {4'hC, 20'(vpage * 37)};
    return ppn_a(vpage);
  endfunction

  function automatic logic [23:0] ppn_remap(logic [13:0] vpage, int generation);
    return {4'hB, 20'(vpage * 37 + generation * 20'h4_0000)};
  endfunction

  function automatic bit mapped_a(logic [13:0] vpage);
    return vpage[2:0] != 3'd7;
  endfunction

  function automatic bit mapped_b(logic [13:0] vpage);
    if (vpage[13]) return vpage[2:0] != 3'd6;
    return mapped_a(vpage);
  endfunction

  function automatic logic [31:0] default_pte(logic [31:0] pt_base, logic [13:0] vpage);
    if (pt_base == PT_BASE_B) return pte(mapped_b(vpage), ppn_b(vpage));
    return pte(mapped_a(vpage), ppn_a(vpage));
  endfunction

  // DEFAULT L2 CONTENTS
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h7FEB_352D;
    h = h ^ (h >> 15);
    h = h * 32'h846C_A68B;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic logic [31:0] default_depth(logic [34:0] row_addr, int sample);
    logic [31:0] h;
    h = mix(row_addr[31:0] ^ {row_addr[34:32], 29'd0} ^ (32'(sample) * 32'h9E37_79B9));
    if (h[31:27] == 5'd0) begin
      case (h[3:0])
        4'd0: return F_ZERO;
        4'd1: return F_NEG_ZERO;
        4'd2: return F_INF;
        4'd3: return F_NAN;
        4'd4: return F_ONE;
        4'd5: return F_Q_HIGH;
        4'd6: return F_Q_LOW;
        4'd7: return F_DENORMAL;
        4'd8: return 32'hBF00_0000;
        default: return F_HALF;
      endcase
    end
    return {1'b0, h[26] ? 8'h7E : 8'h7D, h[22:0]};
  endfunction

  // Page tables occupy physical pages 0 and 1, every other page holds depths.
  function automatic logic [255:0] default_row(logic [34:0] row_addr);
    logic [255:0] row;
    logic [31:0] base;
    logic [13:0] first;
    if (row_addr[34:11] <= 24'd1) begin
      base = (row_addr[34:11] == 24'd0) ? PT_BASE_A : PT_BASE_B;
      first = {row_addr[10:0], 3'd0};
      for (int k = 0; k < 8; k++) row[32*k +: 32] = default_pte(base, first + 14'(k));
      return row;
    end
    for (int k = 0; k < 8; k++) row[32*k +: 32] = default_depth(row_addr, k);
    return row;
  endfunction

  // L2 MODEL RECORDS
  typedef struct packed {
    logic [63:0]   cycle;
    logic [31:0]   ptile;
    logic [2047:0] rows;
  } fill_record_t;

  typedef struct packed {
    logic [63:0] first_cycle;
    logic [63:0] last_cycle;
    logic [31:0] ptile;
    logic [31:0] min_depth;
    logic [31:0] max_depth;
    logic        full;
  } burst_record_t;

  typedef struct packed {
    logic [63:0] cycle;
    logic [2:0]  id;
    logic [39:0] addr;
  } read_record_t;

  // RANDOM NUMBERS
  function automatic logic [63:0] next_random(logic [63:0] state);
    logic [63:0] x;
    x = (state == 64'd0) ? 64'h9E37_79B9_7F4A_7C15 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

endpackage
