package dtc_tb_pkg;

  typedef logic [1535:0] tile_t;
  typedef logic [511:0] sector_t;
  typedef logic [383:0] beat_t;

  typedef struct packed {
    logic [3:0] code;
    sector_t    sector;
  } fit_t;

  typedef struct packed {
    longint        cycle;
    logic [31:0]   address;
    logic          last;
    logic [255:0]  data;
  } write_entry_t;

  typedef struct packed {
    longint        due;
    int            read_number;
    logic [5:0]    id;
    logic          beat;
    logic [31:0]   address;
    logic [255:0]  data;
  } return_entry_t;

  typedef struct packed {
    longint        due;
    logic [31:0]   address;
    logic [63:0]   data;
  } line_entry_t;

  // Reset trigger points on the east side
  localparam int ARM_NONE = 0;
  localparam int ARM_WRITE_BEAT0 = 1;
  localparam int ARM_WRITE_BEAT1 = 2;
  localparam int ARM_READ = 3;
  localparam int ARM_RETURN_BEAT0 = 4;
  localparam int ARM_RETURN_BEAT1 = 5;
  localparam int ARM_META_READ = 6;
  localparam int ARM_META_WRITE = 7;

  localparam logic [3:0] CODE_CLEAR = 4'h0;
  localparam logic [3:0] CODE_RAW = 4'hF;

  // RANDOM NUMBERS
  // Package functions are kept out of line, since Verilator would otherwise copy their wide loops
  // into every caller and the bench would take minutes to compile.
  function automatic logic [31:0] random_next(inout logic [63:0] state);
    /* verilator no_inline_task */
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32] ^ state[31:0];
  endfunction

  function automatic int random_below(inout logic [63:0] state, input int limit);
    /* verilator no_inline_task */
    logic [31:0] value;
    value = random_next(state);
    return int'(value % limit);
  endfunction

  function automatic tile_t random_bits(inout logic [63:0] state);
    /* verilator no_inline_task */
    tile_t tile;
    for (int word = 0; word < 48; word++) begin
      tile[32*word +: 32] = random_next(state);
    end
    return tile;
  endfunction

  // PIXELS AND PLANES
  function automatic logic [23:0] pixel(tile_t tile, int index);
    /* verilator no_inline_task */
    return tile[24*index +: 24];
  endfunction

  function automatic tile_t constant_tile(logic [23:0] depth);
    /* verilator no_inline_task */
    tile_t tile;
    for (int p = 0; p < 64; p++) begin
      tile[24*p +: 24] = depth;
    end
    return tile;
  endfunction

  function automatic longint plane_sum(longint base0, longint gx, longint gy, int x, int y);
    /* verilator no_inline_task */
    return base0 + x * gx + y * gy;
  endfunction

  function automatic longint field_signed(logic [29:0] value, int bits);
    /* verilator no_inline_task */
    longint result;
    result = longint'(value) & ((64'sd1 <<< bits) - 1);
    if (value[bits-1]) begin
      result = result - (64'sd1 <<< bits);
    end
    return result;
  endfunction

  // Plane fit exactly as the codec defines it, three passes at most.
  function automatic fit_t fit_tile(tile_t tile, logic [23:0] clear_value, logic enable);
    /* verilator no_inline_task */
    fit_t   result;
    logic [63:0] mask;
    logic [127:0] selectors;
    sector_t sector;
    int     anchor;
    int     x0;
    int     y0;
    longint d0;
    longint gx;
    longint gy;
    longint base0;
    longint sum;

    result.code = CODE_RAW;
    result.sector = '0;
    if (!enable) begin
      return result;
    end

    mask = '0;
    selectors = '0;
    sector = '0;
    for (int k = 0; k < 3; k++) begin
      anchor = 0;
      while (mask[anchor]) begin
        anchor++;
      end
      x0 = anchor % 8;
      y0 = anchor / 8;
      d0 = longint'(pixel(tile, anchor));
      gx = (x0 < 4) ? longint'(pixel(tile, anchor + 4)) - d0 : d0 - longint'(pixel(tile, anchor - 4));
      gy = (y0 < 4) ? longint'(pixel(tile, anchor + 32)) - d0 : d0 - longint'(pixel(tile, anchor - 32));
      base0 = 4 * d0 + 2 - x0 * gx - y0 * gy;

      for (int p = 0; p < 64; p++) begin
        sum = plane_sum(base0, gx, gy, p % 8, p / 8);
        if ((sum >>> 2) == longint'(pixel(tile, p))) begin
          if (!mask[p]) begin
            selectors[2*p +: 2] = 2'(k);
          end
          mask[p] = 1'b1;
        end
      end

      sector[128 + 80*k +: 30] = 30'(base0);
      sector[158 + 80*k +: 25] = 25'(gx);
      sector[183 + 80*k +: 25] = 25'(gy);

      if (&mask) begin
        if (k == 0 && gx == 0 && gy == 0 && d0 == longint'(clear_value)) begin
          result.code = CODE_CLEAR;
          return result;
        end
        sector[127:0] = selectors;
        result.code = 4'(k + 1);
        result.sector = sector;
        return result;
      end
    end
    return result;
  endfunction

  // The decoder output is defined only for selectors that name a plane the code provides.
  function automatic logic sector_decodable(logic [3:0] code, sector_t sector);
    /* verilator no_inline_task */
    for (int p = 0; p < 64; p++) begin
      if (int'(sector[2*p +: 2]) >= int'(code)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic tile_t decode_sector(sector_t sector);
    /* verilator no_inline_task */
    tile_t  tile;
    int     plane;
    longint base0;
    longint gx;
    longint gy;
    longint sum;
    for (int p = 0; p < 64; p++) begin
      plane = int'(sector[2*p +: 2]);
      base0 = field_signed(sector[128 + 80*plane +: 30], 30);
      gx = field_signed(30'(sector[158 + 80*plane +: 25]), 25);
      gy = field_signed(30'(sector[183 + 80*plane +: 25]), 25);
      sum = plane_sum(base0, gx, gy, p % 8, p / 8);
      tile[24*p +: 24] = 24'(sum >>> 2);
    end
    return tile;
  endfunction

  // TILE GENERATORS
  function automatic tile_t plane_tile(tile_t tile, logic [1:0] residues [16], logic [1:0] which,
                                       longint d0, longint gx, longint gy);
    /* verilator no_inline_task */
    longint sum;
    longint depth;
    int     anchor;
    anchor = -1;
    for (int p = 0; p < 64; p++) begin
      if (residues[(p / 8 % 4) * 4 + p % 4] == which) begin
        if (anchor < 0) begin
          anchor = p;
        end
        sum = 4 * d0 + (p % 8 - anchor % 8) * gx + (p / 8 - anchor / 8) * gy + 2;
        depth = sum >>> 2;
        if (depth < 0) begin
          depth = 0;
        end
        if (depth > 24'hFFFFFF) begin
          depth = 24'hFFFFFF;
        end
        tile[24*p +: 24] = 24'(depth);
      end
    end
    return tile;
  endfunction

  // Planes are laid on classes of (x mod 4, y mod 4), which the four-pixel spans never leave, so
  // each later anchor still sees its own plane.
  function automatic tile_t smooth_tile(inout logic [63:0] state, input int planes, input logic steep);
    /* verilator no_inline_task */
    tile_t tile;
    logic [1:0] residues [16];
    longint d0;
    longint gx;
    longint gy;
    int limit;
    tile = '0;
    for (int r = 0; r < 16; r++) begin
      residues[r] = (r == 0 || planes == 1) ? 2'd0 : 2'(1 + random_below(state, planes - 1));
    end
    limit = steep ? (1 << 21) : (1 << 12);
    for (int k = 0; k < planes; k++) begin
      d0 = longint'(random_below(state, 1 << 23)) + (1 << 22);
      gx = longint'(random_below(state, 2 * limit)) - limit;
      gy = longint'(random_below(state, 2 * limit)) - limit;
      tile = plane_tile(tile, residues, 2'(k), d0, gx, gy);
    end
    return tile;
  endfunction

  // Smooth tiles can clamp at the ends of the depth range and need more planes, so a tile is drawn
  // again until the fit gives the code asked for. Found is 0 when 64 draws miss.
  function automatic tile_t coded_tile(inout logic [63:0] state, input logic [3:0] code, input logic [23:0] clear_value,
                                       input logic enable, output bit found);
    /* verilator no_inline_task */
    tile_t tile;
    fit_t  fit;
    tile = '0;
    found = 1'b0;
    for (int attempt = 0; attempt < 64; attempt++) begin
      if (code == CODE_RAW) begin
        tile = random_bits(state);
      end else begin
        tile = smooth_tile(state, int'(code), random_below(state, 4) == 0);
      end
      fit = fit_tile(tile, clear_value, enable);
      if (fit.code == code) begin
        found = 1'b1;
        return tile;
      end
    end
    return tile;
  endfunction

  // One plane, flat or sloped, with one to three pixels moved off it
  function automatic tile_t blemished_tile(inout logic [63:0] state, input logic [23:0] clear_value, input logic enable,
                                           output bit found);
    /* verilator no_inline_task */
    tile_t       tile;
    logic [63:0] moved;
    int          count;
    int          place;
    found = 1'b1;
    if (random_below(state, 2) == 0) begin
      tile = constant_tile(24'(random_below(state, 1 << 23) + (1 << 22)));
    end else begin
      tile = coded_tile(state, 4'h1, clear_value, enable, found);
    end
    moved = '0;
    count = 1 + random_below(state, 3);
    for (int index = 0; index < count; index++) begin
      do begin
        place = random_below(state, 64);
      end while (moved[place]);
      moved[place] = 1'b1;
      tile[24*place +: 24] = pixel(tile, place) + 24'(1 + random_below(state, 24'hFFFFFE));
    end
    return tile;
  endfunction

  // Kinds of a stream: R raw, 1 to 3 planes, N nearly constant, A any of these
  function automatic tile_t stream_tile(inout logic [63:0] state, input byte kind, input logic [23:0] clear_value,
                                        input logic enable, output bit found);
    /* verilator no_inline_task */
    string letters;
    byte   pick;
    letters = "R123N";
    pick = (kind == "A") ? letters.getc(random_below(state, 5)) : kind;
    case (pick)
      "1", "2", "3": return coded_tile(state, 4'(pick - "0"), clear_value, enable, found);
      "N": return blemished_tile(state, clear_value, enable, found);
      default: return coded_tile(state, CODE_RAW, clear_value, enable, found);
    endcase
  endfunction

endpackage
