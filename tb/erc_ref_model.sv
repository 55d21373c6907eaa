package erc_ref_model_pkg;

  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam int ROWS = 4;
  localparam int COUNTERS = 2048;
  localparam int ID_SPACE = 64;

  localparam bit [31:0] SLICE_ID_VALUE = 32'h4552_4301;

  localparam bit [11:0] ADDRESS_SLICE_ID = 12'h000;
  localparam bit [11:0] ADDRESS_HALVE_PERIOD = 12'h008;
  localparam bit [11:0] ADDRESS_STATUS = 12'h00C;
  localparam bit [11:0] ADDRESS_MISS_ENTRIES = 12'h010;
  localparam bit [11:0] ADDRESS_LOOKUPS = 12'h020;
  localparam bit [11:0] ADDRESS_HITS = 12'h024;
  localparam bit [11:0] ADDRESS_MERGES = 12'h028;
  localparam bit [11:0] ADDRESS_MISSES = 12'h02C;
  localparam bit [11:0] ADDRESS_ADMISSIONS = 12'h030;
  localparam bit [11:0] ADDRESS_FILLS = 12'h034;
  localparam bit [11:0] ADDRESS_FILL_ERRORS = 12'h038;
  localparam bit [11:0] ADDRESS_HALVINGS = 12'h03C;

  typedef enum int {LINE_INVALID, LINE_PENDING, LINE_VALID} line_state_t;
  typedef enum int {OUTCOME_HIT, OUTCOME_MERGE, OUTCOME_MISS} outcome_t;

  // key mapping

  function automatic bit [10:0] hash_constant(int row, int bit_index);
    bit [31:0] product;
    product = 32'h9E3779B1 * (32 * row + bit_index + 1);
    return product[31:21];
  endfunction

  function automatic bit [10:0] sketch_index(int row, bit [31:0] key);
    bit [10:0] index;
    index = 0;
    for (int i = 0; i < 32; i++)
      if (key[i])
        index ^= hash_constant(row, i);
    return index;
  endfunction

  function automatic bit [7:0] set_of(bit [31:0] key);
    return key[31:24] ^ key[23:16] ^ key[15:8] ^ key[7:0];
  endfunction

  function automatic bit [31:0] line_key(bit [7:0] set_index, bit [23:0] tag);
    return {tag, set_index ^ tag[23:16] ^ tag[15:8] ^ tag[7:0]};
  endfunction

  function automatic bit [31:0] key_in_set(bit [23:0] upper, bit [7:0] set_index);
    return line_key(set_index, upper);
  endfunction

  function automatic int lru_way(bit [2:0] bits);
    return bits[0] ? (bits[2] ? 3 : 2) : (bits[1] ? 1 : 0);
  endfunction

  function automatic bit [2:0] lru_touch(bit [2:0] bits, int way);
    bit [2:0] next;
    next = bits;
    next[0] = (way < 2);
    if (way < 2)
      next[1] = (way == 0);
    else
      next[2] = (way == 2);
    return next;
  endfunction

  class erc_ref_model;

    int miss_entries;

    // cache
    bit [23:0] line_tag [SETS][WAYS];
    line_state_t line_state [SETS][WAYS];
    int line_owner [SETS][WAYS];
    bit [511:0] line_data [SETS][WAYS];
    bit [2:0] lru [SETS];

    // sketch
    bit [3:0] sketch [ROWS][COUNTERS];
    int unsigned lookup_count;

    // miss table
    bit entry_busy [ID_SPACE];
    bit entry_sent [ID_SPACE];
    bit entry_admitted [ID_SPACE];
    bit [31:0] entry_key [ID_SPACE];
    int entry_set [ID_SPACE];
    int entry_way [ID_SPACE];
    int entry_requesters [ID_SPACE][$];
    int unsent [$];

    // registers
    bit [15:0] halve_period;
    bit fill_error;
    int unsigned lookups;
    int unsigned hits;
    int unsigned merges;
    int unsigned misses;
    int unsigned admissions;
    int unsigned fills;
    int unsigned fill_errors;
    int unsigned halvings;

    // last lookup
    outcome_t outcome;
    int result_way;
    int result_id;
    bit result_admitted;
    bit result_victim_pending;
    bit [31:0] result_victim_key;
    int candidate_estimate;
    int victim_estimate;
    bit result_halved;
    bit [511:0] result_data;
    string error;

    // last fill
    bit fill_served;
    int fill_tags [$];

    bit [10:0] constants [ROWS][32];

    function new(int entries = 32);
      miss_entries = entries;
      for (int r = 0; r < ROWS; r++)
        for (int i = 0; i < 32; i++)
          constants[r][i] = hash_constant(r, i);
      reset();
    endfunction

    function bit [10:0] index_of(int row, bit [31:0] key);
      bit [10:0] index;
      index = 0;
      for (int i = 0; i < 32; i++)
        if (key[i])
          index ^= constants[row][i];
      return index;
    endfunction

    function void reset();
      for (int s = 0; s < SETS; s++) begin
        lru[s] = 0;
        for (int w = 0; w < WAYS; w++) begin
          line_tag[s][w] = 0;
          line_state[s][w] = LINE_INVALID;
          line_owner[s][w] = 0;
          line_data[s][w] = 0;
        end
      end
      for (int r = 0; r < ROWS; r++)
        for (int i = 0; i < COUNTERS; i++)
          sketch[r][i] = 0;
      lookup_count = 0;
      for (int e = 0; e < ID_SPACE; e++) begin
        entry_busy[e] = 0;
        entry_sent[e] = 0;
        entry_admitted[e] = 0;
        entry_key[e] = 0;
        entry_set[e] = 0;
        entry_way[e] = 0;
        entry_requesters[e].delete();
      end
      unsent.delete();
      halve_period = 0;
      fill_error = 0;
      lookups = 0;
      hits = 0;
      merges = 0;
      misses = 0;
      admissions = 0;
      fills = 0;
      fill_errors = 0;
      halvings = 0;
    endfunction

    // sketch queries

    function int counter(int row, bit [31:0] key);
      return sketch[row][index_of(row, key)];
    endfunction

    function int estimate(bit [31:0] key);
      int minimum;
      minimum = 15;
      for (int r = 0; r < ROWS; r++)
        if (counter(r, key) < minimum)
          minimum = counter(r, key);
      return minimum;
    endfunction

    function void count(bit [31:0] key);
      for (int r = 0; r < ROWS; r++) begin
        bit [10:0] index;
        index = index_of(r, key);
        if (sketch[r][index] != 15)
          sketch[r][index] = sketch[r][index] + 1;
      end
    endfunction

    function void halve();
      for (int r = 0; r < ROWS; r++)
        for (int i = 0; i < COUNTERS; i++)
          sketch[r][i] = sketch[r][i] >> 1;
    endfunction

    // cache queries

    function int find_way(bit [31:0] key, line_state_t state);
      bit [7:0] s;
      s = set_of(key);
      for (int w = 0; w < WAYS; w++)
        if (line_state[s][w] == state && line_tag[s][w] == key[31:8])
          return w;
      return -1;
    endfunction

    function int find_entry(bit [31:0] key);
      for (int e = 0; e < miss_entries; e++)
        if (entry_busy[e] && entry_key[e] == key)
          return e;
      return -1;
    endfunction

    function int free_entries();
      int n;
      n = 0;
      for (int e = 0; e < miss_entries; e++)
        if (!entry_busy[e])
          n++;
      return n;
    endfunction

    function int busy_entries();
      return miss_entries - free_entries();
    endfunction

    function int victim_way(bit [7:0] s);
      for (int w = 0; w < WAYS; w++)
        if (line_state[s][w] == LINE_INVALID)
          return w;
      return lru_way(lru[s]);
    endfunction

    // operations

    function void lookup(bit [31:0] key, int tag);
      bit [7:0] s;
      int way;
      int entry;

      error = "";
      result_admitted = 0;
      result_victim_pending = 0;
      result_victim_key = 0;
      result_id = -1;
      result_halved = 0;
      result_data = 0;
      candidate_estimate = 0;
      victim_estimate = 0;
      s = set_of(key);

      count(key);
      lookup_count++;
      lookups++;

      way = find_way(key, LINE_VALID);
      entry = find_entry(key);
      if (way >= 0) begin
        outcome = OUTCOME_HIT;
        result_way = way;
        result_data = line_data[s][way];
        lru[s] = lru_touch(lru[s], way);
        hits++;
      end else if (entry >= 0) begin
        outcome = OUTCOME_MERGE;
        result_id = entry;
        entry_requesters[entry].push_back(tag);
        way = find_way(key, LINE_PENDING);
        result_way = way;
        if (way >= 0)
          lru[s] = lru_touch(lru[s], way);
        merges++;
      end else begin
        outcome = OUTCOME_MISS;
        entry = -1;
        for (int e = miss_entries - 1; e >= 0; e--)
          if (!entry_busy[e])
            entry = e;
        if (entry < 0) begin
          error = "lookup transferred with every miss-table entry busy";
          result_way = -1;
        end else begin
          result_id = entry;
          entry_busy[entry] = 1;
          entry_sent[entry] = 0;
          entry_admitted[entry] = 0;
          entry_key[entry] = key;
          entry_requesters[entry].delete();
          entry_requesters[entry].push_back(tag);
          unsent.push_back(entry);
          misses++;

          way = victim_way(s);
          result_way = way;
          candidate_estimate = estimate(key);
          if (line_state[s][way] == LINE_INVALID) begin
            result_admitted = 1;
          end else begin
            result_victim_key = line_key(s, line_tag[s][way]);
            victim_estimate = estimate(result_victim_key);
            result_admitted = candidate_estimate > victim_estimate;
          end
          if (result_admitted) begin
            if (line_state[s][way] == LINE_PENDING) begin
              result_victim_pending = 1;
              entry_admitted[line_owner[s][way]] = 0;
            end
            line_tag[s][way] = key[31:8];
            line_state[s][way] = LINE_PENDING;
            line_owner[s][way] = entry;
            entry_admitted[entry] = 1;
            entry_set[entry] = s;
            entry_way[entry] = way;
            admissions++;
          end
        end
      end

      if (halve_period != 0 && lookup_count >= halve_period) begin
        halve();
        lookup_count = 0;
        halvings++;
        result_halved = 1;
      end
    endfunction

    // miss request seen at the port, compared with allocation order
    function string miss_request(bit [31:0] key, int id);
      int expected;
      if (unsent.size() == 0)
        return $sformatf("miss request key %08x id %0d with no miss outstanding", key, id);
      expected = unsent[0];
      if (expected != id || entry_key[expected] != key) begin
        for (int i = 0; i < unsent.size(); i++)
          if (unsent[i] == id && entry_key[id] == key) begin
            entry_sent[id] = 1;
            unsent.delete(i);
            break;
          end
        return $sformatf("miss request key %08x id %0d, expected key %08x id %0d", key, id, entry_key[expected], expected);
      end
      entry_sent[id] = 1;
      void'(unsent.pop_front());
      return "";
    endfunction

    function void fill(int id, bit [511:0] data);
      fill_tags.delete();
      fill_served = id < miss_entries && entry_busy[id] && entry_sent[id];
      if (!fill_served) begin
        fill_errors++;
        fill_error = 1;
        return;
      end
      if (entry_admitted[id]) begin
        line_state[entry_set[id]][entry_way[id]] = LINE_VALID;
        line_data[entry_set[id]][entry_way[id]] = data;
      end
      foreach (entry_requesters[id][i])
        fill_tags.push_back(entry_requesters[id][i]);
      entry_requesters[id].delete();
      entry_busy[id] = 0;
      entry_sent[id] = 0;
      entry_admitted[id] = 0;
      fills++;
    endfunction

    // registers

    function bit mapped(bit [11:0] address);
      case (address)
        ADDRESS_SLICE_ID, ADDRESS_HALVE_PERIOD, ADDRESS_STATUS, ADDRESS_MISS_ENTRIES,
        ADDRESS_LOOKUPS, ADDRESS_HITS, ADDRESS_MERGES, ADDRESS_MISSES,
        ADDRESS_ADMISSIONS, ADDRESS_FILLS, ADDRESS_FILL_ERRORS, ADDRESS_HALVINGS:
          return 1;
        default:
          return 0;
      endcase
    endfunction

    function bit [31:0] read_register(bit [11:0] address, bit clearing = 0);
      case (address)
        ADDRESS_SLICE_ID: return SLICE_ID_VALUE;
        ADDRESS_HALVE_PERIOD: return {16'h0, halve_period};
        ADDRESS_STATUS: return {30'h0, fill_error, clearing};
        ADDRESS_MISS_ENTRIES: return miss_entries;
        ADDRESS_LOOKUPS: return lookups;
        ADDRESS_HITS: return hits;
        ADDRESS_MERGES: return merges;
        ADDRESS_MISSES: return misses;
        ADDRESS_ADMISSIONS: return admissions;
        ADDRESS_FILLS: return fills;
        ADDRESS_FILL_ERRORS: return fill_errors;
        ADDRESS_HALVINGS: return halvings;
        default: return 0;
      endcase
    endfunction

    function void write_register(bit [11:0] address, bit [31:0] data);
      case (address)
        ADDRESS_HALVE_PERIOD: halve_period = data[15:0];
        ADDRESS_STATUS: if (data[1]) fill_error = 0;
        ADDRESS_LOOKUPS: lookups = 0;
        ADDRESS_HITS: hits = 0;
        ADDRESS_MERGES: merges = 0;
        ADDRESS_MISSES: misses = 0;
        ADDRESS_ADMISSIONS: admissions = 0;
        ADDRESS_FILLS: fills = 0;
        ADDRESS_FILL_ERRORS: fill_errors = 0;
        ADDRESS_HALVINGS: halvings = 0;
        default: ;
      endcase
    endfunction

    // statistics register forced to a value read back where a clearing write met traffic
    function void set_statistic(bit [11:0] address, int unsigned value);
      case (address)
        ADDRESS_LOOKUPS: lookups = value;
        ADDRESS_HITS: hits = value;
        ADDRESS_MERGES: merges = value;
        ADDRESS_MISSES: misses = value;
        ADDRESS_ADMISSIONS: admissions = value;
        ADDRESS_FILLS: fills = value;
        ADDRESS_FILL_ERRORS: fill_errors = value;
        ADDRESS_HALVINGS: halvings = value;
        default: ;
      endcase
    endfunction

  endclass

endpackage
