// Cluster reference model
package embc_ref_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [39:0] key_t;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // Rule use counts of the model's adds
  int flushed_results = 0;
  int rounding_ties = 0;
  int overflows = 0;

  // Key hash and steering
  function automatic logic [6:0] fold7(input key_t key);
    logic [6:0] hash;
    hash = key[6:0] ^ key[13:7] ^ key[20:14] ^ key[27:21] ^ key[34:28] ^ {2'b00, key[39:35]};
    return hash;
  endfunction

  function automatic int bank_of(input key_t key);
    logic [6:0] hash;
    hash = fold7(key);
    return int'(hash[1:0]);
  endfunction

  function automatic int set_of(input key_t key);
    logic [6:0] hash;
    hash = fold7(key);
    return int'(hash[6:2]);
  endfunction

  // Change the low chunk so that the key lands in the given bank and set
  function automatic key_t key_for(input key_t seed, input int bank, input int set);
    key_t key;
    logic [6:0] target;
    key = seed;
    target = 7'(set * 4 + bank);
    key[6:0] = key[6:0] ^ fold7(key) ^ target;
    return key;
  endfunction

  // BF16 and FP32 helpers
  function automatic logic [31:0] widen(input logic [15:0] value);
    return {value, 16'h0000};
  endfunction

  function automatic logic [31:0] canon(input logic [31:0] value);
    if (value[30:23] == 8'hFF && value[22:0] != 0)
      return CANONICAL_NAN;
    if (value[30:23] == 8'h00)
      return {value[31], 31'b0};
    return value;
  endfunction

  function automatic logic [31:0] int_to_fp32(input int value);
    logic sign;
    int unsigned magnitude;
    int msb;
    logic [31:0] result;
    if (value == 0)
      return 32'h0;
    sign = value < 0;
    magnitude = sign ? int'(-value) : value;
    msb = 0;
    for (int i = 0; i < 32; i++)
      if (magnitude[i])
        msb = i;
    result[31] = sign;
    result[30:23] = 8'(127 + msb);
    result[22:0] = 23'((64'(magnitude) << (23 - msb)) & 64'h7F_FFFF);
    return result;
  endfunction

  // Exact up to 256 in magnitude
  function automatic logic [15:0] int_to_bf16(input int value);
    logic [31:0] wide;
    wide = int_to_fp32(value);
    return wide[31:16];
  endfunction

  // FP32 add with the specification's rules
  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] greater;
    logic [31:0] lesser;
    logic a_nan;
    logic b_nan;
    logic a_inf;
    logic b_inf;
    logic a_zero;
    logic b_zero;
    int exponent_big;
    int exponent_small;
    int shift;
    int msb;
    int exponent;
    logic [63:0] aligned_big;
    logic [63:0] aligned_small;
    logic [63:0] total;
    logic [63:0] mantissa;
    logic sticky;
    logic guard;
    logic rest;

    a_nan = a[30:23] == 8'hFF && a[22:0] != 0;
    b_nan = b[30:23] == 8'hFF && b[22:0] != 0;
    a_inf = a[30:23] == 8'hFF && a[22:0] == 0;
    b_inf = b[30:23] == 8'hFF && b[22:0] == 0;
    a_zero = a[30:23] == 8'h00;
    b_zero = b[30:23] == 8'h00;

    // Special operands
    if (a_nan || b_nan)
      return CANONICAL_NAN;
    if (a_inf && b_inf)
      return (a[31] == b[31]) ? a : CANONICAL_NAN;
    if (a_inf)
      return a;
    if (b_inf)
      return b;
    if (a_zero && b_zero)
      return {a[31] & b[31], 31'b0};
    if (a_zero)
      return b;
    if (b_zero)
      return a;

    // Order by magnitude
    if (a[30:0] >= b[30:0]) begin
      greater = a;
      lesser = b;
    end else begin
      greater = b;
      lesser = a;
    end
    exponent_big = int'(greater[30:23]);
    exponent_small = int'(lesser[30:23]);
    shift = exponent_big - exponent_small;

    // Align with a sticky bit below 26 spare bits
    aligned_big = {14'b0, 1'b1, greater[22:0], 26'b0};
    aligned_small = {14'b0, 1'b1, lesser[22:0], 26'b0};
    if (shift >= 52) begin
      sticky = 1'b1;
      aligned_small = 64'h0;
    end else begin
      sticky = (aligned_small & ((64'h1 << shift) - 64'h1)) != 64'h0;
      aligned_small = aligned_small >> shift;
    end
    aligned_small[0] = aligned_small[0] | sticky;

    if (greater[31] == lesser[31])
      total = aligned_big + aligned_small;
    else
      total = aligned_big - aligned_small;

    // Exact cancellation gives +0
    if (total == 64'h0)
      return 32'h0;

    msb = 0;
    for (int i = 0; i < 64; i++)
      if (total[i])
        msb = i;
    exponent = msb + exponent_big - 49;

    // Flush a result below the smallest normal
    if (exponent < 1) begin
      flushed_results++;
      return {greater[31], 31'b0};
    end

    // Round to nearest even
    if (msb > 23) begin
      mantissa = total >> (msb - 23);
      guard = total[msb - 24];
      rest = (total & ((64'h1 << (msb - 24)) - 64'h1)) != 64'h0;
      if (guard && !rest)
        rounding_ties++;
      if (guard && (rest || mantissa[0]))
        mantissa = mantissa + 64'h1;
      if (mantissa[24]) begin
        mantissa = mantissa >> 1;
        exponent = exponent + 1;
      end
    end else begin
      mantissa = total << (23 - msb);
    end

    if (exponent >= 255) begin
      overflows++;
      return {greater[31], 8'hFF, 23'b0};
    end
    return {greater[31], 8'(exponent), mantissa[22:0]};
  endfunction

  // Combine (P0+P1)+(P2+P3), leaving absent operands out
  function automatic logic [31:0] combine4(input logic [31:0] p0, input logic [31:0] p1,
                                           input logic [31:0] p2, input logic [31:0] p3,
                                           input logic [3:0] present);
    logic [31:0] low;
    logic [31:0] high;
    logic low_present;
    logic high_present;
    low_present = present[0] | present[1];
    high_present = present[2] | present[3];
    if (present[0] && present[1])
      low = fp32_add(p0, p1);
    else
      low = present[0] ? p0 : p1;
    if (present[2] && present[3])
      high = fp32_add(p2, p3);
    else
      high = present[2] ? p2 : p3;
    if (low_present && high_present)
      return fp32_add(low, high);
    if (low_present)
      return low;
    if (high_present)
      return high;
    return 32'h0;
  endfunction

  // Row contents
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 33);
    x = x * 64'hFF51_AFD7_ED55_8CCD;
    x = x ^ (x >> 33);
    x = x * 64'hC4CE_B9FE_1A85_EC53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  // Integer value of an FP32 sum, when it is one
  function automatic bit fp32_integer(input logic [31:0] value, output int result);
    int exponent;
    logic [63:0] magnitude;
    result = 0;
    if (value == 32'h0)
      return 1;
    exponent = int'(value[30:23]) - 127;
    if (exponent < 0 || exponent > 30)
      return 0;
    magnitude = {40'h0, 1'b1, value[22:0]};
    if (exponent < 23) begin
      if ((magnitude & ((64'h1 << (23 - exponent)) - 64'h1)) != 64'h0)
        return 0;
      magnitude = magnitude >> (23 - exponent);
    end else begin
      magnitude = magnitude << (exponent - 23);
    end
    result = value[31] ? -int'(magnitude) : int'(magnitude);
    return 1;
  endfunction

  // Integers from -255 to 255: every BF16 mantissa bit is used, and sums of
  // bags up to 65,000 rows stay exact in FP32
  function automatic int row_integer(input key_t key, input int version, input int element);
    logic [63:0] hash;
    hash = mix64({key, 16'(version), 8'(element)});
    return int'(hash % 64'd511) - 255;
  endfunction

  // One bag as the testbench saw it accepted
  class embc_bag;
    int slot;
    key_t keys[$];
    int low[$];
    longint accepted[$];
    bit closed;
    int beats;
    logic [255:0] data[8];
    bit error[8];
    longint first_time;
  endclass

  class embc_ref_model;

    // Faults
    int faults;
    int fault_limit = 10;
    longint now;

    // Memory contents and what the bench injects
    logic [47:0] base;
    int version[key_t];
    logic [1023:0] fixed_row[key_t];
    int poison_beat[key_t];

    // Bags
    embc_bag slot_bags[16][$];
    int pending[key_t];
    int open_rows;
    longint last_lookup_time;

    // Fills
    key_t id_key[32];
    bit id_busy[32];
    int id_version[32];
    int id_beats[32];
    bit id_error[32];
    int inflight[key_t];
    int fetch_epoch[key_t];
    longint last_fetch[key_t];
    longint fetch_time[key_t][$];
    int fetch_version[key_t][$];
    bit last_error[key_t];
    longint invalidate_time[key_t];
    int set_keys[128];
    int set_invalidate_epoch[128];
    int epoch;

    // Counts since the last core reset
    int lookups;
    int fills;
    int fill_errors;
    int bags;
    int refetches;
    int invalidates;
    int checked_bags;
    int error_bags;
    int ambiguous_bags;
    int raced_rows;
    longint most_options;
    int result_kinds[5];

    function new();
      faults = 0;
      epoch = 0;
      checked_bags = 0;
      error_bags = 0;
      ambiguous_bags = 0;
      raced_rows = 0;
      most_options = 0;
      refetches = 0;
      now = 0;
      for (int i = 0; i < 5; i++)
        result_kinds[i] = 0;
      base = 48'h0;
      for (int i = 0; i < 128; i++) begin
        set_keys[i] = 0;
        set_invalidate_epoch[i] = -1;
      end
      core_reset();
    endfunction

    function void fault(input string message);
      faults++;
      $display("[%0t] BENCH FAULT: %s", $time, message);
      if (faults >= fault_limit) begin
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    // Row element as memory holds it
    function logic [15:0] row_bf16(input key_t key, input int row_version, input int element);
      logic [1023:0] row;
      if (fixed_row.exists(key)) begin
        row = fixed_row[key];
        return row[16 * element +: 16];
      end
      return int_to_bf16(row_integer(key, row_version, element));
    endfunction

    // AXI beat: element 8*beat+i in bits 16i+15:16i
    function logic [127:0] row_beat(input key_t key, input int row_version, input int beat);
      logic [127:0] data;
      for (int i = 0; i < 8; i++)
        data[16 * i +: 16] = row_bf16(key, row_version, 8 * beat + i);
      return data;
    endfunction

    function int current_version(input key_t key);
      return version.exists(key) ? version[key] : 0;
    endfunction

    function bit is_poison(input key_t key);
      return poison_beat.exists(key);
    endfunction

    // Core reset drops everything in flight
    function void core_reset();
      for (int s = 0; s < 16; s++)
        slot_bags[s].delete();
      pending.delete();
      inflight.delete();
      for (int i = 0; i < 32; i++) begin
        id_busy[i] = 0;
        id_beats[i] = 0;
        id_error[i] = 0;
      end
      epoch++;
      open_rows = 0;
      lookups = 0;
      fills = 0;
      fill_errors = 0;
      bags = 0;
      invalidates = 0;
    endfunction

    // Lookup accepted
    function void lookup(input key_t key, input int slot, input bit last);
      embc_bag bag;
      int count;
      count = slot_bags[slot].size();
      if (count == 0 || slot_bags[slot][count - 1].closed) begin
        bag = new();
        bag.slot = slot;
        bag.closed = 0;
        bag.beats = 0;
        slot_bags[slot].push_back(bag);
      end else begin
        bag = slot_bags[slot][count - 1];
      end
      bag.keys.push_back(key);
      bag.low.push_back(current_version(key));
      bag.accepted.push_back(now);
      if (last)
        bag.closed = 1;
      last_lookup_time = now;
      pending[key] = pending.exists(key) ? pending[key] + 1 : 1;
      open_rows++;
      lookups++;
    endfunction

    // Invalidate presented; memory takes the new row at once
    function void invalidate(input key_t key);
      int index;
      version[key] = current_version(key) + 1;
      invalidate_time[key] = now;
      index = bank_of(key) * 32 + set_of(key);
      if (fetch_epoch.exists(key) && fetch_epoch[key] == epoch)
        set_invalidate_epoch[index] = epoch;
      invalidates++;
    endfunction

    function bit refetch_allowed(input key_t key);
      int index;
      index = bank_of(key) * 32 + set_of(key);
      if (last_error.exists(key) && last_error[key])
        return 1;
      if (invalidate_time.exists(key) && invalidate_time[key] + 64 >= last_fetch[key])
        return 1;
      if (set_keys[index] > 4)
        return 1;
      if (set_invalidate_epoch[index] == epoch)
        return 1;
      return 0;
    endfunction

    // AR accepted; returns the key
    function key_t read_address(input int id, input logic [47:0] address);
      logic [47:0] offset;
      key_t key;
      int index;
      offset = address - base;
      key = offset[46:7];
      if (offset[6:0] != 7'h0 || offset[47])
        fault($sformatf("ARADDR %h is not BASE %h plus a key times 128", address, base));
      if (id_busy[id])
        fault($sformatf("ARID %0d reused while its burst is outstanding", id));
      if (inflight.exists(key))
        fault($sformatf("AR for key %h while its fill (ID %0d) is in flight", key, inflight[key]));
      if (!pending.exists(key) || pending[key] == 0)
        fault($sformatf("AR for key %h that no outstanding lookup asked for", key));
      index = bank_of(key) * 32 + set_of(key);
      if (fetch_epoch.exists(key) && fetch_epoch[key] == epoch) begin
        if (!refetch_allowed(key))
          fault($sformatf("key %h fetched again with no invalidate, error or possible eviction (last fetch at cycle %0d)",
                          key, last_fetch[key]));
        refetches++;
      end else begin
        fetch_epoch[key] = epoch;
        set_keys[index]++;
      end
      last_fetch[key] = now;
      fetch_time[key].push_back(now);
      fetch_version[key].push_back(current_version(key));
      last_error[key] = 0;
      inflight[key] = id;
      id_key[id] = key;
      id_busy[id] = 1;
      id_version[id] = current_version(key);
      id_beats[id] = 0;
      id_error[id] = 0;
      fills++;
      return key;
    endfunction

    // R beat accepted
    function void read_beat(input int id, input bit error, input bit last);
      if (!id_busy[id]) begin
        fault($sformatf("R beat on ID %0d with no burst", id));
        return;
      end
      id_beats[id]++;
      if (error)
        id_error[id] = 1;
      if (last) begin
        if (id_error[id]) begin
          fill_errors++;
          last_error[id_key[id]] = 1;
        end
        inflight.delete(id_key[id]);
        id_busy[id] = 0;
      end
    endfunction

    // Sum beat accepted
    function void sum_beat(input int slot, input logic [255:0] data, input bit last, input bit error);
      embc_bag bag;
      if (slot_bags[slot].size() == 0) begin
        fault($sformatf("sum beat for slot %0d with no bag accepted", slot));
        return;
      end
      bag = slot_bags[slot][0];
      if (!bag.closed) begin
        fault($sformatf("sum beat for slot %0d before its last lookup was accepted", slot));
        return;
      end
      if (bag.beats == 0)
        bag.first_time = now;
      bag.data[bag.beats] = data;
      bag.error[bag.beats] = error;
      bag.beats++;
      if (last != (bag.beats == 8))
        fault($sformatf("slot %0d beat %0d has sum_last %0d", slot, bag.beats - 1, last));
      if (bag.beats == 8 || last) begin
        void'(slot_bags[slot].pop_front());
        check_bag(bag);
        foreach (bag.keys[i]) begin
          pending[bag.keys[i]]--;
          open_rows--;
        end
        bags++;
      end
    endfunction

    // Sum of one bag in the specification's order
    function void reference_bag(ref key_t keys[$], ref int versions[$], output logic [255:0] data[8]);
      logic [31:0] partial[4][64];
      logic [3:0] present;
      logic [31:0] value;
      int bank;
      present = 4'b0;
      foreach (keys[i]) begin
        bank = bank_of(keys[i]);
        for (int e = 0; e < 64; e++) begin
          value = widen(row_bf16(keys[i], versions[i], e));
          if (present[bank])
            partial[bank][e] = fp32_add(partial[bank][e], value);
          else
            partial[bank][e] = canon(value);
        end
        present[bank] = 1'b1;
      end
      for (int e = 0; e < 64; e++) begin
        for (int b = 0; b < 4; b++)
          if (!present[b])
            partial[b][e] = 32'h0;
        data[e / 8][32 * (e % 8) +: 32] = combine4(partial[0][e], partial[1][e], partial[2][e], partial[3][e], present);
      end
    endfunction

    function void report_difference(input embc_bag bag, input logic [255:0] expected[8]);
      int shown;
      string text;
      shown = 0;
      text = "";
      for (int e = 0; e < 64; e++)
        if (bag.data[e / 8][32 * (e % 8) +: 32] !== expected[e / 8][32 * (e % 8) +: 32] && shown < 4) begin
          text = {text, $sformatf(" element %0d got %h expected %h;", e,
                                  bag.data[e / 8][32 * (e % 8) +: 32], expected[e / 8][32 * (e % 8) +: 32])};
          shown++;
        end
      fault($sformatf("slot %0d bag of %0d rows (first key %h) sum differs:%s", bag.slot, bag.keys.size(),
                      bag.keys[0], text));
    endfunction

    // Kinds of sums compared
    function void count_kind(input logic [31:0] value);
      if (value[30:23] == 8'hFF)
        result_kinds[value[22:0] == 0 ? 3 : 4]++;
      else if (value == 32'h0)
        result_kinds[1]++;
      else if (value == 32'h8000_0000)
        result_kinds[2]++;
      else
        result_kinds[0]++;
    endfunction

    // Versions a row can hold: the one current when it was accepted, or that
    // of a fill of its key issued from then on. A fill issued earlier with an
    // older version was invalidated before the row came, so the row cannot
    // merge into it.
    function void row_versions(input key_t key, input int low, input longint accepted, ref int options[$]);
      int known[int];
      options.delete();
      options.push_back(low);
      known[low] = 1;
      if (fixed_row.exists(key) || !fetch_time.exists(key))
        return;
      foreach (fetch_time[key][f])
        if (fetch_time[key][f] >= accepted && !known.exists(fetch_version[key][f])) begin
          options.push_back(fetch_version[key][f]);
          known[fetch_version[key][f]] = 1;
        end
      options.sort();
    endfunction

    // Every multiset of versions for one key's rows, built row by row with
    // duplicates dropped, as the sums of its rows' elements
    function int key_options(input key_t key, ref int row_start[$], ref int row_count[$], ref int row_options[$],
                             ref int values[$], input int limit);
      int versions[$];
      int index[int];
      int states[$];
      int next_states[$];
      int width;
      int state_count;
      int next_count;
      int count[$];
      int sum;
      string signature;
      bit seen[string];

      // Versions that any row of the key can hold
      foreach (row_options[i])
        if (!index.exists(row_options[i])) begin
          index[row_options[i]] = 0;
          versions.push_back(row_options[i]);
        end
      versions.sort();
      foreach (versions[u])
        index[versions[u]] = u;
      width = versions.size();

      // Count vectors over those versions, one row at a time
      for (int u = 0; u < width; u++)
        states.push_back(0);
      state_count = 1;
      foreach (row_start[r]) begin
        next_states.delete();
        next_count = 0;
        seen.delete();
        for (int n = 0; n < state_count; n++)
          for (int c = 0; c < row_count[r]; c++) begin
            count.delete();
            for (int u = 0; u < width; u++)
              count.push_back(states[n * width + u]);
            count[index[row_options[row_start[r] + c]]]++;
            signature = "";
            foreach (count[u])
              signature = {signature, $sformatf("%0d.", count[u])};
            if (seen.exists(signature))
              continue;
            seen[signature] = 1;
            foreach (count[u])
              next_states.push_back(count[u]);
            next_count++;
            if (next_count > limit)
              return next_count;
          end
        states = next_states;
        state_count = next_count;
      end

      // Element sums of each multiset
      for (int n = 0; n < state_count; n++)
        for (int e = 0; e < 64; e++) begin
          sum = 0;
          for (int u = 0; u < width; u++)
            if (states[n * width + u] != 0)
              sum += states[n * width + u] * row_integer(key, versions[u], e);
          values.push_back(sum);
        end
      return state_count;
    endfunction

    // Compare a whole bag with the model
    function void check_bag(input embc_bag bag);
      bit expect_error;
      bit ambiguous;
      int versions[$];
      logic [255:0] expected[8];
      logic [31:0] received[64];
      int fixed[64];
      bit grouped[$];
      key_t group_key[$];
      int group_offset[$];
      int group_count[$];
      int values[$];
      int options[$];
      int row_start[$];
      int row_count[$];
      int row_options[$];
      int count;
      int choice;
      int integer_sum;
      int target[64];
      int half;
      int first_start;
      int first_end;
      int first_combinations;
      int second_combinations;
      real first_size;
      real second_size;
      real best_side;
      logic [127:0] signature;
      int first_half[logic [127:0]];
      bit first_half_more[logic [127:0]];
      bit matched;
      expect_error = 0;
      foreach (bag.keys[i])
        if (is_poison(bag.keys[i]))
          expect_error = 1;
      for (int k = 0; k < 8; k++)
        if (bag.error[k] !== expect_error) begin
          fault($sformatf("slot %0d beat %0d sum_error %0d, expected %0d", bag.slot, k, bag.error[k], expect_error));
          return;
        end
      checked_bags++;
      if (expect_error) begin
        error_bags++;
        for (int k = 0; k < 8; k++)
          if (bag.data[k] !== 256'h0) begin
            fault($sformatf("slot %0d flagged bag beat %0d data not zero", bag.slot, k));
            return;
          end
        return;
      end

      // Rows that raced an invalidate can hold more than one version
      ambiguous = 0;
      foreach (bag.keys[i]) begin
        versions.push_back(bag.low[i]);
        row_versions(bag.keys[i], bag.low[i], bag.accepted[i], options);
        if (options.size() > 1)
          ambiguous = 1;
      end
      if (!ambiguous) begin
        reference_bag(bag.keys, versions, expected);
        for (int k = 0; k < 8; k++)
          if (bag.data[k] !== expected[k]) begin
            report_difference(bag, expected);
            return;
          end
        for (int e = 0; e < 64; e++)
          count_kind(expected[e / 8][32 * (e % 8) +: 32]);
        return;
      end

      // Group the rows of each key that raced an invalidate
      ambiguous_bags++;
      for (int e = 0; e < 64; e++) begin
        fixed[e] = 0;
        received[e] = bag.data[e / 8][32 * (e % 8) +: 32];
      end
      foreach (bag.keys[i])
        grouped.push_back(0);
      foreach (bag.keys[i]) begin
        if (grouped[i])
          continue;
        row_versions(bag.keys[i], bag.low[i], bag.accepted[i], options);
        if (options.size() == 1) begin
          for (int e = 0; e < 64; e++)
            fixed[e] += row_integer(bag.keys[i], bag.low[i], e);
          grouped[i] = 1;
          continue;
        end
        row_start.delete();
        row_count.delete();
        row_options.delete();
        for (int j = i; j < bag.keys.size(); j++)
          if (!grouped[j] && bag.keys[j] == bag.keys[i]) begin
            row_versions(bag.keys[j], bag.low[j], bag.accepted[j], options);
            if (options.size() == 1) begin
              for (int e = 0; e < 64; e++)
                fixed[e] += row_integer(bag.keys[j], bag.low[j], e);
            end else begin
              raced_rows++;
              row_start.push_back(row_options.size());
              row_count.push_back(options.size());
              foreach (options[o])
                row_options.push_back(options[o]);
            end
            grouped[j] = 1;
          end
        group_offset.push_back(values.size());
        count = key_options(bag.keys[i], row_start, row_count, row_options, values, 4096);
        if (count > 4096) begin
          fault($sformatf("slot %0d bag: key %h has more than 4096 version choices over %0d raced rows", bag.slot,
                          bag.keys[i], row_start.size()));
          return;
        end
        group_key.push_back(bag.keys[i]);
        group_count.push_back(count);
      end

      // Meet in the middle: half of the key groups on each side, matched on four elements
      for (int e = 0; e < 64; e++)
        if (!fp32_integer(received[e], target[e])) begin
          foreach (bag.keys[i])
            versions[i] = current_version(bag.keys[i]);
          reference_bag(bag.keys, versions, expected);
          report_difference(bag, expected);
          return;
        end

      // Split the groups where the larger side is smallest
      half = 0;
      best_side = 0.0;
      for (int h = 0; h <= group_count.size(); h++) begin
        first_size = 1.0;
        second_size = 1.0;
        foreach (group_count[g])
          if (g < h)
            first_size = first_size * group_count[g];
          else
            second_size = second_size * group_count[g];
        if (h == 0 || (first_size > second_size ? first_size : second_size) < best_side) begin
          half = h;
          best_side = first_size > second_size ? first_size : second_size;
        end
      end
      if (best_side > 1048576.0) begin
        fault($sformatf("slot %0d bag: %0d keys raced an invalidate with %0.0f choices on the larger side, too many to check",
                        bag.slot, group_count.size(), best_side));
        return;
      end
      first_combinations = 1;
      second_combinations = 1;
      foreach (group_count[g])
        if (g < half)
          first_combinations = first_combinations * group_count[g];
        else
          second_combinations = second_combinations * group_count[g];
      if (longint'(first_combinations) * second_combinations > most_options)
        most_options = longint'(first_combinations) * second_combinations;
      for (int c = 0; c < first_combinations; c++) begin
        for (int e = 0; e < 4; e++) begin
          integer_sum = 0;
          choice = c;
          for (int g = 0; g < half; g++) begin
            integer_sum += values[group_offset[g] + 64 * (choice % group_count[g]) + e];
            choice = choice / group_count[g];
          end
          signature[32 * e +: 32] = integer_sum;
        end
        if (!first_half.exists(signature))
          first_half[signature] = c;
        else
          first_half_more[signature] = 1;
      end
      matched = 0;
      for (int c = 0; c < second_combinations && !matched; c++) begin
        for (int e = 0; e < 4; e++) begin
          integer_sum = target[e] - fixed[e];
          choice = c;
          for (int g = half; g < group_count.size(); g++) begin
            integer_sum -= values[group_offset[g] + 64 * (choice % group_count[g]) + e];
            choice = choice / group_count[g];
          end
          signature[32 * e +: 32] = integer_sum;
        end
        if (!first_half.exists(signature))
          continue;

        // Try every first half with that signature
        first_start = first_half[signature];
        first_end = first_half_more.exists(signature) ? first_combinations - 1 : first_start;
        for (int a = first_start; a <= first_end && !matched; a++) begin
          matched = 1;
          for (int e = 0; e < 64 && matched; e++) begin
            integer_sum = fixed[e];
            choice = a;
            for (int g = 0; g < half; g++) begin
              integer_sum += values[group_offset[g] + 64 * (choice % group_count[g]) + e];
              choice = choice / group_count[g];
            end
            choice = c;
            for (int g = half; g < group_count.size(); g++) begin
              integer_sum += values[group_offset[g] + 64 * (choice % group_count[g]) + e];
              choice = choice / group_count[g];
            end
            if (integer_sum != target[e])
              matched = 0;
          end
        end
      end
      if (!matched) begin
        $display("[%0t] slot %0d: no choice of versions for the rows of %0d keys that raced an invalidate gives the sum",
                 $time, bag.slot, group_count.size());
        foreach (bag.keys[i])
          versions[i] = current_version(bag.keys[i]);
        reference_bag(bag.keys, versions, expected);
        report_difference(bag, expected);
      end
    endfunction

    // Sketch row hashes: chunk k is key[10k+9:10k], rotated left per row
    function logic [9:0] rotate10(input logic [9:0] value, input int amount);
      logic [19:0] doubled;
      doubled = {value, value} << amount;
      return doubled[19:10];
    endfunction

    function logic [9:0] sketch_index(input key_t key, input int row);
      int rotations[4][3] = '{'{0, 0, 0}, '{3, 6, 9}, '{7, 4, 1}, '{5, 1, 2}};
      return key[9:0] ^ rotate10(key[19:10], rotations[row][0]) ^ rotate10(key[29:20], rotations[row][1]) ^
             rotate10(key[39:30], rotations[row][2]);
    endfunction

    // A key difference that leaves three rows' counters shared and moves the
    // given row's counter, found by elimination over GF(2)
    function key_t sketch_alias(input int row, input int pick);
      logic [39:0] equation[$];
      logic [39:0] pivot_row[40];
      bit has_pivot[40];
      logic [39:0] value;
      logic [9:0] column;
      key_t difference;
      int found;
      for (int s = 0; s < 4; s++)
        if (s != row)
          for (int i = 0; i < 10; i++) begin
            value = 40'h0;
            for (int j = 0; j < 40; j++) begin
              column = sketch_index(key_t'(40'h1) << j, s);
              value[j] = column[i];
            end
            equation.push_back(value);
          end

      // Reduce to one pivot row for each leading bit
      for (int j = 0; j < 40; j++)
        has_pivot[j] = 0;
      foreach (equation[e]) begin
        value = equation[e];
        for (int j = 39; j >= 0; j--)
          if (value[j] && has_pivot[j])
            value = value ^ pivot_row[j];
        for (int j = 39; j >= 0; j--)
          if (value[j]) begin
            for (int k = 0; k < 40; k++)
              if (has_pivot[k] && pivot_row[k][j])
                pivot_row[k] = pivot_row[k] ^ value;
            pivot_row[j] = value;
            has_pivot[j] = 1;
            break;
          end
      end

      // Take the pick-th kernel vector that moves the row
      found = 0;
      for (int f = 0; f < 40; f++) begin
        if (has_pivot[f])
          continue;
        difference = key_t'(40'h1) << f;
        for (int j = 0; j < 40; j++)
          if (has_pivot[j] && pivot_row[j][f])
            difference[j] = 1'b1;
        if (sketch_index(difference, row) != 10'h0) begin
          if (found == pick)
            return difference;
          found++;
        end
      end
      return 40'h0;
    endfunction

    // Nothing accepted is still owed
    function bit idle();
      for (int s = 0; s < 16; s++)
        if (slot_bags[s].size() != 0)
          return 0;
      return 1;
    endfunction

    function int open_bags();
      int count;
      count = 0;
      for (int s = 0; s < 16; s++)
        count += slot_bags[s].size();
      return count;
    endfunction

  endclass

endpackage
