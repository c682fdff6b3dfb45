`timescale 1ns/1fs

package ftc_model_pkg;

  // SIZES
  localparam int ENTRIES = 5;
  localparam int BANKS = 6;
  localparam int SLOTS = 15;
  localparam int GROUP_SLOTS = 4;
  localparam int MAX_UPDATES = 2;
  localparam int MIN_RECORD_BYTES = 135;
  localparam int MAX_RECORD_BYTES = 255;
  localparam int WORD_BYTES = 64;
  localparam int MARK_LIMIT = 63;
  localparam int BUFFER_WAITING = 15;

  // REGISTERS
  localparam bit [11:0] ID_OFFSET = 12'h000;
  localparam bit [11:0] CONTROL_OFFSET = 12'h001;
  localparam bit [11:0] SLOT_MAP0_OFFSET = 12'h002;
  localparam bit [11:0] SLOT_MAP1_OFFSET = 12'h003;
  localparam bit [11:0] COMMAND_OFFSET = 12'h004;
  localparam bit [11:0] STATUS_OFFSET = 12'h005;
  localparam bit [11:0] HIT_LO_OFFSET = 12'h008;
  localparam bit [11:0] HIT_HI_OFFSET = 12'h009;
  localparam bit [11:0] LITERAL_LO_OFFSET = 12'h00A;
  localparam bit [11:0] LITERAL_HI_OFFSET = 12'h00B;
  localparam bit [11:0] CONFLICT_LO_OFFSET = 12'h00C;
  localparam bit [11:0] CONFLICT_HI_OFFSET = 12'h00D;
  localparam bit [11:0] DROP_LO_OFFSET = 12'h00E;
  localparam bit [11:0] DROP_HI_OFFSET = 12'h00F;

  localparam bit [31:0] ID_VALUE = 32'h4654_4301;
  localparam bit [31:0] CONTROL_RESET = 32'h0000_003F;
  localparam bit [31:0] SLOT_MAP0_RESET = 32'h00DA_C688;
  localparam bit [31:0] SLOT_MAP1_RESET = 32'h00DB_6DB6;
  localparam bit [31:0] CONTROL_MASK = 32'h0000_003F;
  localparam bit [31:0] SLOT_MAP_MASK = 32'h00FF_FFFF;

  localparam bit [31:0] COMMAND_APPLY = 32'h1;
  localparam bit [31:0] COMMAND_SNAPSHOT = 32'h2;
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_CORE_IN_RESET = 1;
  localparam int STATUS_CORE_RESET_SEEN = 2;

  // TYPES
  typedef bit [2047:0] flit_t;

  typedef struct packed {
    bit [47:0] map;
    bit [5:0] enable;
  } settings_t;

  typedef struct packed {
    bit valid;
    bit write;
    bit done;
    bit [15:0] addr;
    bit [31:0] data;
  } ring_word_t;

  // FLIT FIELDS
  function automatic bit [15:0] flit_header(flit_t flit);
    return flit[15:0];
  endfunction

  function automatic bit [63:0] slot_field(flit_t flit, int slot);
    return flit[8 * (2 + 16 * slot) +: 64];
  endfunction

  function automatic bit [63:0] slot_other(flit_t flit, int slot);
    return flit[8 * (10 + 16 * slot) +: 64];
  endfunction

  // SETTINGS
  function automatic settings_t settings_from_registers(bit [31:0] control, bit [31:0] map0, bit [31:0] map1);
    settings_t settings;
    settings.map = {map1[23:0], map0[23:0]};
    settings.enable = control[5:0];
    return settings;
  endfunction

  function automatic settings_t reset_settings();
    return settings_from_registers(CONTROL_RESET, SLOT_MAP0_RESET, SLOT_MAP1_RESET);
  endfunction

  function automatic string settings_text(settings_t settings);
    return $sformatf("map %012h enable %02h", settings.map, settings.enable);
  endfunction

  // Bank of a slot, or -1 when the slot is not compressed.
  function automatic int slot_bank(settings_t settings, bit [3:0] code);
    int value = int'(settings.map[3 * code +: 3]);
    if (value >= BANKS) return -1;
    if (!settings.enable[value]) return -1;
    return value;
  endfunction

  // Whether the settings can give this tag, whatever the banks hold.
  function automatic bit tag_fits(settings_t settings, bit [63:0] field, bit [7:0] tag);
    int bank = slot_bank(settings, field[3:0]);
    if (bank < 0) return tag == 8'hC0;
    if (tag[7:5] == 3'd7) return !tag[4] && int'(tag[3:0]) == bank;
    return int'(tag[7:5]) == bank;
  endfunction

  // DICTIONARY
  class Dictionary;
    bit [63:0] field[BANKS][ENTRIES];
    bit valid[BANKS][ENTRIES];
    int pointer[BANKS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int b = 0; b < BANKS; b++) begin
        pointer[b] = 0;
        for (int e = 0; e < ENTRIES; e++) begin
          field[b][e] = '0;
          valid[b][e] = 1'b0;
        end
      end
    endfunction

    function void copy_from(Dictionary other);
      for (int b = 0; b < BANKS; b++) begin
        pointer[b] = other.pointer[b];
        for (int e = 0; e < ENTRIES; e++) begin
          field[b][e] = other.field[b][e];
          valid[b][e] = other.valid[b][e];
        end
      end
    endfunction

    function int find(int bank, bit [63:0] value);
      for (int e = 0; e < ENTRIES; e++)
        if (valid[bank][e] && field[bank][e] == value) return e;
      return -1;
    endfunction
  endclass

  // ENCODER
  class Encoding;
    bit [7:0] bytes[$];
    bit [7:0] tag[SLOTS];
    int hits;
    int literals;
    int conflicts;
  endclass

  // One slot after another in slot order, with the update counts cleared at
  // the start of every group.
  function automatic Encoding encode_flit(flit_t flit, settings_t settings, Dictionary dictionary);
    Encoding result = new();
    int updates[BANKS];
    for (int s = 0; s < SLOTS; s++) begin
      bit [63:0] field = slot_field(flit, s);
      bit [63:0] other = slot_other(flit, s);
      int bank = slot_bank(settings, field[3:0]);
      bit [7:0] tag;
      bit hit = 1'b0;

      if (s % GROUP_SLOTS == 0)
        for (int b = 0; b < BANKS; b++) updates[b] = 0;

      if (bank < 0) begin
        tag = 8'hC0;
      end else begin
        int entry = dictionary.find(bank, field);
        if (entry >= 0) begin
          tag = {3'(bank), 1'b1, 4'(entry)};
          hit = 1'b1;
        end else if (updates[bank] == MAX_UPDATES) begin
          tag = {3'd7, 1'b0, 4'(bank)};
          result.conflicts++;
        end else begin
          entry = dictionary.pointer[bank];
          dictionary.field[bank][entry] = field;
          dictionary.valid[bank][entry] = 1'b1;
          dictionary.pointer[bank] = (entry + 1) % ENTRIES;
          updates[bank]++;
          tag = {3'(bank), 1'b0, 4'(entry)};
        end
      end

      result.tag[s] = tag;
      result.bytes.push_back(tag);
      if (hit) begin
        result.hits++;
      end else begin
        result.literals++;
        for (int i = 0; i < 8; i++) result.bytes.push_back(field[8 * i +: 8]);
      end
      for (int i = 0; i < 8; i++) result.bytes.push_back(other[8 * i +: 8]);
    end
    return result;
  endfunction

  // WORD PACKING
  class TraceRecord;
    bit [511:0] data[$];
    bit [31:0] side[$];
  endclass

  function automatic TraceRecord pack_record(Encoding encoding, bit [15:0] header, bit cleared, int dropped);
    TraceRecord record = new();
    int length = encoding.bytes.size();
    int words = (length + WORD_BYTES - 1) / WORD_BYTES;
    int mark = dropped > MARK_LIMIT ? MARK_LIMIT : dropped;
    for (int w = 0; w < words; w++) begin
      bit [511:0] data = '0;
      bit [31:0] side = '0;
      int count = length - WORD_BYTES * w;
      if (count > WORD_BYTES) count = WORD_BYTES;
      for (int i = 0; i < count; i++) data[8 * i +: 8] = encoding.bytes[WORD_BYTES * w + i];
      side[31:16] = header;
      side[15] = (w == 0);
      side[14:8] = 7'(count);
      if (w == words - 1) begin
        side[7] = 1'b1;
        side[6] = cleared;
        side[5:0] = 6'(mark);
      end
      record.data.push_back(data);
      record.side.push_back(side);
    end
    return record;
  endfunction

  // DECODER
  // Rebuilds every slot from the tags alone, with banks of its own.
  class Decoder;
    bit [63:0] field[BANKS][ENTRIES];
    bit valid[BANKS][ENTRIES];
    bit [63:0] decoded_field[SLOTS];
    bit [63:0] decoded_other[SLOTS];
    string error;

    function new();
      clear();
    endfunction

    function void clear();
      for (int b = 0; b < BANKS; b++)
        for (int e = 0; e < ENTRIES; e++) begin
          field[b][e] = '0;
          valid[b][e] = 1'b0;
        end
    endfunction

    function bit take(bit [7:0] bytes[$], ref int position, output bit [63:0] value);
      value = '0;
      if (position + 8 > bytes.size()) return 1'b0;
      for (int i = 0; i < 8; i++) value[8 * i +: 8] = bytes[position + i];
      position += 8;
      return 1'b1;
    endfunction

    function bit decode(bit [7:0] bytes[$]);
      int position = 0;
      error = "";
      for (int s = 0; s < SLOTS; s++) begin
        bit [7:0] tag;
        int kind;
        int index;
        bit [63:0] value;

        if (position >= bytes.size()) begin
          error = $sformatf("record ends before slot %0d", s);
          return 1'b0;
        end
        tag = bytes[position];
        position++;
        kind = int'(tag[7:5]);
        index = int'(tag[3:0]);

        if (tag[4]) begin
          if (kind >= BANKS) begin
            error = $sformatf("slot %0d tag %02h is a hit of type %0d", s, tag, kind);
            return 1'b0;
          end
          if (index >= ENTRIES || !valid[kind][index]) begin
            error = $sformatf("slot %0d tag %02h hits an entry that no earlier tag wrote", s, tag);
            return 1'b0;
          end
          decoded_field[s] = field[kind][index];
        end else begin
          if (!take(bytes, position, value)) begin
            error = $sformatf("record ends inside the literal of slot %0d", s);
            return 1'b0;
          end
          if (kind < BANKS) begin
            if (index >= ENTRIES) begin
              error = $sformatf("slot %0d tag %02h names entry %0d", s, tag, index);
              return 1'b0;
            end
            field[kind][index] = value;
            valid[kind][index] = 1'b1;
          end else if (kind == 6 && index != 0) begin
            error = $sformatf("slot %0d tag %02h: type 6 with entry bits set", s, tag);
            return 1'b0;
          end else if (kind == 7 && index >= BANKS) begin
            error = $sformatf("slot %0d tag %02h: type 7 names bank %0d", s, tag, index);
            return 1'b0;
          end
          decoded_field[s] = value;
        end

        if (!take(bytes, position, value)) begin
          error = $sformatf("record ends inside the other bytes of slot %0d", s);
          return 1'b0;
        end
        decoded_other[s] = value;
      end
      if (position != bytes.size()) begin
        error = $sformatf("record has %0d bytes after slot 14", bytes.size() - position);
        return 1'b0;
      end
      return 1'b1;
    endfunction
  endclass

endpackage
