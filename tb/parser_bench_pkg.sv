package parser_bench_pkg;

  import parser_model_pkg::*;

  class bench_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 64'd1;
      repeat (8) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int range(int low, int high);
      bit [63:0] span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit [31:0] word();
      bit [63:0] value;
      value = next();
      return value[63:32];
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [1023:0] bits1024();
      bit [1023:0] value;
      for (int i = 0; i < 16; i++) value[64 * i +: 64] = next();
      return value;
    endfunction
  endclass

  // header kinds
  typedef enum int {
    HEADER_NONE, HEADER_ETHERNET, HEADER_VLAN, HEADER_IPV4, HEADER_IPV6, HEADER_HOP,
    HEADER_TCP, HEADER_UDP, HEADER_VXLAN
  } header_kind_t;

  // parse states
  localparam int STATE_ETHERNET = 8'h01;
  localparam int STATE_VLAN = 8'h02;
  localparam int STATE_IPV4 = 8'h03;
  localparam int STATE_TCP = 8'h04;
  localparam int STATE_IPV6 = 8'h05;
  localparam int STATE_UDP = 8'h06;
  localparam int STATE_VXLAN = 8'h07;
  localparam int STATE_HOP = 8'h08;

  // length rules
  localparam int RULE_ETHERNET = 0;
  localparam int RULE_VLAN = 1;
  localparam int RULE_IPV4 = 2;
  localparam int RULE_IPV6 = 3;
  localparam int RULE_EXTENSION = 4;
  localparam int RULE_UDP = 5;
  localparam int RULE_TCP = 6;
  localparam int RULE_TWO = 7;
  localparam int RULE_FOUR = 8;
  localparam int RULE_ZERO = 9;

  // width codes
  localparam int W8 = 1;
  localparam int W16 = 2;
  localparam int W32 = 3;
  localparam int W4 = 4;
  localparam int W12 = 5;
  localparam int W24 = 6;
  localparam int W1 = 7;

  // extract instructions
  localparam int EXTRACT_NONE = 0;
  localparam int EXTRACT_ETHERNET = 1;
  localparam int EXTRACT_VLAN = 2;
  localparam int EXTRACT_IPV4 = 3;
  localparam int EXTRACT_TCP = 4;
  localparam int EXTRACT_IPV6 = 5;
  localparam int EXTRACT_UDP = 6;
  localparam int EXTRACT_VXLAN = 7;
  localparam int EXTRACT_HOP = 8;
  localparam int EXTRACT_SHORT = 9;
  localparam int EXTRACT_CHAIN = 10;

  localparam int VXLAN_PORT = 4789;

  // the standard graph: Ethernet, VLAN, IPv4, IPv6, hop-by-hop, TCP, UDP and VXLAN

  // packet building

  // packet handed to a stream
  class bench_packet;
    parser_packet_t packet;
    int beats;
    int gap;
    int beat_gap;
    bit [511:0] extra[$];
    bit [5:0] later_tenant;
    bit [13:0] later_length;
    longint accept_edge;
    longint offer_edge;
    longint out_edge;
    parser_result_t seen;
    int identifier;
    int expected_status;

    function new(bit [1023:0] data, int length, int tenant, int beats, bench_random random);
      bit [1023:0] filler;
      packet.data = data;
      packet.length = length[13:0];
      packet.tenant = tenant[5:0];
      packet.beats = beats > 2 ? 2 : beats;
      packet.port = '0;
      packet.sequence_number = '0;
      this.beats = beats;
      gap = 0;
      beat_gap = 0;
      for (int b = 2; b < beats; b++) begin
        filler = random.bits1024();
        extra.push_back(filler[511:0]);
      end
      later_tenant = random.word();
      later_length = random.word();
      accept_edge = -1;
      offer_edge = -1;
      out_edge = -1;
      identifier = 0;
      expected_status = -1;
    endfunction

    function bit [511:0] beat_data(int beat);
      if (beat < 2) return packet.data[512 * beat +: 512];
      return extra[beat - 2];
    endfunction
  endclass

  class bench_format;

    static function automatic bit [31:0] standard_rule(int rule);
      case (rule)
        RULE_ETHERNET: return length_rule_word(0, 0, 0, 14);
        RULE_VLAN: return length_rule_word(0, 0, 0, 4);
        RULE_IPV4: return length_rule_word(4, 4, 2, 0);
        RULE_IPV6: return length_rule_word(0, 0, 0, 40);
        RULE_EXTENSION: return length_rule_word(8, 8, 3, 8);
        RULE_UDP: return length_rule_word(0, 0, 0, 8);
        RULE_TCP: return length_rule_word(96, 4, 2, 0);
        RULE_TWO: return length_rule_word(0, 0, 0, 2);
        RULE_FOUR: return length_rule_word(0, 0, 0, 4);
        default: return '0;
      endcase
    endfunction

    static function automatic int standard_width(int code);
      case (code)
        W8: return 8;
        W16: return 16;
        W32: return 32;
        W4: return 4;
        W12: return 12;
        W24: return 24;
        W1: return 1;
        default: return 0;
      endcase
    endfunction

    // up to ten fields each, as pairs of bit offset and width code
    static function automatic bit [127:0] standard_instruction(int index, int extractors);
      int offsets[$];
      int codes[$];
      int first;
      case (index)
        EXTRACT_ETHERNET: begin
          first = 0;
          offsets = '{0, 32, 48, 80, 96, 0, 40, 88, 100, 96};
          codes = '{W32, W16, W32, W16, W16, W8, W8, W8, W12, W1};
        end
        EXTRACT_VLAN: begin
          first = 5;
          offsets = '{4, 16, 0, 0, 0, 8, 20, 0, 12, 24};
          codes = '{W12, W16, W4, W16, W1, W8, W12, W32, W4, W8};
        end
        EXTRACT_IPV4: begin
          first = 7;
          offsets = '{72, 64, 96, 128, 80, 4, 16, 32, 48, 0};
          codes = '{W8, W8, W32, W32, W16, W4, W16, W16, W16, W24};
        end
        EXTRACT_TCP: begin
          first = 12;
          offsets = '{0, 16, 32, 104, 64, 112, 96, 128, 144, 100};
          codes = '{W16, W16, W32, W8, W32, W16, W4, W16, W16, W12};
        end
        EXTRACT_IPV6: begin
          first = 5;
          offsets = '{48, 56, 64, 96, 192, 288, 32, 8, 4, 160};
          codes = '{W8, W8, W32, W32, W32, W32, W16, W24, W4, W32};
        end
        EXTRACT_UDP: begin
          first = 12;
          offsets = '{0, 16, 32, 48, 0, 32, 8, 24, 40, 0};
          codes = '{W16, W16, W16, W16, W32, W32, W8, W8, W24, W1};
        end
        EXTRACT_VXLAN: begin
          first = 14;
          offsets = '{32, 0, 0, 32, 8, 56, 4, 0, 16, 40};
          codes = '{W24, W8, W32, W32, W24, W8, W4, W1, W16, W16};
        end
        EXTRACT_HOP: begin
          first = 11;
          offsets = '{0, 8, 16, 32, 0, 24, 16, 8, 12, 40};
          codes = '{W8, W8, W16, W32, W16, W8, W32, W1, W4, W24};
        end
        EXTRACT_SHORT: begin
          first = 3;
          offsets = '{0, 8, 4, 12, 1, 0, 2, 9, 3, 5};
          codes = '{W16, W8, W12, W4, W1, W8, W8, W4, W1, W12};
        end
        EXTRACT_CHAIN: begin
          first = 0;
          offsets = '{8, 16, 0, 24, 12, 4, 8, 0, 20, 1};
          codes = '{W8, W16, W4, W8, W12, W24, W1, W32, W4, W16};
        end
        default: begin
          first = 0;
        end
      endcase
      return extract_instruction(first, offsets, codes, extractors);
    endfunction

    static function automatic bit [63:0] standard_tenant(int base, int size, int depth, int slice_first, int slice_last);
      return tenant_entry(base, size, 0, STATE_ETHERNET, 96, 16, RULE_ETHERNET, EXTRACT_ETHERNET,
                          depth, slice_first, slice_last, 1'b0);
    endfunction

    static function automatic void put_bytes(inout bit [1023:0] data, input int at, input bit [63:0] value, input int count);
      for (int i = 0; i < count; i++)
        if (at + i < 128) data[8 * (at + i) +: 8] = value[8 * (count - 1 - i) +: 8];
    endfunction

    static function automatic bit [7:0] get_byte(bit [1023:0] data, int at);
      return at < 128 ? data[8 * at +: 8] : 8'h00;
    endfunction

    static function automatic bit [15:0] ethertype_of(header_kind_t kind);
      case (kind)
        HEADER_VLAN: return 16'h8100;
        HEADER_IPV4: return 16'h0800;
        HEADER_IPV6: return 16'h86dd;
        default: return 16'h88cc;
      endcase
    endfunction

    static function automatic bit [7:0] protocol_of(header_kind_t kind);
      case (kind)
        HEADER_TCP: return 8'd6;
        HEADER_UDP: return 8'd17;
        HEADER_HOP: return 8'd0;
        default: return 8'd47;
      endcase
    endfunction

    static function automatic string result_text(parser_result_t result);
      string text;
      text = $sformatf("status %0d steps %0d state %02h offset %0d slice %0d seq %0d port %0d tenant %0d length %0d",
                       result.meta[15:13], result.meta[21:17], result.meta[29:22], result.meta[37:30],
                       result.meta[16], result.meta[12:8], result.meta[7:6], result.meta[5:0], result.meta[51:38]);
      text = {text, " data"};
      for (int c = 15; c >= 0; c--) text = {text, $sformatf(" %08h", result.vector[32 * c +: 32])};
      return text;
    endfunction
  endclass

  function automatic bit [31:0] standard_rule(int rule);
    return bench_format::standard_rule(rule);
  endfunction

  function automatic int standard_width(int code);
    return bench_format::standard_width(code);
  endfunction

  // up to ten fields each, as pairs of bit offset and width code
  function automatic bit [127:0] standard_instruction(int index, int extractors);
    return bench_format::standard_instruction(index, extractors);
  endfunction

  function automatic bit [63:0] standard_tenant(int base, int size, int depth, int slice_first, int slice_last);
    return bench_format::standard_tenant(base, size, depth, slice_first, slice_last);
  endfunction

  function automatic void put_bytes(inout bit [1023:0] data, input int at, input bit [63:0] value, input int count);
    bench_format::put_bytes(data, at, value, count);
  endfunction

  function automatic bit [7:0] get_byte(bit [1023:0] data, int at);
    return bench_format::get_byte(data, at);
  endfunction

  function automatic bit [15:0] ethertype_of(header_kind_t kind);
    return bench_format::ethertype_of(kind);
  endfunction

  function automatic bit [7:0] protocol_of(header_kind_t kind);
    return bench_format::protocol_of(kind);
  endfunction

  function automatic string result_text(parser_result_t result);
    return bench_format::result_text(result);
  endfunction

  class bench_builder;

    static function automatic void add_standard_transitions(parser_graph graph);
      int states[$];
      states = '{STATE_ETHERNET, STATE_VLAN};
      foreach (states[i]) begin
        graph.add(states[i], 16'h8100, STATE_VLAN, 16, 16, RULE_VLAN, EXTRACT_VLAN, 1'b0);
        graph.add(states[i], 16'h0800, STATE_IPV4, 72, 8, RULE_IPV4, EXTRACT_IPV4, 1'b0);
        graph.add(states[i], 16'h86dd, STATE_IPV6, 48, 8, RULE_IPV6, EXTRACT_IPV6, 1'b0);
      end
      graph.add(STATE_IPV4, 6, STATE_TCP, 0, 0, RULE_TCP, EXTRACT_TCP, 1'b1);
      graph.add(STATE_IPV4, 17, STATE_UDP, 16, 16, RULE_UDP, EXTRACT_UDP, 1'b0);
      graph.add(STATE_IPV6, 6, STATE_TCP, 0, 0, RULE_TCP, EXTRACT_TCP, 1'b1);
      graph.add(STATE_IPV6, 17, STATE_UDP, 16, 16, RULE_UDP, EXTRACT_UDP, 1'b0);
      graph.add(STATE_IPV6, 0, STATE_HOP, 0, 8, RULE_EXTENSION, EXTRACT_HOP, 1'b0);
      graph.add(STATE_HOP, 6, STATE_TCP, 0, 0, RULE_TCP, EXTRACT_TCP, 1'b1);
      graph.add(STATE_HOP, 17, STATE_UDP, 16, 16, RULE_UDP, EXTRACT_UDP, 1'b0);
      graph.add(STATE_UDP, VXLAN_PORT, STATE_VXLAN, 0, 0, RULE_UDP, EXTRACT_VXLAN, 1'b1);
    endfunction

    // random bytes with the next-protocol fields of the stack set; returns the end of the last header
    static function automatic int build_stack(inout bit [1023:0] data, input header_kind_t kinds[$],
                                              input bench_random random, input int ihl = 5, input int hop_words = 0);
      int at;
      header_kind_t next;
      bit [15:0] port;
      data = random.bits1024();
      at = 0;
      foreach (kinds[i]) begin
        next = i + 1 < kinds.size() ? kinds[i + 1] : HEADER_NONE;
        case (kinds[i])
          HEADER_ETHERNET: begin
            put_bytes(data, at + 12, ethertype_of(next), 2);
            at += 14;
          end
          HEADER_VLAN: begin
            put_bytes(data, at + 2, ethertype_of(next), 2);
            at += 4;
          end
          HEADER_IPV4: begin
            put_bytes(data, at, 8'h40 | ihl[3:0], 1);
            put_bytes(data, at + 9, protocol_of(next), 1);
            at += 4 * ihl;
          end
          HEADER_IPV6: begin
            put_bytes(data, at, {4'h6, get_byte(data, at) & 8'h0f}, 1);
            put_bytes(data, at + 6, protocol_of(next), 1);
            at += 40;
          end
          HEADER_HOP: begin
            put_bytes(data, at, protocol_of(next), 1);
            put_bytes(data, at + 1, hop_words, 1);
            at += 8 * (hop_words + 1);
          end
          HEADER_UDP: begin
            port = random.word();
            if (next == HEADER_VXLAN) port = VXLAN_PORT;
            else if (port == VXLAN_PORT) port = VXLAN_PORT + 1;
            put_bytes(data, at + 2, port, 2);
            at += 8;
          end
          HEADER_TCP: at += 20;
          HEADER_VXLAN: begin
            put_bytes(data, at, 8'h08, 1);
            at += 8;
          end
          default: ;
        endcase
      end
      return at;
    endfunction

    static function automatic bench_packet make_packet(bench_random random, bit [1023:0] data, int tenant,
                                                       int length, int beats);
      bench_packet item;
      item = new(data, length, tenant, beats, random);
      return item;
    endfunction

    static function automatic bench_packet make_stack_packet(bench_random random, header_kind_t kinds[$], int tenant,
                                                             int length, int beats, int ihl, int hop_words);
      bit [1023:0] data;
      void'(build_stack(data, kinds, random, ihl, hop_words));
      return make_packet(random, data, tenant, length, beats);
    endfunction

    static function automatic void random_stack(bench_random random, output header_kind_t kinds[$], output int ihl,
                                                output int hop_words);
      int pick;
      pick = random.range(0, 9);
      ihl = random.chance(70) ? 5 : random.range(5, 8);
      hop_words = random.range(0, 2);
      case (pick)
        0: kinds = '{HEADER_ETHERNET, HEADER_IPV4, HEADER_TCP};
        1: kinds = '{HEADER_ETHERNET, HEADER_IPV4, HEADER_UDP, HEADER_VXLAN};
        2: kinds = '{HEADER_ETHERNET, HEADER_VLAN, HEADER_VLAN, HEADER_IPV4, HEADER_TCP};
        3: kinds = '{HEADER_ETHERNET, HEADER_IPV6, HEADER_UDP, HEADER_VXLAN};
        4: kinds = '{HEADER_ETHERNET, HEADER_VLAN, HEADER_IPV6, HEADER_UDP, HEADER_VXLAN};
        5: kinds = '{HEADER_ETHERNET, HEADER_IPV6, HEADER_TCP};
        6: kinds = '{HEADER_ETHERNET, HEADER_IPV6, HEADER_HOP, HEADER_UDP, HEADER_VXLAN};
        7: kinds = '{HEADER_ETHERNET, HEADER_VLAN, HEADER_IPV4, HEADER_UDP, HEADER_VXLAN};
        default: kinds = '{HEADER_ETHERNET, HEADER_VLAN, HEADER_IPV4, HEADER_TCP};
      endcase
    endfunction

    // a random stack that fits its length; short ones may go in one beat
    static function automatic bench_packet make_traffic_packet(bench_random random, int tenant);
      header_kind_t kinds[$];
      int ihl;
      int hop_words;
      int end_at;
      int length;
      int beats;
      bit [1023:0] data;
      random_stack(random, kinds, ihl, hop_words);
      end_at = build_stack(data, kinds, random, ihl, hop_words);
      length = random.chance(50) ? random.range(end_at, 128) : random.range(129, 1500);
      beats = length > 64 ? 2 : 1;
      if (length > 128 && random.chance(20)) beats = random.range(3, 4);
      if (length > 64 && end_at <= 64 && random.chance(15)) beats = 1;
      return make_packet(random, data, tenant, length, beats);
    endfunction

    static function automatic bit [1023:0] make_four_header_data(bench_random random);
      bit [1023:0] data;
      header_kind_t kinds[$];
      kinds = '{HEADER_ETHERNET, HEADER_VLAN, HEADER_IPV4, HEADER_TCP};
      void'(build_stack(data, kinds, random));
      return data;
    endfunction

    // chain of four-byte headers keyed 10, 11, ... on their first byte; ee ends the chain at header 16
    static function automatic bench_packet make_chain_packet(bench_random random, int tenant, int headers,
                                                             bit last_final);
      bit [1023:0] data;
      data = random.bits1024();
      for (int i = 0; i < headers && i < 32; i++) data[8 * 4 * i +: 8] = 8'h10 + i;
      if (last_final && headers >= 16) data[8 * 4 * 14 +: 8] = 8'hee;
      return make_packet(random, data, tenant, 128, 2);
    endfunction
  endclass

  function automatic void add_standard_transitions(parser_graph graph);
    bench_builder::add_standard_transitions(graph);
  endfunction

  function automatic int build_stack(inout bit [1023:0] data, input header_kind_t kinds[$],
                                     input bench_random random, input int ihl = 5, input int hop_words = 0);
    return bench_builder::build_stack(data, kinds, random, ihl, hop_words);
  endfunction

  function automatic bench_packet make_packet(bench_random random, bit [1023:0] data, int tenant, int length, int beats);
    return bench_builder::make_packet(random, data, tenant, length, beats);
  endfunction

  function automatic bench_packet make_stack_packet(bench_random random, header_kind_t kinds[$], int tenant,
                                                    int length, int beats, int ihl, int hop_words);
    return bench_builder::make_stack_packet(random, kinds, tenant, length, beats, ihl, hop_words);
  endfunction

  function automatic void random_stack(bench_random random, output header_kind_t kinds[$], output int ihl,
                                       output int hop_words);
    bench_builder::random_stack(random, kinds, ihl, hop_words);
  endfunction

  function automatic bench_packet make_traffic_packet(bench_random random, int tenant);
    return bench_builder::make_traffic_packet(random, tenant);
  endfunction

  function automatic bit [1023:0] make_four_header_data(bench_random random);
    return bench_builder::make_four_header_data(random);
  endfunction

  function automatic bench_packet make_chain_packet(bench_random random, int tenant, int headers, bit last_final);
    return bench_builder::make_chain_packet(random, tenant, headers, last_final);
  endfunction

endpackage
