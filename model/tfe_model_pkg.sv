// ============================================================================
// tfe_model_pkg.sv  Reference model of the tile front end
// ============================================================================

package tfe_model_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0]  RING_NODE          = 8'h54;
  localparam logic [31:0] DESIGN_ID          = 32'h7FE0_0100;

  localparam logic [7:0]  REG_ID             = 8'h00;
  localparam logic [7:0]  REG_CONTROL        = 8'h04;
  localparam logic [7:0]  REG_STATUS         = 8'h08;
  localparam logic [7:0]  REG_IRQ_ENABLE     = 8'h0C;
  localparam logic [7:0]  REG_LIST_ADDR_LO   = 8'h10;
  localparam logic [7:0]  REG_LIST_ADDR_HI   = 8'h14;
  localparam logic [7:0]  REG_TABLE_ADDR_LO  = 8'h18;
  localparam logic [7:0]  REG_TABLE_ADDR_HI  = 8'h1C;
  localparam logic [7:0]  REG_TABLE_FIRST    = 8'h20;
  localparam logic [7:0]  REG_TABLE_COUNT    = 8'h24;
  localparam logic [7:0]  REG_TABLE_OFFSET   = 8'h28;
  localparam logic [7:0]  REG_PAYLOAD_LO     = 8'h2C;
  localparam logic [7:0]  REG_PAYLOAD_HI     = 8'h30;
  localparam logic [7:0]  REG_CANVAS_LO      = 8'h34;
  localparam logic [7:0]  REG_CANVAS_HI      = 8'h38;
  localparam logic [7:0]  REG_CANVAS_PITCH   = 8'h3C;
  localparam logic [7:0]  REG_TILE_SIZE      = 8'h40;
  localparam logic [7:0]  REG_CANVAS_COLUMNS = 8'h44;
  localparam logic [7:0]  REG_DONE_COUNT     = 8'h48;
  localparam logic [7:0]  REG_TILE_COUNT     = 8'h4C;

  localparam int STATUS_VIEWPORT_BUSY  = 0;
  localparam int STATUS_TABLE_BUSY     = 1;
  localparam int STATUS_CANVAS_COMPLETE = 2;
  localparam int STATUS_TABLE_DONE     = 3;
  localparam int STATUS_ABORTED        = 4;
  localparam int STATUS_READ_ERROR     = 5;
  localparam int STATUS_WRITE_ERROR    = 6;
  localparam int STATUS_START_REFUSED  = 7;

  localparam logic [31:0] STATUS_STICKY = 32'h0000_00F0;

  // Writable bits of each register, zero for read-only and unmapped offsets
  function automatic logic [31:0] register_mask(logic [7:0] offset);
    case ({offset[7:2], 2'b00})
      REG_IRQ_ENABLE:     return 32'h0000_00FC;
      REG_LIST_ADDR_LO:   return 32'hFFFF_FFF0;
      REG_LIST_ADDR_HI:   return 32'h0000_00FF;
      REG_TABLE_ADDR_LO:  return 32'hFFFF_FFF0;
      REG_TABLE_ADDR_HI:  return 32'h0000_00FF;
      REG_TABLE_FIRST:    return 32'h0000_03FF;
      REG_TABLE_COUNT:    return 32'h0000_07FF;
      REG_TABLE_OFFSET:   return 32'hFFFF_FFFF;
      REG_PAYLOAD_LO:     return 32'hFFFF_FFFF;
      REG_PAYLOAD_HI:     return 32'h0000_00FF;
      REG_CANVAS_LO:      return 32'hFFFF_FFF0;
      REG_CANVAS_HI:      return 32'h0000_00FF;
      REG_CANVAS_PITCH:   return 32'h00FF_FFF0;
      REG_TILE_SIZE:      return 32'h0FFF_FFF0;
      REG_CANVAS_COLUMNS: return 32'h0000_07FF;
      default:            return 32'h0000_0000;
    endcase
  endfunction

  // Registers whose read value the model knows exactly at issue time
  function automatic bit register_static(logic [7:0] offset);
    logic [7:0] word;
    word = {offset[7:2], 2'b00};
    return !(word == REG_STATUS || word == REG_DONE_COUNT || word == REG_TILE_COUNT);
  endfunction

  // ==========================================================================
  // Data functions
  // ==========================================================================

  // Background contents of memory, one byte per address
  function automatic logic [7:0] memory_byte(logic [39:0] address);
    logic [31:0] x;
    x = address[31:0] ^ {address[39:32], address[39:32], 16'h5A3C};
    x = x * 32'h9E37_79B1;
    x = x ^ (x >> 15);
    x = x * 32'h85EB_CA77;
    x = x ^ (x >> 13);
    return x[7:0];
  endfunction

  function automatic logic [31:0] signature_step(logic [31:0] signature, logic [7:0] value);
    return (signature ^ {24'h0, value}) * 32'h0100_0193;
  endfunction

  // A decode pipe's tile signature starts from its token
  function automatic logic [31:0] signature_start(logic [7:0] anchor, logic [7:0] row,
                                                  logic [7:0] column, logic cdf_reset);
    logic [31:0] signature;
    signature = 32'h811C_9DC5;
    signature = signature_step(signature, anchor);
    signature = signature_step(signature, row);
    signature = signature_step(signature, column);
    signature = signature_step(signature, {7'h0, cdf_reset});
    return signature;
  endfunction

  // Decoded pixel byte of a tile, raster index within the tile
  function automatic logic [7:0] pixel_byte(logic [31:0] signature, int index);
    logic [31:0] x;
    x = signature ^ (index * 32'h2545_F491);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    return x[15:8];
  endfunction

  function automatic logic [31:0] token_key(logic [7:0] anchor, logic [7:0] row,
                                            logic [7:0] column, logic cdf_reset);
    return {7'h0, cdf_reset, anchor, row, column};
  endfunction

  // ==========================================================================
  // Sparse memory
  // ==========================================================================

  class tfe_memory;
    logic [127:0] beats [logic [35:0]];

    function logic [127:0] background_beat(logic [35:0] beat_address);
      logic [127:0] data;
      for (int lane = 0; lane < 16; lane++)
        data[lane*8 +: 8] = memory_byte({beat_address, lane[3:0]});
      return data;
    endfunction

    function logic [127:0] read_beat(logic [35:0] beat_address);
      if (beats.exists(beat_address))
        return beats[beat_address];
      return background_beat(beat_address);
    endfunction

    function void write_beat(logic [35:0] beat_address, logic [127:0] data);
      beats[beat_address] = data;
    endfunction

    function logic [7:0] read_byte(logic [39:0] address);
      logic [127:0] data;
      if (!beats.exists(address[39:4]))
        return memory_byte(address);
      data = beats[address[39:4]];
      return data[address[3:0]*8 +: 8];
    endfunction

    function void write_word(logic [39:0] address, logic [31:0] value);
      logic [127:0] data;
      data = read_beat(address[39:4]);
      data[address[3:2]*32 +: 32] = value;
      beats[address[39:4]] = data;
    endfunction

    function void clear();
      beats.delete();
    endfunction
  endclass

  // ==========================================================================
  // Tile of a viewport
  // ==========================================================================

  class tfe_tile;
    int          number;
    logic [9:0]  index;
    logic [7:0]  anchor;
    logic [7:0]  row;
    logic [7:0]  column;
    logic        cdf_reset;
    int          size;
    logic [39:0] payload_address;
    logic [39:0] origin;
    logic [31:0] signature;

    function logic [63:0] encode();
      logic [63:0] raw;
      raw = '0;
      raw[9:0]   = index;
      raw[23:16] = anchor;
      raw[31:24] = row;
      raw[39:32] = column;
      raw[40]    = cdf_reset;
      raw[63:48] = 16'(size - 1);
      return raw;
    endfunction

    function void decode(logic [63:0] raw);
      index     = raw[9:0];
      anchor    = raw[23:16];
      row       = raw[31:24];
      column    = raw[39:32];
      cdf_reset = raw[40];
      size      = int'(raw[63:48]) + 1;
    endfunction

    function logic [31:0] key();
      return token_key(anchor, row, column, cdf_reset);
    endfunction

    // Beats that hold the payload, which may wrap past the top of the address space
    function int beats();
      return (int'(payload_address[3:0]) + size - 1) / 16 + 1;
    endfunction
  endclass

  // ==========================================================================
  // Viewport: captured configuration, parsed list, canvas contents
  // ==========================================================================

  class tfe_viewport;
    int          identifier;
    logic [39:0] list_address;
    logic [39:0] payload_base;
    logic [39:0] canvas_base;
    int          canvas_pitch;
    int          tile_width;
    int          tile_height;
    int          canvas_columns;
    int          tile_count;
    tfe_tile     tiles[$];
    int          by_token[logic [31:0]];

    // Checking state kept beside the expectation
    int          canvas_writes[logic [35:0]];
    bit          dispatched[int];
    int          last_pixel_index[int];
    int          list_reads         = 0;
    bit          header_seen        = 0;
    longint      read_beats_base    = 0;
    realtime     complete_time      = 0;
    int          beats_acknowledged[int];
    int          tiles_acknowledged = 0;
    int          beats_written      = 0;
    bit          aborted            = 0;
    bit          closed             = 0;

    function int beats_per_tile();
      return tile_width * tile_height / 16;
    endfunction

    function int pixel_beats_per_tile();
      return tile_width * tile_height / 8;
    endfunction

    function int canvas_beats();
      return beats_per_tile() * tile_count;
    endfunction

    function logic [39:0] tile_origin(int number);
      longint row;
      longint column;
      row    = number / canvas_columns;
      column = number % canvas_columns;
      return canvas_base + 40'(row * tile_height * canvas_pitch + column * tile_width);
    endfunction

    // Canvas span, first byte to one past the last
    function logic [39:0] canvas_end();
      longint rows;
      rows = (tile_count + canvas_columns - 1) / canvas_columns;
      return canvas_base + 40'(rows * tile_height * canvas_pitch);
    endfunction

    function bit in_canvas(logic [39:0] address);
      return address >= canvas_base && address < canvas_end();
    endfunction

    // Where a canvas beat lands: tile number and byte index in the tile
    function bit locate(logic [39:0] address, output int number, output int pixel_index);
      longint offset;
      longint canvas_y;
      longint canvas_x;
      longint slot_row;
      longint slot_column;
      longint y;
      longint x;
      number = -1;
      pixel_index = -1;
      if (!in_canvas(address) || address[3:0] != 4'h0)
        return 0;
      offset      = longint'(address - canvas_base);
      canvas_y    = offset / canvas_pitch;
      canvas_x    = offset % canvas_pitch;
      slot_row    = canvas_y / tile_height;
      y           = canvas_y % tile_height;
      slot_column = canvas_x / tile_width;
      x           = canvas_x % tile_width;
      if (slot_column >= canvas_columns)
        return 0;
      number = int'(slot_row * canvas_columns + slot_column);
      if (number >= tile_count)
        return 0;
      pixel_index = int'(y * tile_width + x);
      return 1;
    endfunction

    function logic [127:0] expected_beat(int number, int pixel_index);
      logic [127:0] data;
      for (int lane = 0; lane < 16; lane++)
        data[lane*8 +: 8] = pixel_byte(tiles[number].signature, pixel_index + lane);
      return data;
    endfunction

    function logic [63:0] expected_pixels(logic [31:0] signature, int beat);
      logic [63:0] data;
      for (int lane = 0; lane < 8; lane++)
        data[lane*8 +: 8] = pixel_byte(signature, beat * 8 + lane);
      return data;
    endfunction

    function int lookup_token(logic [31:0] key);
      if (!by_token.exists(key))
        return -1;
      return by_token[key];
    endfunction

    function bit complete();
      return tiles_acknowledged == tile_count;
    endfunction

    // Beats a viewport reads: the list, then exactly the beats of each payload
    function longint read_beats();
      longint beats;
      beats = 1 + (tile_count + 1) / 2;
      foreach (tiles[n])
        beats += tiles[n].beats();
      return beats;
    endfunction
  endclass

  // ==========================================================================
  // Block model: registers, offset table, viewports
  // ==========================================================================

  class tfe_model;
    tfe_memory   memory;
    logic [31:0] registers[64];
    logic [31:0] offsets[1024];
    int          viewports_started;

    function new();
      memory = new();
      reset_registers();
      viewports_started = 0;
    endfunction

    // Ring reset returns every register to zero
    function void reset_registers();
      foreach (registers[i])
        registers[i] = '0;
    endfunction

    function void register_write(logic [7:0] offset, logic [31:0] data);
      registers[offset[7:2]] = data & register_mask(offset);
    endfunction

    // Read value of a register that the model knows at issue time
    function logic [31:0] register_read(logic [7:0] offset);
      logic [7:0] word;
      word = {offset[7:2], 2'b00};
      if (word == REG_ID)
        return DESIGN_ID;
      return registers[offset[7:2]] & register_mask(offset);
    endfunction

    function logic [39:0] address_pair(logic [7:0] low, logic [7:0] high);
      return {registers[high[7:2]][7:0], registers[low[7:2]]};
    endfunction

    // Table load from the current registers and memory
    function void load_table();
      logic [39:0] table_address;
      int          first;
      int          count;
      logic [31:0] offset;
      logic [31:0] word;
      table_address = address_pair(REG_TABLE_ADDR_LO, REG_TABLE_ADDR_HI);
      first         = int'(registers[REG_TABLE_FIRST[7:2]][9:0]);
      count         = int'(registers[REG_TABLE_COUNT[7:2]][10:0]);
      offset        = registers[REG_TABLE_OFFSET[7:2]];
      for (int i = 0; i < count; i++) begin
        word = {memory.read_byte(table_address + 40'(4*i + 3)),
                memory.read_byte(table_address + 40'(4*i + 2)),
                memory.read_byte(table_address + 40'(4*i + 1)),
                memory.read_byte(table_address + 40'(4*i))};
        if (first + i < 1024)
          offsets[first + i] = offset;
        offset = offset + {15'h0, word[16:0]};
      end
    endfunction

    // Viewport start: capture configuration, parse the list
    function tfe_viewport start_viewport();
      tfe_viewport viewport;
      logic [127:0] beat;
      logic [63:0]  raw;
      tfe_tile      tile;
      viewport = new();
      viewport.identifier     = viewports_started;
      viewports_started++;
      viewport.list_address   = address_pair(REG_LIST_ADDR_LO, REG_LIST_ADDR_HI);
      viewport.payload_base   = address_pair(REG_PAYLOAD_LO, REG_PAYLOAD_HI);
      viewport.canvas_base    = address_pair(REG_CANVAS_LO, REG_CANVAS_HI);
      viewport.canvas_pitch   = int'(registers[REG_CANVAS_PITCH[7:2]][23:0]);
      viewport.tile_width     = int'(registers[REG_TILE_SIZE[7:2]][15:0]);
      viewport.tile_height    = int'(registers[REG_TILE_SIZE[7:2]][27:16]);
      viewport.canvas_columns = int'(registers[REG_CANVAS_COLUMNS[7:2]][10:0]);
      beat = memory.read_beat(viewport.list_address[39:4]);
      viewport.tile_count     = int'(beat[10:0]);
      viewport.read_beats_base = -1;
      for (int n = 0; n < viewport.tile_count; n++) begin
        beat = memory.read_beat(viewport.list_address[39:4] + 36'(1 + n / 2));
        raw  = beat[(n % 2) * 64 +: 64];
        tile = new();
        tile.decode(raw);
        tile.number          = n;
        tile.payload_address = viewport.payload_base + {8'h0, offsets[tile.index]};
        tile.origin          = viewport.tile_origin(n);
        tile.signature       = signature_start(tile.anchor, tile.row, tile.column, tile.cdf_reset);
        for (int i = 0; i < tile.size; i++)
          tile.signature = signature_step(tile.signature, memory.read_byte(tile.payload_address + 40'(i)));
        viewport.by_token[tile.key()] = n;
        viewport.tiles.push_back(tile);
      end
      return viewport;
    endfunction

    // Payload byte of a tile as the pipe must receive it
    function logic [7:0] payload_byte(tfe_tile tile, int position);
      return memory.read_byte(tile.payload_address + 40'(position));
    endfunction

    // Memory images the bench places
    function void place_list(logic [39:0] list_address, tfe_tile tiles[$]);
      logic [127:0] beat;
      beat = '0;
      beat[10:0] = 11'(tiles.size());
      memory.write_beat(list_address[39:4], beat);
      for (int n = 0; n < tiles.size(); n += 2) begin
        beat = '0;
        beat[63:0] = tiles[n].encode();
        if (n + 1 < tiles.size())
          beat[127:64] = tiles[n + 1].encode();
        memory.write_beat(list_address[39:4] + 36'(1 + n / 2), beat);
      end
    endfunction

    function void place_table(logic [39:0] table_address, int sizes[$]);
      logic [127:0] beat;
      for (int i = 0; i < sizes.size(); i += 4) begin
        beat = '0;
        for (int k = 0; k < 4 && i + k < sizes.size(); k++)
          beat[k*32 +: 32] = 32'(sizes[i + k]);
        memory.write_beat(table_address[39:4] + 36'(i / 4), beat);
      end
    endfunction
  endclass

endpackage
