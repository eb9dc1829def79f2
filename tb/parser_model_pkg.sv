package parser_model_pkg;

  localparam logic [2:0] MODEL_DONE = 3'd0;
  localparam logic [2:0] MODEL_MISS = 3'd1;
  localparam logic [2:0] MODEL_DEPTH = 3'd2;
  localparam logic [2:0] MODEL_TRUNCATED = 3'd3;

  typedef struct packed {
    logic [511:0] vector;
    logic [63:0] meta;
  } parser_result_t;

  // byte k of the packet is data[8k+7:8k]; beats counts every beat received
  typedef struct {
    bit [1023:0] data;
    int beats;
    bit [13:0] length;
    bit [5:0] tenant;
    bit [1:0] port;
    bit [4:0] sequence_number;
  } parser_packet_t;

  typedef struct {
    int offset;
    bit [7:0] state;
    int key_offset;
    int key_width;
    int rule;
    int extract;
    bit last_header;
    int step;
    bit [511:0] vector;
    bit slice;
    bit [7:0] base;
    bit [3:0] size;
    bit [3:0] seed;
    int depth;
    int slice_first;
    int slice_last;
  } parser_walk_t;

  class parser_tables;
    int extractors;
    bit [63:0] tenant[64];
    bit [63:0] bank[4][256];
    bit [31:0] length_rule[16];
    bit [5:0] width[8];
    bit [127:0] extract[256];

    function new(int extractors = 8);
      this.extractors = extractors;
      foreach (tenant[t]) tenant[t] = '0;
      foreach (bank[b, x]) bank[b][x] = '0;
      foreach (length_rule[r]) length_rule[r] = '0;
      foreach (width[c]) width[c] = '0;
      foreach (extract[x]) extract[x] = '0;
    endfunction

    function parser_tables copy();
      parser_tables other = new(extractors);
      other.tenant = tenant;
      other.bank = bank;
      other.length_rule = length_rule;
      other.width = width;
      other.extract = extract;
      return other;
    endfunction

    // registers cleared by reset; the tables keep their contents
    function void reset_registers();
      foreach (length_rule[r]) length_rule[r] = '0;
      foreach (width[c]) width[c] = '0;
    endfunction

    function int field_width(int code);
      int value;
      if (code == 0) return 0;
      value = width[code];
      return value > 32 ? 32 : value;
    endfunction
  endclass

  // entry formats

  // hash

  // packet data

  // parse

  class parser_format;

    static function automatic bit [63:0] tenant_entry(int base, int size, int seed, int state,
                                                      int key_offset, int key_width, int rule,
                                                      int extract, int depth, int slice_first,
                                                      int slice_last, bit last_header);
      bit [63:0] entry;
      entry[7:0] = base[7:0];
      entry[11:8] = size[3:0];
      entry[15:12] = seed[3:0];
      entry[23:16] = state[7:0];
      entry[32:24] = key_offset[8:0];
      entry[37:33] = key_width[4:0];
      entry[41:38] = rule[3:0];
      entry[49:42] = extract[7:0];
      entry[54:50] = depth[4:0];
      entry[58:55] = slice_first[3:0];
      entry[62:59] = slice_last[3:0];
      entry[63] = last_header;
      return entry;
    endfunction

    static function automatic bit [63:0] transition_entry(int tag_state, int tag_key, int next_state,
                                                          int key_offset, int key_width, int rule,
                                                          int extract, bit last_header);
      bit [63:0] entry;
      entry = '0;
      entry[0] = 1'b1;
      entry[8:1] = tag_state[7:0];
      entry[24:9] = tag_key[15:0];
      entry[32:25] = next_state[7:0];
      entry[41:33] = key_offset[8:0];
      entry[46:42] = key_width[4:0];
      entry[50:47] = rule[3:0];
      entry[58:51] = extract[7:0];
      entry[59] = last_header;
      return entry;
    endfunction

    static function automatic bit [31:0] length_rule_word(int field_offset, int field_width, int shift, int add);
      bit [31:0] word;
      word = '0;
      word[8:0] = field_offset[8:0];
      word[12:9] = field_width[3:0];
      word[14:13] = shift[1:0];
      word[22:15] = add[7:0];
      return word;
    endfunction

    // offsets and codes beyond the extractor count are left out
    static function automatic bit [127:0] extract_instruction(int first, int offsets[$], int codes[$], int extractors);
      bit [127:0] word;
      word = '0;
      word[3:0] = first[3:0];
      for (int j = 0; j < extractors && j < offsets.size(); j++) begin
        word[4 + 12 * j +: 9] = offsets[j][8:0];
        word[4 + 12 * j + 9 +: 3] = codes[j][2:0];
      end
      return word;
    endfunction

    static function automatic bit [7:0] rotate_left(bit [7:0] value, int amount);
      bit [15:0] doubled;
      doubled = {value, value} << amount;
      return doubled[15:8];
    endfunction

    static function automatic bit [7:0] transition_index(bit [7:0] base, bit [3:0] size, bit [3:0] seed,
                                                         bit [7:0] state, bit [15:0] key);
      bit [7:0] mixed;
      bit [7:0] hash;
      bit [8:0] mask;
      int bits;
      mixed = seed[3] ? {state[3:0], state[7:4]} : state;
      hash = key[7:0] ^ rotate_left(key[15:8], seed[2:0]) ^ mixed;
      bits = size > 8 ? 8 : size;
      mask = (9'd1 << bits) - 9'd1;
      return base + (hash & mask[7:0]);
    endfunction

    static function automatic int visible_length(parser_packet_t packet);
      int length;
      length = packet.length;
      if (length > 128) length = 128;
      if (packet.beats < 2 && length > 64 * packet.beats) length = 64 * packet.beats;
      return length;
    endfunction

    static function automatic bit [1023:0] visible_data(parser_packet_t packet);
      bit [1023:0] data;
      int length;
      data = packet.data;
      length = visible_length(packet);
      for (int k = length; k < 128; k++) data[8 * k +: 8] = 8'h00;
      return data;
    endfunction

    // bit p in network order is bit 7 - p mod 8 of byte p / 8
    static function automatic bit [31:0] packet_field(bit [1023:0] data, int offset, int width);
      bit [31:0] value;
      int position;
      value = '0;
      for (int i = 0; i < width; i++) begin
        position = offset + i;
        value = value << 1;
        if (position < 1024) value[0] = data[8 * (position / 8) + 7 - position % 8];
      end
      return value;
    endfunction

    static function automatic parser_walk_t start_walk(bit [63:0] entry);
      parser_walk_t walk;
      walk.offset = 0;
      walk.base = entry[7:0];
      walk.size = entry[11:8];
      walk.seed = entry[15:12];
      walk.state = entry[23:16];
      walk.key_offset = entry[32:24];
      walk.key_width = entry[37:33] > 16 ? 16 : entry[37:33];
      walk.rule = entry[41:38];
      walk.extract = entry[49:42];
      walk.depth = entry[54:50];
      walk.slice_first = entry[58:55];
      walk.slice_last = entry[62:59];
      walk.last_header = entry[63];
      walk.step = 1;
      walk.vector = '0;
      walk.slice = 1'b0;
      return walk;
    endfunction

    static function automatic int rule_width(bit [31:0] rule);
      return rule[12:9] > 8 ? 8 : rule[12:9];
    endfunction

    static function automatic bit [7:0] walk_index(parser_walk_t walk, bit [1023:0] data);
      bit [15:0] key;
      key = packet_field(data, 8 * walk.offset + walk.key_offset, walk.key_width);
      return transition_index(walk.base, walk.size, walk.seed, walk.state, key);
    endfunction

    static function automatic parser_result_t walk_result(parser_packet_t packet, parser_walk_t walk, logic [2:0] status);
      parser_result_t result;
      result.vector = walk.vector;
      result.meta = '0;
      result.meta[5:0] = packet.tenant;
      result.meta[7:6] = packet.port;
      result.meta[12:8] = packet.sequence_number;
      result.meta[15:13] = status;
      result.meta[16] = walk.slice;
      result.meta[21:17] = walk.step[4:0];
      result.meta[29:22] = walk.state;
      result.meta[37:30] = walk.offset[7:0];
      result.meta[51:38] = packet.length;
      return result;
    endfunction

    // two versions give a step the same outcome when everything the step reads is equal
    static function automatic bit same_reads(parser_tables first, parser_tables second, parser_walk_t walk, bit [7:0] index);
      if (first.extract[walk.extract] != second.extract[walk.extract]) return 1'b0;
      if (first.length_rule[walk.rule] != second.length_rule[walk.rule]) return 1'b0;
      if (first.width != second.width) return 1'b0;
      for (int way = 0; way < 4; way++)
        if (first.bank[way][index] != second.bank[way][index]) return 1'b0;
      return 1'b1;
    endfunction

    static function automatic void add_result(ref parser_result_t results[$], input parser_result_t result);
      foreach (results[i]) if (results[i] == result) return;
      results.push_back(result);
    endfunction
  endclass

  function automatic bit [63:0] tenant_entry(int base, int size, int seed, int state,
                                             int key_offset, int key_width, int rule,
                                             int extract, int depth, int slice_first,
                                             int slice_last, bit last_header);
    return parser_format::tenant_entry(base, size, seed, state, key_offset, key_width, rule, extract, depth, slice_first, slice_last, last_header);
  endfunction

  function automatic bit [63:0] transition_entry(int tag_state, int tag_key, int next_state,
                                                 int key_offset, int key_width, int rule,
                                                 int extract, bit last_header);
    return parser_format::transition_entry(tag_state, tag_key, next_state, key_offset, key_width, rule, extract, last_header);
  endfunction

  function automatic bit [31:0] length_rule_word(int field_offset, int field_width, int shift, int add);
    return parser_format::length_rule_word(field_offset, field_width, shift, add);
  endfunction

  // offsets and codes beyond the extractor count are left out
  function automatic bit [127:0] extract_instruction(int first, int offsets[$], int codes[$], int extractors);
    return parser_format::extract_instruction(first, offsets, codes, extractors);
  endfunction

  function automatic bit [7:0] rotate_left(bit [7:0] value, int amount);
    return parser_format::rotate_left(value, amount);
  endfunction

  function automatic bit [7:0] transition_index(bit [7:0] base, bit [3:0] size, bit [3:0] seed,
                                                bit [7:0] state, bit [15:0] key);
    return parser_format::transition_index(base, size, seed, state, key);
  endfunction

  function automatic int visible_length(parser_packet_t packet);
    return parser_format::visible_length(packet);
  endfunction

  function automatic bit [1023:0] visible_data(parser_packet_t packet);
    return parser_format::visible_data(packet);
  endfunction

  // bit p in network order is bit 7 - p mod 8 of byte p / 8
  function automatic bit [31:0] packet_field(bit [1023:0] data, int offset, int width);
    return parser_format::packet_field(data, offset, width);
  endfunction

  function automatic parser_walk_t start_walk(bit [63:0] entry);
    return parser_format::start_walk(entry);
  endfunction

  function automatic int rule_width(bit [31:0] rule);
    return parser_format::rule_width(rule);
  endfunction

  function automatic bit [7:0] walk_index(parser_walk_t walk, bit [1023:0] data);
    return parser_format::walk_index(walk, data);
  endfunction

  function automatic parser_result_t walk_result(parser_packet_t packet, parser_walk_t walk, logic [2:0] status);
    return parser_format::walk_result(packet, walk, status);
  endfunction

  // two versions give a step the same outcome when everything the step reads is equal
  function automatic bit same_reads(parser_tables first, parser_tables second, parser_walk_t walk, bit [7:0] index);
    return parser_format::same_reads(first, second, walk, index);
  endfunction

  function automatic void add_result(ref parser_result_t results[$], input parser_result_t result);
    parser_format::add_result(results, result);
  endfunction

  class parser_model;

    static function automatic void write_fields(parser_tables tables, bit [1023:0] data, inout parser_walk_t walk);
      bit [127:0] instruction;
      int width;
      int source;
      int container;
      instruction = tables.extract[walk.extract];
      for (int j = 0; j < tables.extractors; j++) begin
        width = tables.field_width(instruction[4 + 12 * j + 9 +: 3]);
        if (width == 0) continue;
        source = 8 * walk.offset + instruction[4 + 12 * j +: 9];
        container = (instruction[3:0] + j) % 16;
        if (container >= walk.slice_first && container <= walk.slice_last)
          walk.vector[32 * container +: 32] = packet_field(data, source, width);
        else
          walk.slice = 1'b1;
      end
    endfunction

    // one step; returns 1 with the status when the parse ends
    static function automatic bit take_step(parser_tables tables, bit [1023:0] data, int visible_bits,
                                            inout parser_walk_t walk, output logic [2:0] status);
      bit [127:0] instruction;
      bit [31:0] rule;
      bit [63:0] entry;
      bit [15:0] key;
      bit [7:0] index;
      bit hit;
      int width;
      int header_bits;
      int field_bits;
      int length;

      status = MODEL_DONE;
      header_bits = 8 * walk.offset;
      instruction = tables.extract[walk.extract];
      rule = tables.length_rule[walk.rule];

      // depth
      if ((walk.depth != 0 && walk.step > walk.depth) || walk.step > 16) begin
        status = MODEL_DEPTH;
        return 1'b1;
      end

      // truncation
      for (int j = 0; j < tables.extractors; j++) begin
        width = tables.field_width(instruction[4 + 12 * j + 9 +: 3]);
        if (width > 0 && header_bits + instruction[4 + 12 * j +: 9] + width > visible_bits) status = MODEL_TRUNCATED;
      end
      if (!walk.last_header) begin
        if (walk.key_width > 0 && header_bits + walk.key_offset + walk.key_width > visible_bits) status = MODEL_TRUNCATED;
        field_bits = rule_width(rule);
        if (field_bits > 0 && header_bits + rule[8:0] + field_bits > visible_bits) status = MODEL_TRUNCATED;
      end
      if (status == MODEL_TRUNCATED) return 1'b1;

      // final header
      if (walk.last_header) begin
        write_fields(tables, data, walk);
        return 1'b1;
      end

      // lookup
      key = packet_field(data, header_bits + walk.key_offset, walk.key_width);
      index = transition_index(walk.base, walk.size, walk.seed, walk.state, key);
      hit = 1'b0;
      entry = '0;
      for (int way = 0; way < 4 && !hit; way++) begin
        entry = tables.bank[way][index];
        hit = entry[0] && entry[8:1] == walk.state && entry[24:9] == key;
      end
      if (!hit) begin
        status = MODEL_MISS;
        return 1'b1;
      end

      write_fields(tables, data, walk);
      length = (packet_field(data, header_bits + rule[8:0], rule_width(rule)) << rule[14:13]) + rule[22:15];
      walk.offset = walk.offset + length > 255 ? 255 : walk.offset + length;
      walk.state = entry[32:25];
      walk.key_offset = entry[41:33];
      walk.key_width = entry[46:42] > 16 ? 16 : entry[46:42];
      walk.rule = entry[50:47];
      walk.extract = entry[58:51];
      walk.last_header = entry[59];
      walk.step = walk.step + 1;
      return 1'b0;
    endfunction

    static function automatic parser_result_t parse(parser_tables tables, parser_packet_t packet);
      parser_walk_t walk;
      bit [1023:0] data;
      logic [2:0] status;
      data = visible_data(packet);
      walk = start_walk(tables.tenant[packet.tenant]);
      while (!take_step(tables, data, 8 * visible_length(packet), walk, status)) begin
      end
      return walk_result(packet, walk, status);
    endfunction

    // every outcome of a packet whose reads may each see any of the given versions, in order:
    // the tenant read first, then one read of banks and instruction per step
    static function automatic void parse_versions(parser_tables versions[$], parser_packet_t packet,
                                                  ref parser_result_t results[$]);
      bit [1023:0] data;
      int visible_bits;
      parser_walk_t walks[$];
      int firsts[$];
      parser_walk_t walk;
      parser_walk_t next;
      int first;
      bit [7:0] index;
      logic [2:0] status;

      data = visible_data(packet);
      visible_bits = 8 * visible_length(packet);
      results.delete();
      for (int u = 0; u < versions.size(); u++) begin
        if (u > 0 && versions[u - 1].tenant[packet.tenant] == versions[u].tenant[packet.tenant]) continue;
        walks.push_back(start_walk(versions[u].tenant[packet.tenant]));
        firsts.push_back(u);
      end

      // a step may take any version from the one of the step before on
      while (walks.size() > 0) begin
        walk = walks.pop_back();
        first = firsts.pop_back();
        index = walk_index(walk, data);
        for (int u = first; u < versions.size(); u++) begin
          if (u > first && same_reads(versions[u - 1], versions[u], walk, index)) continue;
          next = walk;
          if (take_step(versions[u], data, visible_bits, next, status))
            add_result(results, walk_result(packet, next, status));
          else begin
            walks.push_back(next);
            firsts.push_back(u);
          end
        end
      end
    endfunction
  endclass

  function automatic parser_result_t parse(parser_tables tables, parser_packet_t packet);
    return parser_model::parse(tables, packet);
  endfunction

  function automatic void parse_versions(parser_tables versions[$], parser_packet_t packet,
                                         ref parser_result_t results[$]);
    parser_model::parse_versions(versions, packet, results);
  endfunction

  // graph loader

  class parser_graph;
    bit [63:0] tenant;
    bit [63:0] transitions[$];

    function new(bit [63:0] entry);
      tenant = entry;
    endfunction

    function int base();
      return tenant[7:0];
    endfunction

    function int indices();
      return 1 << (tenant[11:8] > 8 ? 8 : tenant[11:8]);
    endfunction

    function void add(int tag_state, int tag_key, int next_state, int key_offset, int key_width,
                      int rule, int extract, bit last_header);
      transitions.push_back(transition_entry(tag_state, tag_key, next_state, key_offset, key_width,
                                             rule, extract, last_header));
    endfunction
  endclass

  class parser_loader;
    bit [63:0] bank[4][256];
    bit taken[4][256];
    int tries[$];

    function new();
      foreach (bank[b, x]) begin
        bank[b][x] = '0;
        taken[b][x] = 1'b0;
      end
    endfunction

    function void clear_region(int base, int indices);
      for (int i = 0; i < indices; i++)
        for (int b = 0; b < 4; b++) begin
          bank[b][(base + i) % 256] = '0;
          taken[b][(base + i) % 256] = 1'b0;
        end
    endfunction

    // take the first seed under which every transition finds a free way at its index,
    // then fill the ways from way 0 up; returns 0 when no seed fits
    function bit place(parser_graph graph);
      int load[256];
      bit [7:0] index;
      bit fits;
      bit [63:0] entry;
      for (int seed = 0; seed < 16; seed++) begin
        foreach (load[x]) begin
          load[x] = 0;
          for (int b = 0; b < 4; b++) load[x] += taken[b][x];
        end
        fits = 1'b1;
        foreach (graph.transitions[i]) begin
          entry = graph.transitions[i];
          index = transition_index(graph.tenant[7:0], graph.tenant[11:8], seed[3:0], entry[8:1], entry[24:9]);
          load[index]++;
          if (load[index] > 4) fits = 1'b0;
        end
        if (!fits) continue;
        graph.tenant[15:12] = seed[3:0];
        tries.push_back(seed + 1);
        foreach (graph.transitions[i]) begin
          entry = graph.transitions[i];
          index = transition_index(graph.tenant[7:0], graph.tenant[11:8], seed[3:0], entry[8:1], entry[24:9]);
          for (int b = 0; b < 4; b++)
            if (!taken[b][index]) begin
              taken[b][index] = 1'b1;
              bank[b][index] = entry;
              break;
            end
        end
        return 1'b1;
      end
      return 1'b0;
    endfunction
  endclass

  // register map

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;

  typedef enum int {
    TARGET_NONE, TARGET_ID, TARGET_ID_CONFIG, TARGET_STATUS, TARGET_CREDIT_LIMIT, TARGET_OUTSTANDING,
    TARGET_BIST_CTRL, TARGET_BIST_FAIL, TARGET_STAGE, TARGET_LENGTH_RULE, TARGET_WIDTH,
    TARGET_TENANT, TARGET_TRANSITION, TARGET_EXTRACT
  } register_target_t;

  class parser_registers;
    parser_tables tables;
    bit [31:0] stage[3];
    bit [7:0] credit_limit;

    function new(int extractors);
      tables = new(extractors);
      reset();
    endfunction

    function void reset();
      foreach (stage[w]) stage[w] = '0;
      credit_limit = '0;
      tables.reset_registers();
    endfunction

    static function register_target_t decode(bit [15:0] address, output int index, output int word);
      index = 0;
      word = 0;
      if (address[1:0] != 2'b00) return TARGET_NONE;
      if (address >= 16'h8000 && address < 16'h9000) begin
        index = (address - 16'h8000) / 16;
        word = address[3:2];
        return TARGET_EXTRACT;
      end
      if (address >= 16'h4000 && address < 16'h6000) begin
        index = (address - 16'h4000) / 8;
        word = address[2];
        return TARGET_TRANSITION;
      end
      if (address >= 16'h1000 && address < 16'h1200) begin
        index = (address - 16'h1000) / 8;
        word = address[2];
        return TARGET_TENANT;
      end
      if (address >= 16'h0100 && address < 16'h0140) begin
        index = (address - 16'h0100) / 4;
        return TARGET_LENGTH_RULE;
      end
      if (address >= 16'h0140 && address < 16'h0160) begin
        index = (address - 16'h0140) / 4;
        return TARGET_WIDTH;
      end
      if (address >= 16'h0030 && address <= 16'h0038) begin
        index = (address - 16'h0030) / 4;
        return TARGET_STAGE;
      end
      if (address >= 16'h0024 && address <= 16'h002c) begin
        index = (address - 16'h0024) / 4;
        return TARGET_BIST_FAIL;
      end
      case (address)
        16'h0000: return TARGET_ID;
        16'h0004: return TARGET_ID_CONFIG;
        16'h0008: return TARGET_STATUS;
        16'h0010: return TARGET_CREDIT_LIMIT;
        16'h0014: return TARGET_OUTSTANDING;
        16'h0020: return TARGET_BIST_CTRL;
        default: return TARGET_NONE;
      endcase
    endfunction

    // response of a write; changed is set when a table entry, length rule or width changes
    function bit [1:0] write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe, output bit changed);
      int index;
      int word;
      register_target_t target;
      changed = 1'b0;
      target = decode(address, index, word);
      if (target == TARGET_NONE) return RESPONSE_DECERR;
      if (strobe != 4'hf) return RESPONSE_SLVERR;
      case (target)
        TARGET_CREDIT_LIMIT: credit_limit = data[7:0];
        TARGET_STAGE: stage[index] = data;
        TARGET_LENGTH_RULE: begin
          tables.length_rule[index] = {9'd0, data[22:0]};
          changed = 1'b1;
        end
        TARGET_WIDTH: begin
          if (index != 0) tables.width[index] = data[5:0];
          changed = 1'b1;
        end
        TARGET_TENANT: begin
          if (word == 0) stage[0] = data;
          else begin
            tables.tenant[index] = {data, stage[0]};
            changed = 1'b1;
          end
        end
        TARGET_TRANSITION: begin
          if (word == 0) stage[0] = data;
          else begin
            tables.bank[index / 256][index % 256] = {data, stage[0]};
            changed = 1'b1;
          end
        end
        TARGET_EXTRACT: begin
          if (word < 3) stage[word] = data;
          else begin
            tables.extract[index] = {data, stage[2], stage[1], stage[0]};
            changed = 1'b1;
          end
        end
        default: ;
      endcase
      return RESPONSE_OKAY;
    endfunction

    // known is clear for status, MBIST and outstanding count, which the testbench checks itself
    function bit [1:0] read(bit [15:0] address, output bit [31:0] data, output bit known);
      int index;
      int word;
      register_target_t target;
      data = '0;
      known = 1'b1;
      target = decode(address, index, word);
      case (target)
        TARGET_NONE: return RESPONSE_DECERR;
        TARGET_ID: data = 32'h5052_5331;
        TARGET_ID_CONFIG: data = tables.extractors;
        TARGET_CREDIT_LIMIT: data = credit_limit;
        TARGET_STAGE: data = stage[index];
        TARGET_LENGTH_RULE: data = tables.length_rule[index];
        TARGET_WIDTH: data = index == 0 ? 32'd0 : tables.width[index];
        TARGET_TENANT, TARGET_TRANSITION, TARGET_EXTRACT: data = '0;
        default: known = 1'b0;
      endcase
      return RESPONSE_OKAY;
    endfunction
  endclass

endpackage
