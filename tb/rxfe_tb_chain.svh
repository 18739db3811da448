// ============================================================================
// rxfe_tb_chain.svh : receive chain model checked at the demodulator port
// ============================================================================

  // Every quantity here is indexed by the adc edge k at which the mixer's
  // product register takes its value. The bench knows the pin sample of every
  // edge, so the chain output is known once the few unknown instants (a word
  // load, a delay change, the end of a reset) are placed. Each unknown is a
  // candidate range, and the candidate whose outputs match the port is kept.

  // --------------------------------------------------------------------------
  // Unknowns
  // --------------------------------------------------------------------------

  typedef struct {
    int          kind;
    int          first;
    int          last;
    logic [31:0] value;
    int          at;
    real         timeout_time;
    string       what;
    bit          done;
    int          hits;
  } item_t;

  item_t items[$];

  // Demodulator outputs between two resets of the baseband path
  typedef struct {
    int j_first;
    int j_last;
    int dm;
  } segment_t;

  segment_t segments[$];

  int  chain_span;
  int  chain_checked = 0;
  int  chain_failed  = 0;
  real retune_worst  = -1.0;
  int  retunes_measured = 0;

  function automatic int adc_edge_at(input real when);
    int low;
    int high;
    int middle;
    low  = 1;
    high = adc_edges;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      if (adc_time[middle] <= when) low = middle;
      else high = middle - 1;
    end
    return low;
  endfunction

  function automatic void add_item(input int kind, input int first, input int last,
                                   input logic [31:0] value, input real timeout_time,
                                   input string what);
    item_t item;
    int    place;
    item.kind  = kind;
    item.first = first;
    item.last  = last;
    item.value = value;
    item.at    = first;
    item.timeout_time = timeout_time;
    item.what  = what;
    item.done  = 1'b0;
    item.hits  = 0;
    place = items.size();
    while (place > 0 && items[place - 1].first > first) place--;
    items.insert(place, item);
  endfunction

  // --------------------------------------------------------------------------
  // Model of the products
  // --------------------------------------------------------------------------

  int delay_start = 5 * 830 + PIN_TO_PRODUCT;

  function automatic logic [31:0] phase_at(input int k);
    logic [31:0] phase;
    logic [31:0] word;
    int          from;
    phase = 32'd0;
    word  = 32'd0;
    from  = 0;
    foreach (items[n]) begin
      if (items[n].at > k) continue;
      if (items[n].kind == ITEM_LOAD) begin
        phase = phase + word * 32'(items[n].at - 1 - from) + items[n].value;
        word  = items[n].value;
        from  = items[n].at;
      end else if (items[n].kind == ITEM_CLEAR) begin
        phase = 32'd0;
        word  = 32'd0;
        from  = items[n].at;
      end
    end
    return phase + word * 32'(k - from);
  endfunction

  function automatic int sample_at(input int k);
    int delay;
    delay = delay_start;
    foreach (items[n]) begin
      if (items[n].at > k) continue;
      if (items[n].kind == ITEM_DELAY) delay = int'(items[n].value);
    end
    if (k - delay < 1) return 0;
    return x_hist[k - delay];
  endfunction

  // A fill item holds the products at zero from the edge in its value (the
  // reset) up to its placed edge
  function automatic void product_at(input int k, output int product_i, output int product_q);
    logic [31:0] phase;
    longint      sample;
    product_i = 0;
    product_q = 0;
    if (k < 1) return;
    foreach (items[n]) begin
      if (items[n].kind == ITEM_FILL && k >= int'(items[n].value) && k < items[n].at) return;
    end
    sample = sample_at(k);
    phase  = phase_at(k);
    product_i = wrap_bits((sample * table_cos(phase) + 512) >>> 10, 16);
    product_q = wrap_bits((-(sample * table_sin(phase)) + 512) >>> 10, 16);
  endfunction

  // Product, CIC, FIR1 and FIR2 values by product index
  int stage_p_i[];
  int stage_p_q[];
  int stage_c_i[];
  int stage_c_q[];
  int stage_1_i[];
  int stage_1_q[];
  int stage_2_i[];
  int stage_2_q[];

  // The same products for a run of indices, walking the placed items once
  function automatic void products_range(input int start, input int high);
    int          order[$];
    int          zero_from[$];
    int          zero_to[$];
    int          next;
    int          delay;
    logic [31:0] phase;
    logic [31:0] word;
    longint      sample;
    bit          zero;

    // Items by placed edge, and the zero zones of the fills
    foreach (items[n]) begin
      int place;
      if (items[n].kind == ITEM_FILL && items[n].at > start && int'(items[n].value) <= high) begin
        zero_from.push_back(int'(items[n].value));
        zero_to.push_back(items[n].at);
      end
      place = order.size();
      while (place > 0 && items[order[place - 1]].at > items[n].at) place--;
      order.insert(place, n);
    end

    // State before the first index
    phase = 32'd0;
    word  = 32'd0;
    delay = delay_start;
    next  = 0;
    if (start > 1) phase = phase_at(start - 1);
    while (next < order.size() && items[order[next]].at < start) begin
      if (items[order[next]].kind == ITEM_LOAD)  word = items[order[next]].value;
      if (items[order[next]].kind == ITEM_CLEAR) word = 32'd0;
      if (items[order[next]].kind == ITEM_DELAY) delay = int'(items[order[next]].value);
      next++;
    end

    for (int k = start; k <= high; k++) begin
      phase = phase + word;
      while (next < order.size() && items[order[next]].at == k) begin
        case (items[order[next]].kind)
          ITEM_LOAD: begin
            phase = phase - word + items[order[next]].value;
            word  = items[order[next]].value;
          end
          ITEM_CLEAR: begin
            phase = 32'd0;
            word  = 32'd0;
          end
          ITEM_DELAY: delay = int'(items[order[next]].value);
          default: ;
        endcase
        next++;
      end
      zero = (k < 1);
      foreach (zero_from[m]) if (k >= zero_from[m] && k < zero_to[m]) zero = 1'b1;
      if (zero) begin
        stage_p_i[k] = 0;
        stage_p_q[k] = 0;
      end else begin
        sample = (k - delay >= 1) ? x_hist[k - delay] : 0;
        stage_p_i[k] = wrap_bits((sample * table_cos(phase) + 512) >>> 10, 16);
        stage_p_q[k] = wrap_bits((-(sample * table_sin(phase)) + 512) >>> 10, 16);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Filters over a range of product indices
  // --------------------------------------------------------------------------

  // Tap counts are variables so that the filter loops stay loops
  int cic_count  = 22;
  int fir1_count = 24;
  int fir2_count = 8;

  function automatic void size_stages();
    int size;
    size = x_hist.size() + 64;
    stage_p_i = new[size];
    stage_p_q = new[size];
    stage_c_i = new[size];
    stage_c_q = new[size];
    stage_1_i = new[size];
    stage_1_q = new[size];
    stage_2_i = new[size];
    stage_2_q = new[size];
  endfunction

  function automatic int stage_value(ref int stage[], input int k);
    if (k < 0 || k >= stage.size()) return 0;
    return stage[k];
  endfunction

  // FIR2 output for every index in [low, high], from the products alone.
  // With a decimation phase given (0 to 31), only the indices that feed an
  // output of that phase are computed.
  function automatic void compute_range(input int low, input int high, input int phase = -1);
    int     start;
    int     step_c;
    int     step_1;
    int     step_2;
    int     first;
    longint sum_i;
    longint sum_q;
    if (high >= stage_2_i.size()) high = stage_2_i.size() - 1;
    start = low - chain_span;
    if (start < 0) start = 0;
    step_c = (phase < 0) ? 1 : 8;
    step_1 = (phase < 0) ? 1 : 16;
    step_2 = (phase < 0) ? 1 : 32;

    products_range(start, high);

    first = start + cic_count - 1;
    if (phase >= 0) first += ((phase - first) % 8 + 8) % 8;
    for (int k = first; k <= high; k += step_c) begin
      sum_i = 0;
      sum_q = 0;
      for (int n = 0; n < cic_count; n++) begin
        if (k - n >= 0) begin
          sum_i += longint'(cic_taps[n]) * stage_p_i[k - n];
          sum_q += longint'(cic_taps[n]) * stage_p_q[k - n];
        end
      end
      stage_c_i[k] = wrap_bits((longint'(wrap_bits(sum_i, 25)) + 256) >>> 9, 16);
      stage_c_q[k] = wrap_bits((longint'(wrap_bits(sum_q, 25)) + 256) >>> 9, 16);
    end

    first = start + cic_count - 1 + 8 * (fir1_count - 1);
    if (phase >= 0) first += ((phase - first) % 16 + 16) % 16;
    for (int k = first; k <= high; k += step_1) begin
      sum_i = 0;
      sum_q = 0;
      for (int n = 0; n < fir1_count; n++) begin
        if (k - 8 * n >= 0) begin
          sum_i += longint'(fir1_taps[n]) * stage_c_i[k - 8 * n];
          sum_q += longint'(fir1_taps[n]) * stage_c_q[k - 8 * n];
        end
      end
      stage_1_i[k] = saturate((sum_i + 16384) >>> 15, 16);
      stage_1_q[k] = saturate((sum_q + 16384) >>> 15, 16);
    end

    first = (low > 0) ? low : 0;
    if (phase >= 0) first += ((phase - first) % 32 + 32) % 32;
    for (int k = first; k <= high; k += step_2) begin
      sum_i = 0;
      sum_q = 0;
      for (int n = 0; n < fir2_count; n++) begin
        if (k - 16 * n >= 0) begin
          sum_i += longint'(fir2_taps[n]) * stage_1_i[k - 16 * n];
          sum_q += longint'(fir2_taps[n]) * stage_1_q[k - 16 * n];
        end
      end
      stage_2_i[k] = saturate((sum_i + 16384) >>> 15, 16);
      stage_2_q[k] = saturate((sum_q + 16384) >>> 15, 16);
    end
  endfunction

  // Against the last computed range
  function automatic bit output_matches(input int j, input int dm);
    int k;
    k = 32 * j + dm;
    if (k < 0 || k >= stage_2_i.size()) return 1'b0;
    return stage_2_i[k] == demod_i_log[j] && stage_2_q[k] == demod_q_log[j];
  endfunction

  // --------------------------------------------------------------------------
  // Placing the unknowns
  // --------------------------------------------------------------------------

  localparam int SEGMENT_SKIP  = 20;
  localparam int COMPARE_COUNT = 10;

  function automatic int segment_of(input int j);
    foreach (segments[s]) if (j >= segments[s].j_first && j <= segments[s].j_last) return s;
    return -1;
  endfunction

  // Outputs of segment s whose products lie in [from, to) and past its skip
  function automatic void outputs_between(input int s, input int from, input int to, ref int picked[$]);
    picked.delete();
    for (int j = segments[s].j_first + SEGMENT_SKIP; j <= segments[s].j_last; j++) begin
      if (32 * j + segments[s].dm - chain_span >= from && 32 * j + segments[s].dm < to) picked.push_back(j);
      if (picked.size() >= COMPARE_COUNT) break;
    end
  endfunction

  function automatic bit all_match(ref int picked[$], input int dm);
    if (picked.size() == 0) return 1'b0;
    compute_range(32 * picked[0] + dm, 32 * picked[picked.size() - 1] + dm, ((dm % 32) + 32) % 32);
    foreach (picked[n]) if (!output_matches(picked[n], dm)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit matches_computed(ref int picked[$], input int dm);
    foreach (picked[n]) if (!output_matches(picked[n], dm)) return 1'b0;
    return 1'b1;
  endfunction

  // Outputs large enough that a wrong phase cannot match them by chance
  function automatic bit busy_outputs(input int j, input int count);
    for (int n = j; n < j + count; n++) begin
      if ((demod_i_log[n] < 0 ? -demod_i_log[n] : demod_i_log[n]) + (demod_q_log[n] < 0 ? -demod_q_log[n] : demod_q_log[n]) < 16) return 1'b0;
    end
    return 1'b1;
  endfunction

  // A segment's decimation phase is found on outputs past every fill and
  // clear near its start, jointly with the one word load that they follow
  function automatic bit place_segment(input int s, input int dm_low, input int dm_high);
    int picked[$];
    int load;
    int settle;
    int j_start;
    int k_low;
    picked.delete();

    k_low  = dm_low + 32 * segments[s].j_first;
    settle = k_low;
    load   = -1;
    foreach (items[n]) begin
      if (items[n].last < k_low - 400 || items[n].first > dm_high + 32 * (segments[s].j_first + SEGMENT_SKIP)) continue;
      if (items[n].kind == ITEM_LOAD) load = n;
      else if (items[n].last + chain_span > settle) settle = items[n].last + chain_span;
    end
    if (load >= 0 && items[load].last + chain_span > settle) settle = items[load].last + chain_span;

    // Past the settling, on outputs that are not all zero
    j_start = segments[s].j_first + SEGMENT_SKIP;
    while (32 * j_start + dm_low < settle) j_start++;
    while (j_start + 8 <= segments[s].j_last && !busy_outputs(j_start, 4)) j_start++;
    for (int j = j_start; j <= segments[s].j_last && picked.size() < 8; j++) picked.push_back(j);
    if (picked.size() < 8) return 1'b0;
    for (int at = (load < 0 ? 0 : items[load].first); at <= (load < 0 ? 0 : items[load].last); at++) begin
      if (load >= 0) items[load].at = at;
      compute_range(32 * picked[0] + dm_low, 32 * picked[7] + dm_high);
      for (int dm = dm_low; dm <= dm_high; dm++) begin
        if (matches_computed(picked, dm)) begin
          if (load >= 0) items[load].done = 1'b1;
          segments[s].dm = dm;
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Candidates for one item, judged on the outputs after it and before the next
  function automatic int place_item(input int n, input int next_first);
    int picked[$];
    int s;
    int hits;
    int first_hit;
    int j_probe;
    hits = 0;
    first_hit = -1;
    j_probe = -1;
    for (int j = 0; j < demod_i_log.size(); j++) begin
      s = segment_of(j);
      if (s >= 0 && 32 * j + segments[s].dm >= items[n].first) begin
        j_probe = j;
        break;
      end
    end
    if (j_probe < 0) return -1;
    s = segment_of(j_probe);
    outputs_between(s, items[n].first - chain_span, next_first, picked);
    if (picked.size() == 0) return -1;
    for (int at = items[n].first; at <= items[n].last; at++) begin
      items[n].at = at;
      if (all_match(picked, segments[s].dm)) begin
        hits++;
        if (first_hit < 0) first_hit = at;
      end
    end
    items[n].at = (first_hit >= 0) ? first_hit : items[n].first;
    if (hits == 0) return 0;
    return hits;
  endfunction

  // Two items too close to be told apart one at a time are placed together.
  // Gives the number of distinct edges of the second item that match.
  function automatic int place_pair(input int n, input int next_first);
    int picked[$];
    int s;
    int j_probe;
    int first_a;
    int first_b;
    int last_b_hit;
    int distinct;
    j_probe = -1;
    for (int j = 0; j < demod_i_log.size(); j++) begin
      s = segment_of(j);
      if (s >= 0 && 32 * j + segments[s].dm >= items[n].first) begin
        j_probe = j;
        break;
      end
    end
    if (j_probe < 0) return -1;
    s = segment_of(j_probe);
    outputs_between(s, items[n].first - chain_span, next_first, picked);
    if (picked.size() == 0) return -1;
    first_a = -1;
    first_b = -1;
    last_b_hit = -1;
    distinct = 0;
    for (int b = items[n + 1].first; b <= items[n + 1].last; b++) begin
      bit b_hit;
      b_hit = 1'b0;
      items[n + 1].at = b;
      for (int a = items[n].first; a <= items[n].last; a++) begin
        items[n].at = a;
        if (all_match(picked, segments[s].dm)) begin
          b_hit = 1'b1;
          if (first_a < 0) begin
            first_a = a;
            first_b = b;
          end
          break;
        end
      end
      if (b_hit) distinct++;
    end
    items[n].at = (first_a >= 0) ? first_a : items[n].first;
    items[n + 1].at = (first_b >= 0) ? first_b : items[n + 1].first;
    return distinct;
  endfunction

  // --------------------------------------------------------------------------
  // Whole-run check
  // --------------------------------------------------------------------------

  task automatic analyse_chain();
    int  hits;
    int  next_first;
    int  adc_at_timeout;
    int  latency;
    int  total;

    chain_span = 21 + 8 * 23 + 16 * 7;
    size_stages();

    // Segments in time order, each followed by the unknowns inside it
    foreach (segments[s]) begin
      int j_first;
      int k_end;
      j_first = segments[s].j_first + SEGMENT_SKIP;
      if (j_first > segments[s].j_last) continue;
      if (!place_segment(s, adc_edge_at(demod_time[j_first] - CHAIN_LATENCY_MAX) - 32 * j_first,
                            adc_edge_at(demod_time[j_first] - CHAIN_LATENCY_MIN) - 32 * j_first)) begin
        miss($sformatf("baseband segment %0d (outputs %0d to %0d) matches no decimation phase",
                       s, segments[s].j_first, segments[s].j_last));
        return;
      end
      note($sformatf("baseband segment %0d: outputs %0d to %0d, product index 32 j + %0d, latency %0.0f ns",
                     s, segments[s].j_first, segments[s].j_last, segments[s].dm,
                     demod_time[j_first] - adc_time[32 * j_first + segments[s].dm]));
      k_end = 32 * segments[s].j_last + segments[s].dm;

      foreach (items[n]) begin
        int measured;
        if (items[n].done) continue;
        if (items[n].first < 32 * segments[s].j_first + segments[s].dm - 400 || items[n].first > k_end) continue;
        next_first = (n + 1 < items.size()) ? items[n + 1].first : 32'h7FFF_FFFF;
        measured = n;
        hits = place_item(n, next_first);
        items[n].done = 1'b1;
        if (hits < 0 && n + 1 < items.size() && items[n + 1].first <= items[n].last + chain_span) begin
          next_first = (n + 2 < items.size()) ? items[n + 2].first : 32'h7FFF_FFFF;
          hits = place_pair(n, next_first);
          items[n + 1].done = 1'b1;
          measured = n + 1;
        end
        if (hits < 0) begin
          if (items[measured].timeout_time > 0.0) miss($sformatf("%s: no output to place it by", items[measured].what));
          continue;
        end
        if (hits == 0) begin
          miss($sformatf("%s: baseband matches no candidate edge from %0d to %0d", items[measured].what,
                         items[measured].first, items[measured].last));
          continue;
        end
        items[measured].hits = hits;
        if (items[measured].kind == ITEM_LOAD && items[measured].timeout_time > 0.0) begin
          adc_at_timeout = adc_edge_at(items[measured].timeout_time);
          latency = items[measured].at - adc_at_timeout;
          if (hits > 1) begin
            miss($sformatf("%s: %0d candidate edges match, retune not measured", items[measured].what, hits));
            continue;
          end
          note($sformatf("%s: first product on the new word %0d adc cycles after the timeout edge", items[measured].what, latency));
          retunes_measured++;
          if (latency > retune_worst) retune_worst = latency;
          if (latency > 12) miss($sformatf("%s: retune took %0d adc cycles, more than 12", items[measured].what, latency));
        end
      end
    end

    // Every output against the placed model
    total = 0;
    compute_range(1, x_hist.size() - 1);
    foreach (segments[s]) begin
      for (int j = segments[s].j_first + SEGMENT_SKIP; j <= segments[s].j_last; j++) begin
        int k;
        k = 32 * j + segments[s].dm;
        total++;
        if (!output_matches(j, segments[s].dm)) begin
          chain_failed++;
          if (chain_failed <= 5) begin
            miss($sformatf("baseband output %0d: (%0d, %0d), model (%0d, %0d)", j, demod_i_log[j], demod_q_log[j],
                           stage_value(stage_2_i, k), stage_value(stage_2_q, k)));
          end
        end
      end
    end
    chain_checked = total;
    note($sformatf("baseband: %0d outputs compared with the chain model, %0d differ", total, chain_failed));
    if (total == 0) miss("baseband: no output compared");
  endtask
