// Glassfish-FT reference model

package glassfish_model_pkg;

  localparam int SLOTS = 4;
  localparam int BUCKETS = 256;
  localparam int CAPACITY = 2048;
  localparam int RECORDS = 16384;
  localparam int CLOCK_SLACK = 4;
  localparam int CONFIG_WINDOW = 16;
  localparam int RELOCATION_WINDOW = 32;

  localparam logic [2:0] ACTION_MISS = 3'd0;
  localparam logic [2:0] ACTION_HIT = 3'd1;
  localparam logic [2:0] ACTION_INSERT = 3'd2;
  localparam logic [2:0] ACTION_COOKIE = 3'd3;
  localparam logic [2:0] ACTION_ACCEPTED = 3'd4;
  localparam logic [2:0] ACTION_REJECTED = 3'd5;
  localparam logic [2:0] ACTION_DELETE = 3'd6;

  localparam int CLASS_SYN = 0;
  localparam int CLASS_RST = 1;
  localparam int CLASS_ACK = 2;
  localparam int CLASS_OTHER = 3;

  localparam logic [7:0] FLAG_FIN = 8'h01;
  localparam logic [7:0] FLAG_SYN = 8'h02;
  localparam logic [7:0] FLAG_RST = 8'h04;
  localparam logic [7:0] FLAG_PSH = 8'h08;
  localparam logic [7:0] FLAG_ACK = 8'h10;

  typedef struct {
    logic [295:0] tuple;
    logic [7:0]   flags;
    logic [1:0]   mss;
    logic [31:0]  ack;
    logic [15:0]  tag;
    longint       offer_cycle;
    longint       take_cycle;
    longint       result_cycle;
    bit           back_to_back;
  } lookup_t;

  typedef struct packed {
    logic        hit;
    logic [2:0]  action;
    logic [5:0]  backend;
    logic [31:0] cookie;
    logic [15:0] tag;
  } result_t;

  typedef struct packed {
    logic [7:0]  index;
    logic [7:0]  alt;
    logic [19:0] fingerprint;
    logic [6:0]  backend_index;
  } hash_t;

  // Test-side random numbers
  // A generator of its own keeps every run repeatable from its seed,
  // whatever seeds the simulator is given.
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic void random_seed(longint unsigned seed);
    random_state = seed ^ 64'h9E3779B97F4A7C15;
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [295:0] random_tuple();
    logic [295:0] tuple;
    for (int k = 0; k < 10; k++) tuple[32*k +: 32] = random32();
    return tuple;
  endfunction

  function automatic int packet_class(logic [7:0] flags);
    if (flags[2]) return CLASS_RST;
    if (flags[1] && !flags[4]) return CLASS_SYN;
    if (flags[4] && !flags[1]) return CLASS_ACK;
    return CLASS_OTHER;
  endfunction

  function automatic string action_name(logic [2:0] action);
    case (action)
      ACTION_MISS: return "miss";
      ACTION_HIT: return "hit";
      ACTION_INSERT: return "insert";
      ACTION_COOKIE: return "cookie issued";
      ACTION_ACCEPTED: return "cookie accepted";
      ACTION_REJECTED: return "cookie rejected";
      ACTION_DELETE: return "delete";
      default: return "action 7";
    endcase
  endfunction

  // Hashes

  function automatic logic [31:0] tuple_crc(logic [295:0] tuple);
    logic [31:0] remainder;
    logic feedback;
    remainder = 32'hFFFFFFFF;
    for (int k = 295; k >= 0; k--) begin
      feedback = remainder[31] ^ tuple[k];
      remainder = {remainder[30:0], 1'b0};
      if (feedback) remainder ^= 32'h04C11DB7;
    end
    return remainder;
  endfunction

  function automatic logic [7:0] fingerprint_hash(logic [19:0] fingerprint);
    return fingerprint[7:0] ^ fingerprint[15:8] ^ {fingerprint[19:16], fingerprint[19:16]};
  endfunction

  function automatic hash_t flow_hash(logic [295:0] tuple);
    logic [31:0] crc;
    hash_t hash;
    crc = tuple_crc(tuple);
    hash.index = crc[7:0];
    hash.fingerprint = crc[27:8];
    hash.alt = crc[7:0] ^ fingerprint_hash(crc[27:8]);
    hash.backend_index = crc[31:25];
    return hash;
  endfunction

  // Tuples with a chosen bucket pair
  // The CRC is affine in the tuple bits, so 16 tuple bits move {index,
  // fingerprint hash} by a linear map. A 16-bit field whose map is one to one
  // is chosen, and its inverse is tabulated once.
  logic [15:0] field_for_key [65536];
  int          pair_field = -1;

  function automatic logic [15:0] pair_key(logic [295:0] tuple);
    hash_t hash;
    hash = flow_hash(tuple);
    return {hash.index, fingerprint_hash(hash.fingerprint)};
  endfunction

  function automatic bit try_pair_field(int offset);
    logic [15:0] basis [16];
    logic [15:0] zero_key;
    logic [15:0] key;
    bit          seen [65536];
    zero_key = pair_key('0);
    for (int b = 0; b < 16; b++) basis[b] = pair_key(296'(1) << (offset + b)) ^ zero_key;
    for (int v = 0; v < 65536; v++) seen[v] = 0;
    for (int v = 0; v < 65536; v++) begin
      key = 0;
      for (int b = 0; b < 16; b++) if (v[b]) key ^= basis[b];
      if (seen[key]) return 0;
      seen[key] = 1;
      field_for_key[key] = v[15:0];
    end
    pair_field = offset;
    return 1;
  endfunction

  function automatic bit build_pair_table();
    int offsets [6] = '{24, 8, 100, 280, 136, 200};
    foreach (offsets[k]) if (try_pair_field(offsets[k])) return 1;
    return 0;
  endfunction

  function automatic logic [295:0] tuple_with_pair(logic [295:0] base, logic [7:0] index, logic [7:0] fingerprint_mix);
    logic [295:0] tuple;
    logic [15:0]  key;
    tuple = base;
    tuple[pair_field +: 16] = 0;
    key = pair_key(tuple);
    tuple[pair_field +: 16] = field_for_key[key ^ {index, fingerprint_mix}];
    return tuple;
  endfunction

  // SipHash-1-3 and cookies

  function automatic logic [63:0] rotate(logic [63:0] value, int count);
    return (value << count) | (value >> (64 - count));
  endfunction

  function automatic void sip_round(inout logic [63:0] v0, inout logic [63:0] v1, inout logic [63:0] v2, inout logic [63:0] v3);
    v0 = v0 + v1;
    v1 = rotate(v1, 13) ^ v0;
    v0 = rotate(v0, 32);
    v2 = v2 + v3;
    v3 = rotate(v3, 16) ^ v2;
    v0 = v0 + v3;
    v3 = rotate(v3, 21) ^ v0;
    v2 = v2 + v1;
    v1 = rotate(v1, 17) ^ v2;
    v2 = rotate(v2, 32);
  endfunction

  // Byte k of the 39-byte message sits at message[8k +: 8]
  function automatic logic [63:0] siphash13(logic [63:0] k0, logic [63:0] k1, logic [311:0] message);
    logic [63:0] v0, v1, v2, v3, word;
    v0 = k0 ^ 64'h736F6D6570736575;
    v1 = k1 ^ 64'h646F72616E646F6D;
    v2 = k0 ^ 64'h6C7967656E657261;
    v3 = k1 ^ 64'h7465646279746573;
    for (int block = 0; block < 5; block++) begin
      if (block < 4) word = message[64*block +: 64];
      else word = {8'd39, message[311:256]};
      v3 ^= word;
      sip_round(v0, v1, v2, v3);
      v0 ^= word;
    end
    v2 ^= 64'hFF;
    for (int r = 0; r < 3; r++) sip_round(v0, v1, v2, v3);
    return v0 ^ v1 ^ v2 ^ v3;
  endfunction

  function automatic logic [18:0] cookie_mac(logic [295:0] tuple, logic [15:0] time_value, logic [1:0] mss,
                                             logic [5:0] backend, logic [127:0] secret);
    logic [311:0] message;
    logic [63:0]  k1;
    logic [63:0]  digest;
    for (int k = 0; k < 37; k++) message[8*k +: 8] = tuple[295 - 8*k -: 8];
    message[8*37 +: 8] = {3'b000, time_value[4:0]};
    message[8*38 +: 8] = {mss, backend};
    k1 = secret[127:64] ^ {53'b0, time_value[15:5]};
    digest = siphash13(secret[63:0], k1, message);
    return digest[18:0];
  endfunction

  function automatic logic [31:0] make_cookie(logic [295:0] tuple, logic [15:0] time_value, logic [1:0] mss,
                                              logic [5:0] backend, logic [127:0] secret);
    return {time_value[4:0], mss, backend, cookie_mac(tuple, time_value, mss, backend, secret)};
  endfunction

  function automatic bit cookie_valid(logic [295:0] tuple, logic [31:0] cookie, logic [15:0] now, logic [127:0] secret);
    logic [15:0] issued;
    for (int back = 0; back < 2; back++) begin
      issued = now - 16'(back);
      if (cookie[31:27] == issued[4:0] &&
          cookie_mac(tuple, issued, cookie[26:25], cookie[24:19], secret) == cookie[18:0]) return 1;
    end
    return 0;
  endfunction

  // Register shadow

  logic        enable = 0;
  int          threshold_old = 0;
  int          threshold_new = 0;
  longint      threshold_from = 0;
  longint      threshold_until = -1;
  int          age_limit = 0;
  longint      age_limit_since = 0;
  logic [127:0] secret = '0;
  longint      secret_until = -1;
  logic [5:0]  backend_old [128];
  logic [5:0]  backend_new [128];
  longint      backend_from [128];
  longint      backend_until [128];
  logic [31:0] register_value [1024];

  // Time counters
  // Each counter is known as a load value and the window of cycles in which
  // the load can have taken effect.
  typedef struct {
    longint value;
    longint cycle_low;
    longint cycle_high;
    longint period;
    bit     phase_known;
  } counter_t;

  counter_t cookie_time;
  counter_t age_time;

  function automatic longint counter_low(counter_t counter, longint cycle);
    longint elapsed;
    if (counter.period == 0) return counter.value;
    elapsed = cycle - counter.cycle_high - CLOCK_SLACK;
    if (elapsed < 0) return counter.value;
    return counter.value + elapsed / counter.period;
  endfunction

  function automatic longint counter_high(counter_t counter, longint cycle);
    longint elapsed;
    if (counter.period == 0) return counter.value;
    elapsed = cycle - counter.cycle_low + CLOCK_SLACK;
    if (elapsed < 0) return counter.value;
    return counter.value + elapsed / counter.period;
  endfunction

  // Table
  typedef struct {
    bit           used;
    bit           maybe;
    bit           aged;
    bit           unsure_add;
    longint       sure_aged_cycle;
    logic [295:0] tuple;
    logic [5:0]   backend;
    longint       time_low;
    longint       time_high;
    logic [7:0]   index;
    logic [7:0]   alt;
    logic [19:0]  fingerprint;
    int           place;
    int           slot;
  } entry_t;

  localparam int PLACE_BANK0 = 0;
  localparam int PLACE_BANK1 = 1;
  localparam int PLACE_EITHER = 2;

  entry_t entries [RECORDS];
  int     free_records [$];
  int     members [2][BUCKETS][$];
  int     slot_owner [BUCKETS][SLOTS];
  int     present_count = 0;
  int     maybe_count = 0;
  int     reclaimed_low = 0;
  int     occupancy_peak = 0;
  longint sweep_horizon = -1;
  longint last_sweep_take = 0;

  // Pending relocation
  bit     relocation_pending = 0;
  int     relocation_victim = -1;
  logic [7:0] relocation_from = 0;
  logic [7:0] relocation_to = 0;
  bit     relocation_moves = 0;
  longint relocation_until = 0;
  longint relocation_unsure_until = -1;

  // Counts of what the model has seen
  longint count_lookups = 0;
  longint count_hits = 0;
  longint count_inserts = 0;
  longint count_unsure_inserts = 0;
  longint count_cookies_issued = 0;
  longint count_cookies_accepted = 0;
  longint count_cookies_rejected = 0;
  longint count_deletes = 0;
  longint count_misses = 0;
  longint count_relocations = 0;
  longint count_known_reclaims = 0;
  longint count_unsure_drops = 0;
  longint count_unsure_relocations = 0;
  longint count_syn_inserts = 0;
  bit     model_lost = 0;
  string  model_lost_reason = "";

  // Lookups taken back to back that inserted or renewed, up to WRITE_RUN
  localparam int WRITE_RUN = 4;
  int     writes_in_row = 0;
  bit     renewal_possible = 0;

  // Tri-state values are a set of possible bits: 1 = can be 0, 2 = can be 1
  localparam int NO = 1;
  localparam int YES = 2;
  localparam int EITHER = 3;

  function automatic int tri_not(int value);
    return {value[0], value[1]};
  endfunction

  function automatic int tri_and(int a, int b);
    int result;
    result = 0;
    if (a[1] && b[1]) result |= YES;
    if (a[0] || b[0]) result |= NO;
    return result;
  endfunction

  function automatic int tri_or(int a, int b);
    return tri_not(tri_and(tri_not(a), tri_not(b)));
  endfunction

  function automatic void lose_track(string reason);
    if (!model_lost) model_lost_reason = reason;
    model_lost = 1;
  endfunction

  // Reset and clear

  function automatic void clear_table();
    free_records.delete();
    for (int r = RECORDS - 1; r >= 0; r--) begin
      entries[r].used = 0;
      free_records.push_back(r);
    end
    for (int bank = 0; bank < 2; bank++)
      for (int b = 0; b < BUCKETS; b++) members[bank][b].delete();
    for (int b = 0; b < BUCKETS; b++)
      for (int s = 0; s < SLOTS; s++) slot_owner[b][s] = -1;
    present_count = 0;
    maybe_count = 0;
    reclaimed_low = 0;
    occupancy_peak = 0;
    sweep_horizon = -1;
    last_sweep_take = 0;
    relocation_pending = 0;
    relocation_unsure_until = -1;
  endfunction

  function automatic void core_reset(longint cycle);
    clear_table();
    enable = 0;
    threshold_old = 0;
    threshold_new = 0;
    threshold_until = -1;
    age_limit = 0;
    age_limit_since = cycle;
    secret = '0;
    secret_until = -1;
    threshold_from = 0;
    for (int n = 0; n < 128; n++) begin
      backend_old[n] = 0;
      backend_new[n] = 0;
      backend_from[n] = 0;
      backend_until[n] = -1;
    end
    for (int n = 0; n < 1024; n++) register_value[n] = 0;
    register_value[0] = 32'h474C4654;
    cookie_time = '{value: 0, cycle_low: cycle, cycle_high: cycle, period: 0, phase_known: 1};
    age_time = '{value: 0, cycle_low: cycle, cycle_high: cycle, period: 0, phase_known: 1};
    count_lookups = 0;
    count_hits = 0;
    count_inserts = 0;
    count_unsure_inserts = 0;
    count_cookies_issued = 0;
    count_cookies_accepted = 0;
    count_cookies_rejected = 0;
    count_deletes = 0;
    count_misses = 0;
    count_relocations = 0;
    count_known_reclaims = 0;
    count_unsure_drops = 0;
    count_unsure_relocations = 0;
    count_syn_inserts = 0;
    writes_in_row = 0;
  endfunction

  // Register writes
  // accept is the cycle in which the address was taken, response the cycle of
  // the write response. The core can apply the write anywhere between them
  // and up to eight cycles after the response.
  function automatic void register_write(logic [11:0] address, logic [31:0] data, longint accept, longint response);
    int word;
    int n;
    word = int'(address[11:2]);
    case (address)
      12'h004: begin
        enable = data[0];
        register_value[word] = {31'b0, data[0]};
      end
      12'h00C: begin
        threshold_until = response + CONFIG_WINDOW;
        register_value[word] = {20'b0, data[11:0]};
      end
      12'h010: begin
        age_limit = int'(data[9:0]);
        if (age_limit > 511) age_limit = 511;
        age_limit_since = response + 8;
        register_value[word] = {22'b0, data[9:0]};
      end
      12'h014: begin
        age_time.period = data;
        age_time.phase_known = 0;
        register_value[word] = data;
      end
      12'h018: begin
        cookie_time.period = data;
        cookie_time.phase_known = 0;
        register_value[word] = data;
      end
      12'h01C: begin
        cookie_time.value = longint'(data[15:0]);
        cookie_time.cycle_low = accept;
        cookie_time.cycle_high = response + 8;
        cookie_time.phase_known = 1;
      end
      12'h020: begin
        age_time.value = longint'(data[9:0]);
        age_time.cycle_low = accept;
        age_time.cycle_high = response + 8;
        age_time.phase_known = 1;
      end
      12'h030, 12'h034, 12'h038, 12'h03C: begin
        secret[32*(word - 12) +: 32] = data;
        secret_until = response + CONFIG_WINDOW;
      end
      default: begin
        if (address >= 12'h400 && address <= 12'h5FC) begin
          n = word - 256;
          backend_until[n] = response + CONFIG_WINDOW;
          register_value[word] = {26'b0, data[5:0]};
        end
      end
    endcase
  endfunction

  // A write to the threshold or the backend table can reach lookups from the
  // cycle its address is taken. register_write closes the window once the
  // response is known. A write that ended without OKAY leaves both values
  // open until the next write.
  function automatic void register_write_begin(logic [11:0] address, logic [31:0] data, longint accept);
    int n;
    if (address == 12'h00C) begin
      threshold_old = threshold_new;
      threshold_new = int'(data[11:0]);
      threshold_from = accept;
      threshold_until = 64'h7FFF_FFFF_FFFF_FFFF;
    end else if (address >= 12'h400 && address <= 12'h5FC && address[1:0] == 0) begin
      n = int'(address[11:2]) - 256;
      backend_old[n] = backend_new[n];
      backend_new[n] = data[5:0];
      backend_from[n] = accept;
      backend_until[n] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
  endfunction

  // Configuration seen by a lookup taken in a given cycle

  // A lookup decided before the write was taken sees the old value, one taken
  // after the window sees the new value, and one in flight between may see
  // either
  function automatic void threshold_range(longint take, longint decided, output int low, output int high);
    if (decided < threshold_from || take > threshold_until) begin
      low = (decided < threshold_from) ? threshold_old : threshold_new;
      high = low;
    end else begin
      low = (threshold_old < threshold_new) ? threshold_old : threshold_new;
      high = (threshold_old < threshold_new) ? threshold_new : threshold_old;
    end
  endfunction

  function automatic bit backend_allowed(logic [6:0] n, longint take, longint decided, logic [5:0] backend);
    if (decided < backend_from[n]) return backend == backend_old[n];
    if (take > backend_until[n]) return backend == backend_new[n];
    return backend == backend_old[n] || backend == backend_new[n];
  endfunction

  // Bucket loads and occupancy bounds

  function automatic void bucket_load(int bank, logic [7:0] bucket, output int low, output int high);
    entry_t entry;
    low = 0;
    high = 0;
    for (int k = 0; k < members[bank][bucket].size(); k++) begin
      entry = entries[members[bank][bucket][k]];
      high++;
      if (entry.place == bank && !entry.maybe) low++;
    end
  endfunction

  function automatic int bucket_free(int bank, logic [7:0] bucket);
    int low, high;
    bucket_load(bank, bucket, low, high);
    if (high < SLOTS) return YES;
    if (low >= SLOTS) return NO;
    return EITHER;
  endfunction

  function automatic int occupancy_low();
    return present_count;
  endfunction

  function automatic int occupancy_high();
    return present_count + maybe_count - reclaimed_low;
  endfunction

  function automatic int below(int limit);
    int result;
    result = 0;
    if (occupancy_low() < limit) result |= YES;
    if (occupancy_high() >= limit) result |= NO;
    return result;
  endfunction

  // Record bookkeeping

  function automatic void list_remove(int bank, logic [7:0] bucket, int id);
    for (int k = 0; k < members[bank][bucket].size(); k++) begin
      if (members[bank][bucket][k] == id) begin
        members[bank][bucket].delete(k);
        return;
      end
    end
  endfunction

  function automatic void unplace(int id);
    if (entries[id].place != PLACE_BANK1) list_remove(0, entries[id].index, id);
    if (entries[id].place != PLACE_BANK0) list_remove(1, entries[id].alt, id);
    if (entries[id].place == PLACE_BANK0 && entries[id].slot >= 0) slot_owner[entries[id].index][entries[id].slot] = -1;
  endfunction

  function automatic void place_record(int id, int place, int slot);
    entries[id].place = place;
    entries[id].slot = slot;
    if (place != PLACE_BANK1) members[0][entries[id].index].push_back(id);
    if (place != PLACE_BANK0) members[1][entries[id].alt].push_back(id);
    if (place == PLACE_BANK0 && slot >= 0) slot_owner[entries[id].index][slot] = id;
  endfunction

  // Drop a record. gone tells whether it had left the table unseen, which
  // lowers the bound on such departures.
  function automatic void drop_record(int id, bit gone);
    unplace(id);
    if (entries[id].maybe) begin
      maybe_count--;
      if (gone && reclaimed_low > 0) reclaimed_low--;
      if (reclaimed_low > maybe_count) reclaimed_low = maybe_count;
    end else begin
      present_count--;
    end
    entries[id].used = 0;
    free_records.push_back(id);
  endfunction

  function automatic void confirm_present(int id);
    if (entries[id].maybe) begin
      entries[id].maybe = 0;
      entries[id].aged = 0;
      entries[id].unsure_add = 0;
      maybe_count--;
      present_count++;
      if (reclaimed_low > maybe_count) reclaimed_low = maybe_count;
    end
  endfunction

  function automatic void note_peak();
    if (occupancy_high() > occupancy_peak) occupancy_peak = occupancy_high();
  endfunction

  // Lowest free bank-0 slot, or -1 when records of unknown slot or records
  // that may have left make the choice unsure
  function automatic int lowest_slot(logic [7:0] bucket);
    int owner;
    for (int k = 0; k < members[0][bucket].size(); k++) begin
      owner = members[0][bucket][k];
      if (entries[owner].place != PLACE_BANK0 || entries[owner].slot < 0) return -1;
    end
    for (int s = 0; s < SLOTS; s++) begin
      owner = slot_owner[bucket][s];
      if (owner < 0) return s;
      if (entries[owner].maybe) return -1;
    end
    return -1;
  endfunction

  function automatic int new_record(logic [295:0] tuple, logic [5:0] backend, longint time_low, longint time_high, bit unsure);
    int id;
    hash_t hash;
    if (free_records.size() == 0) begin
      lose_track("model record pool exhausted");
      return -1;
    end
    id = free_records.pop_back();
    hash = flow_hash(tuple);
    entries[id].used = 1;
    entries[id].maybe = unsure;
    entries[id].aged = 0;
    entries[id].unsure_add = unsure;
    entries[id].sure_aged_cycle = -1;
    entries[id].tuple = tuple;
    entries[id].backend = backend;
    entries[id].time_low = time_low;
    entries[id].time_high = time_high;
    entries[id].index = hash.index;
    entries[id].alt = hash.alt;
    entries[id].fingerprint = hash.fingerprint;
    if (unsure) maybe_count++;
    else present_count++;
    mark_if_aged(id, sweep_horizon);
    return id;
  endfunction

  function automatic int find_record(logic [295:0] tuple, hash_t hash);
    for (int k = 0; k < members[0][hash.index].size(); k++)
      if (entries[members[0][hash.index][k]].tuple == tuple) return members[0][hash.index][k];
    for (int k = 0; k < members[1][hash.alt].size(); k++)
      if (entries[members[1][hash.alt][k]].tuple == tuple) return members[1][hash.alt][k];
    return -1;
  endfunction

  // Aging
  // An entry may have been reclaimed once its age can have reached the limit.
  // It has surely been reclaimed once its age has surely reached the limit and
  // a whole walk of the scrubber has passed since (the specification's bound of
  // 16 cycles per valid entry plus 4 per bucket, with some pipeline margin).

  function automatic bit possibly_aged(int id, longint cycle);
    if (age_limit == 0) return 0;
    if (!age_time.phase_known) return 1;
    return counter_high(age_time, cycle) - entries[id].time_low >= age_limit;
  endfunction

  function automatic longint sure_aged_from(int id);
    longint ticks;
    ticks = entries[id].time_high + age_limit - age_time.value;
    if (ticks <= 0) return age_time.cycle_high + CLOCK_SLACK;
    if (age_time.period == 0) return -1;
    return age_time.cycle_high + CLOCK_SLACK + ticks * age_time.period;
  endfunction

  function automatic longint walk_cycles();
    return 16 * longint'(occupancy_peak) + 4 * 512 + 64;
  endfunction

  function automatic void sweep(longint take, longint decide_by);
    longint horizon;
    longint deadline;
    if (age_limit == 0) return;
    horizon = decide_by + 64;
    if (decide_by <= sweep_horizon && take < last_sweep_take + 32) return;
    sweep_horizon = horizon;
    last_sweep_take = take;
    for (int id = 0; id < RECORDS; id++) begin
      if (!entries[id].used) continue;
      mark_if_aged(id, horizon);
      if (entries[id].aged && entries[id].sure_aged_cycle >= 0) begin
        deadline = entries[id].sure_aged_cycle;
        if (deadline < age_limit_since) deadline = age_limit_since;
        if (take > deadline + walk_cycles()) begin
          if (entries[id].unsure_add) count_unsure_drops++;
          else count_known_reclaims++;
          drop_record(id, 1);
        end
      end
    end
  endfunction

  function automatic void mark_if_aged(int id, longint horizon);
    if (entries[id].aged || !possibly_aged(id, horizon)) return;
    entries[id].aged = 1;
    entries[id].sure_aged_cycle = sure_aged_from(id);
    if (!entries[id].maybe) begin
      entries[id].maybe = 1;
      present_count--;
      maybe_count++;
    end
  endfunction

  // Renewal on a hit
  // A renewal can be dropped when the four lookups before it were taken back
  // to back and each inserted or renewed. The entry then holds either its old
  // time or the time of the hit.
  function automatic void renew(int id, longint decide_low, longint decide_high, bit droppable);
    longint now_low, now_high, age_low, age_high;
    if (age_limit == 0) return;
    now_low = counter_low(age_time, decide_low);
    now_high = counter_high(age_time, decide_high);
    age_low = now_low - entries[id].time_high;
    age_high = now_high - entries[id].time_low;
    renewal_possible = age_high >= age_limit / 2;
    if (droppable) begin
      if (renewal_possible) begin
        if (now_low < entries[id].time_low) entries[id].time_low = now_low;
        if (now_high > entries[id].time_high) entries[id].time_high = now_high;
      end
    // Without a renewal the age was below half the limit, which bounds the
    // time from below
    end else if (age_low >= age_limit / 2) begin
      entries[id].time_low = now_low;
      entries[id].time_high = now_high;
    end else begin
      if (entries[id].time_low < now_low - age_limit / 2 + 1) entries[id].time_low = now_low - age_limit / 2 + 1;
      if (age_high >= age_limit / 2) entries[id].time_high = now_high;
    end
    entries[id].aged = 0;
    entries[id].sure_aged_cycle = -1;
    mark_if_aged(id, (sweep_horizon > decide_high) ? sweep_horizon : decide_high);
  endfunction

  // Relocation

  // Unsure relocations
  // When the model cannot tell whether a relocation started, which entry it
  // picked or whether it moved, every bank-0 entry of that bucket is taken as
  // possibly moved to its bank-1 bucket. Presence is the same either way, so
  // only the room and slot order of those buckets become unsure.
  function automatic void blur_bucket(logic [7:0] bucket, longint result_cycle);
    int ids [$];
    for (int k = 0; k < members[0][bucket].size(); k++) ids.push_back(members[0][bucket][k]);
    foreach (ids[k]) begin
      if (entries[ids[k]].place == PLACE_BANK0) begin
        unplace(ids[k]);
        place_record(ids[k], PLACE_EITHER, -1);
      end
    end
    count_unsure_relocations++;
    if (result_cycle + RELOCATION_WINDOW > relocation_unsure_until) relocation_unsure_until = result_cycle + RELOCATION_WINDOW;
  endfunction

  function automatic void blur_relocation(logic [7:0] bucket, longint result_cycle);
    if (relocation_pending) begin
      relocation_pending = 0;
      blur_bucket(relocation_from, result_cycle);
    end
    blur_bucket(bucket, result_cycle);
  endfunction

  function automatic void apply_relocation();
    int victim;
    victim = relocation_victim;
    relocation_pending = 0;
    if (!relocation_moves) return;
    if (victim < 0 || !entries[victim].used || entries[victim].place != PLACE_BANK0 || entries[victim].slot != SLOTS - 1
        || bucket_free(1, relocation_to) != YES) begin
      blur_bucket(relocation_from, relocation_until);
      return;
    end
    unplace(victim);
    place_record(victim, PLACE_BANK1, -1);
    count_relocations++;
  endfunction

  function automatic void start_relocation(logic [7:0] bucket, longint result_cycle);
    int victim;
    int target_free;
    victim = slot_owner[bucket][SLOTS - 1];
    if (victim < 0 || lowest_slot(bucket) != -1 || entries[victim].maybe || result_cycle <= relocation_unsure_until) begin
      blur_relocation(bucket, result_cycle);
      return;
    end
    for (int k = 0; k < members[0][bucket].size(); k++) begin
      if (entries[members[0][bucket][k]].maybe || entries[members[0][bucket][k]].place != PLACE_BANK0) begin
        blur_relocation(bucket, result_cycle);
        return;
      end
    end
    target_free = bucket_free(1, entries[victim].alt);
    if (target_free == EITHER) begin
      blur_relocation(bucket, result_cycle);
      return;
    end
    relocation_pending = 1;
    relocation_victim = victim;
    relocation_from = bucket;
    relocation_to = entries[victim].alt;
    relocation_moves = (target_free == YES);
    relocation_until = result_cycle + RELOCATION_WINDOW;
  endfunction

  function automatic bit touches_relocation(hash_t hash);
    if (!relocation_pending) return 0;
    return hash.index == relocation_from || hash.alt == relocation_to;
  endfunction

  // Decision of one lookup
  // Every combination of the unsure facts (cookie validity, threshold, free
  // slots in each bucket, capacity) gives one outcome. The result must match
  // one of them, and the table change follows the matching combinations.

  typedef struct {
    bit    allowed;
    string reason;
    int    add;          // 0 none, 1 sure, 2 unsure
    int    place;
    bit    below_sure;
    int    below_limit;
    bit    capacity_sure;
    int    relocate;     // 0 no, 1 yes, 2 unsure
  } verdict_t;

  function automatic int absent_action(int packet, bit valid, bit under, bit room);
    case (packet)
      CLASS_SYN: return (under && room) ? ACTION_INSERT : ACTION_COOKIE;
      CLASS_ACK: begin
        if (valid) return ACTION_ACCEPTED;
        if (under && room) return ACTION_INSERT;
        return ACTION_REJECTED;
      end
      CLASS_OTHER: return (under && room) ? ACTION_INSERT : ACTION_MISS;
      default: return ACTION_MISS;
    endcase
  endfunction

  function automatic verdict_t judge_absent(lookup_t request, result_t result, hash_t hash, int validity);
    verdict_t verdict;
    int packet;
    int free0, free1, capacity, under;
    int threshold_low, threshold_high;
    int matched, adding, adding0, adding1, relocating, under_count;
    bit room, full_pair, adds;
    packet = packet_class(request.flags);
    threshold_range(request.take_cycle, request.result_cycle, threshold_low, threshold_high);
    free0 = bucket_free(0, hash.index);
    free1 = bucket_free(1, hash.alt);
    capacity = below(CAPACITY);
    under = 0;
    if (occupancy_low() < threshold_high) under |= YES;
    if (occupancy_high() >= threshold_low) under |= NO;
    matched = 0;
    adding = 0;
    adding0 = 0;
    adding1 = 0;
    relocating = 0;
    under_count = 0;
    for (int v = 0; v < 2; v++) begin
      if (!validity[v]) continue;
      for (int u = 0; u < 2; u++) begin
        if (!under[u]) continue;
        for (int f0 = 0; f0 < 2; f0++) begin
          if (!free0[f0]) continue;
          for (int f1 = 0; f1 < 2; f1++) begin
            if (!free1[f1]) continue;
            for (int c = 0; c < 2; c++) begin
              if (!capacity[c]) continue;
              if (u && !c && threshold_high <= CAPACITY) continue;
              room = (f0 || f1) && c;
              if (absent_action(packet, v, u, room) != result.action) continue;
              matched++;
              adds = (result.action == ACTION_INSERT) || (result.action == ACTION_ACCEPTED && room);
              if (adds) begin
                adding++;
                if (f0) adding0++;
                else adding1++;
              end
              full_pair = !f0 && !f1 && c && packet != CLASS_RST;
              if (full_pair) relocating++;
              if (u) under_count++;
            end
          end
        end
      end
    end
    verdict.allowed = matched > 0;
    verdict.reason = "";
    verdict.add = (adding == 0) ? 0 : (adding == matched) ? 1 : 2;
    verdict.place = (adding0 == adding) ? PLACE_BANK0 : (adding1 == adding) ? PLACE_BANK1 : PLACE_EITHER;
    verdict.below_sure = matched > 0 && under_count == matched;
    verdict.below_limit = threshold_high;
    verdict.capacity_sure = verdict.add == 1;
    verdict.relocate = (relocating == 0) ? 0 : (relocating == matched) ? 1 : 2;
    if (!verdict.allowed)
      verdict.reason = $sformatf("absent flow, class %0d, validity %0d, under threshold %0d, bank-0 free %0d, bank-1 free %0d, capacity %0d (occupancy %0d to %0d, threshold %0d to %0d)",
                                 packet, validity, under, free0, free1, capacity, occupancy_low(), occupancy_high(),
                                 threshold_low, threshold_high);
    return verdict;
  endfunction

  // Cookie facts for one lookup: validity of an ACK's cookie over the
  // possible values of T, and the check of an issued cookie
  function automatic int ack_validity(lookup_t request);
    longint first, last;
    int validity;
    logic [31:0] cookie;
    if (packet_class(request.flags) != CLASS_ACK) return NO;
    if (!cookie_time.phase_known) return EITHER;
    first = counter_low(cookie_time, request.take_cycle - 2);
    last = counter_high(cookie_time, request.take_cycle + 2);
    cookie = request.ack - 32'd1;
    validity = 0;
    for (longint now = first; now <= last; now++) begin
      if (cookie_valid(request.tuple, cookie, 16'(now), secret)) validity |= YES;
      else validity |= NO;
    end
    return validity;
  endfunction

  function automatic bit issued_cookie_ok(lookup_t request, logic [31:0] cookie, logic [5:0] backend);
    longint first, last;
    logic [15:0] now;
    if (cookie[24:19] != backend || cookie[26:25] != request.mss) return 0;
    if (!cookie_time.phase_known) return 0;
    first = counter_low(cookie_time, request.take_cycle - 2);
    last = counter_high(cookie_time, request.take_cycle + 2);
    for (longint value = first; value <= last; value++) begin
      now = 16'(value);
      if (cookie == make_cookie(request.tuple, now, request.mss, backend, secret)) return 1;
    end
    return 0;
  endfunction

  // Check one result and keep the run of lookups that wrote the key store
  function automatic string check_lookup(lookup_t request, result_t result);
    string problem;
    bit    droppable;
    if (!request.back_to_back) writes_in_row = 0;
    droppable = writes_in_row >= WRITE_RUN;
    renewal_possible = 0;
    problem = judge_lookup(request, result, droppable);
    if (result.action == ACTION_INSERT || result.action == ACTION_ACCEPTED
        || (result.action == ACTION_HIT && renewal_possible)) begin
      if (writes_in_row < WRITE_RUN) writes_in_row++;
    end else begin
      writes_in_row = 0;
    end
    return problem;
  endfunction

  // Check one result against the model and apply its table change. Returns an
  // empty string when the result is allowed.
  function automatic string judge_lookup(lookup_t request, result_t result, bit droppable);
    hash_t hash;
    int id;
    int packet;
    int presence;
    int validity;
    verdict_t judged_before;
    verdict_t judged_after;
    verdict_t verdict;
    bit present_hit;
    bit use_after;
    longint age_low, age_high;
    logic [31:0] carried;

    hash = flow_hash(request.tuple);
    packet = packet_class(request.flags);
    count_lookups++;

    if (result.tag != request.tag)
      return $sformatf("tag %h returned for the request with tag %h", result.tag, request.tag);
    if (result.action == 3'd7) return "action 7 sent";

    // Finish a relocation whose window has passed
    if (relocation_pending && request.take_cycle > relocation_until) apply_relocation();
    if (relocation_pending && !touches_relocation(hash)) begin
      // Unrelated lookups see the same table before and after the move
    end

    sweep(request.take_cycle, request.result_cycle);

    id = find_record(request.tuple, hash);
    presence = NO;
    if (id >= 0) begin
      presence = YES;
      if (entries[id].unsure_add) presence = EITHER;
      else if (entries[id].maybe && possibly_aged(id, request.result_cycle)) presence = EITHER;
    end

    // Present flows
    present_hit = result.action == ACTION_HIT || result.action == ACTION_DELETE;
    if (present_hit) begin
      if (!presence[1])
        return $sformatf("%s for a flow that is not in the table", action_name(result.action));
      if ((packet == CLASS_RST) != (result.action == ACTION_DELETE))
        return $sformatf("%s for a present flow of class %0d", action_name(result.action), packet);
      if (!result.hit) return "result_hit low for a present flow";
      if (result.backend != entries[id].backend)
        return $sformatf("backend %0d returned, stored backend is %0d", result.backend, entries[id].backend);
      if (result.cookie != 0) return "nonzero cookie with a hit";
      confirm_present(id);
      if (result.action == ACTION_DELETE) begin
        // A delete of the victim ends its relocation either way
        if (relocation_pending && relocation_victim == id) begin
          relocation_pending = 0;
          if (relocation_moves) count_unsure_relocations++;
        end
        drop_record(id, 0);
        count_deletes++;
      end else begin
        renew(id, request.take_cycle, request.result_cycle, droppable);
        count_hits++;
      end
      return "";
    end

    // Absent flows
    if (!presence[0]) begin
      return $sformatf("%s for a flow that is in the table (backend %0d)", action_name(result.action), entries[id].backend);
    end
    if (id >= 0) begin
      if (entries[id].unsure_add) count_unsure_drops++;
      else count_known_reclaims++;
      drop_record(id, 1);
    end
    if (result.hit) return "result_hit high for an absent flow";

    validity = ack_validity(request);
    judged_before = judge_absent(request, result, hash, validity);
    verdict = judged_before;
    use_after = 0;
    if (relocation_pending && touches_relocation(hash)) begin
      int victim_slot;
      int victim_place;
      victim_place = entries[relocation_victim].place;
      victim_slot = entries[relocation_victim].slot;
      if (relocation_moves) begin
        unplace(relocation_victim);
        place_record(relocation_victim, PLACE_BANK1, -1);
      end
      judged_after = judge_absent(request, result, hash, validity);
      if (relocation_moves) begin
        unplace(relocation_victim);
        place_record(relocation_victim, victim_place, victim_slot);
      end
      if (judged_after.allowed && !judged_before.allowed) begin
        use_after = 1;
        verdict = judged_after;
      end else if (judged_after.allowed && judged_before.allowed && relocation_moves && (judged_before.add != 0 || judged_after.add != 0)) begin
        // The insert and the move can land either way round
        verdict.place = PLACE_EITHER;
        blur_relocation(relocation_from, request.result_cycle);
      end
    end

    if (!verdict.allowed) return verdict.reason;

    // Result fields
    case (result.action)
      ACTION_INSERT: begin
        if (!backend_allowed(hash.backend_index, request.take_cycle, request.result_cycle, result.backend))
          return $sformatf("insert with backend %0d, BACKEND[%0d] is %0d", result.backend, hash.backend_index, backend_new[hash.backend_index]);
        if (result.cookie != 0) return "nonzero cookie with an insert";
      end
      ACTION_COOKIE: begin
        if (!backend_allowed(hash.backend_index, request.take_cycle, request.result_cycle, result.backend))
          return $sformatf("cookie with backend %0d, BACKEND[%0d] is %0d", result.backend, hash.backend_index, backend_new[hash.backend_index]);
        if (!issued_cookie_ok(request, result.cookie, result.backend))
          return $sformatf("cookie %h is not the cookie of this tuple, T, MSS class and backend", result.cookie);
      end
      ACTION_ACCEPTED: begin
        carried = request.ack - 32'd1;
        if (result.backend != carried[24:19])
          return $sformatf("accepted with backend %0d, the cookie carries %0d", result.backend, carried[24:19]);
        if (result.cookie != 0) return "nonzero cookie with an accepted cookie";
      end
      default: begin
        if (result.backend != 0) return $sformatf("backend %0d with %s", result.backend, action_name(result.action));
        if (result.cookie != 0) return $sformatf("nonzero cookie with %s", action_name(result.action));
      end
    endcase

    if (use_after) apply_relocation();

    // Table change
    if (verdict.below_sure && present_count + maybe_count - verdict.below_limit + 1 > reclaimed_low)
      reclaimed_low = present_count + maybe_count - verdict.below_limit + 1;
    if (verdict.capacity_sure && present_count + maybe_count - CAPACITY + 1 > reclaimed_low)
      reclaimed_low = present_count + maybe_count - CAPACITY + 1;
    if (reclaimed_low > maybe_count) return "the result needs more reclaims than can have happened";

    if (verdict.add != 0) begin
      int slot;
      age_low = counter_low(age_time, request.take_cycle);
      age_high = counter_high(age_time, request.result_cycle);
      id = new_record(request.tuple, result.backend, age_low, age_high, verdict.add == 2);
      if (id < 0) return "";
      slot = -1;
      if (verdict.place == PLACE_BANK0) slot = lowest_slot(hash.index);
      place_record(id, verdict.place, slot);
      if (verdict.add == 1) count_inserts++;
      else count_unsure_inserts++;
      note_peak();
    end

    if (verdict.relocate == 2) begin
      blur_relocation(hash.index, request.result_cycle);
    end else if (verdict.relocate == 1 && !relocation_pending) begin
      start_relocation(hash.index, request.result_cycle);
    end else if (verdict.relocate == 1) begin
      // The pending move may have ended; a new start from the same full pair
      // would pick the same victim and the same target, so both are one.
      if (relocation_moves || hash.index != relocation_from || slot_owner[hash.index][SLOTS - 1] != relocation_victim)
        blur_relocation(hash.index, request.result_cycle);
      else if (request.result_cycle + RELOCATION_WINDOW > relocation_until)
        relocation_until = request.result_cycle + RELOCATION_WINDOW;
    end

    case (result.action)
      ACTION_INSERT: if (packet == CLASS_SYN) count_syn_inserts++;
      ACTION_COOKIE: count_cookies_issued++;
      ACTION_ACCEPTED: count_cookies_accepted++;
      ACTION_REJECTED: count_cookies_rejected++;
      ACTION_MISS: count_misses++;
      default: ;
    endcase
    return "";
  endfunction

  // Final relocation once traffic has stopped
  function automatic void settle(longint cycle);
    if (relocation_pending && cycle > relocation_until) apply_relocation();
  endfunction

  function automatic string describe_unsure();
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int id = 0; id < RECORDS && shown < 4; id++) begin
      if (!entries[id].used || !entries[id].maybe) continue;
      text = {text, $sformatf(" %h... (time %0d to %0d, aged %0d, unsure add %0d)", entries[id].tuple[295:264],
                              entries[id].time_low, entries[id].time_high, entries[id].aged, entries[id].unsure_add)};
      shown++;
    end
    return text;
  endfunction

  function automatic int occupancy_exact();
    if (maybe_count != 0) return -1;
    return present_count;
  endfunction

endpackage
