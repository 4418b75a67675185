package iecc_ref_pkg;

  // RESULTS

  longint now_cycle = 0;
  int     fail_count = 0;

  function automatic void fail(string message);
    fail_count++;
    $display("BENCH FAIL: cycle %0d: %s", now_cycle, message);
  endfunction

  // RANDOM NUMBERS

  // An own generator keeps every run the same in every simulator and
  // independent of how $urandom is seeded.
  longint unsigned prng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void prng_seed(int unsigned seed);
    prng_state = 64'h2545_F491_4F6C_DD1D ^ ({32'h0, seed} * 64'h9E37_79B9_7F4A_7C15);
    if (prng_state == 0)
      prng_state = 1;
  endfunction

  function automatic longint unsigned xorshift(longint unsigned state);
    /*verilator no_inline_task*/
    longint unsigned next;
    next = state ^ (state << 13);
    next ^= next >> 7;
    next ^= next << 17;
    return next;
  endfunction

  function automatic int unsigned rand32();
    prng_state = xorshift(prng_state);
    return prng_state[63:32];
  endfunction

  function automatic int unsigned rand_below(int unsigned limit);
    if (limit == 0)
      return 0;
    return rand32() % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return rand_below(100) < percent;
  endfunction

  function automatic bit [255:0] rand256();
    bit [255:0] value;
    int words;
    words = 8;
    for (int i = 0; i < words; i++)
      value[32*i +: 32] = rand32();
    return value;
  endfunction

  // SEC-DED CODE

  function automatic int popcount8(bit [7:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++)
      count += value[i];
    return count;
  endfunction

  function automatic bit [511:0] code_columns();
    bit [511:0] columns;
    int next;
    columns = 0;
    next = 0;
    for (int value = 1; value < 256; value++)
      if (popcount8(value[7:0]) == 3) begin
        columns[8*next +: 8] = value[7:0];
        next++;
      end
    for (int value = 1; value < 256; value++)
      if (popcount8(value[7:0]) == 5 && next < 64) begin
        columns[8*next +: 8] = value[7:0];
        next++;
      end
    return columns;
  endfunction

  localparam bit [511:0] H_COLUMNS = code_columns();

  function automatic bit [511:0] code_masks();
    bit [511:0] masks;
    for (int j = 0; j < 8; j++)
      for (int i = 0; i < 64; i++)
        masks[64*j + i] = H_COLUMNS[8*i + j];
    return masks;
  endfunction

  localparam bit [511:0] CHECK_MASKS = code_masks();

  function automatic bit [7:0] h_column(int i);
    return H_COLUMNS[8*i +: 8];
  endfunction

  function automatic bit [7:0] encode(bit [63:0] data);
    /*verilator no_inline_task*/
    bit [7:0] check;
    for (int j = 0; j < 8; j++)
      check[j] = ^(data & CHECK_MASKS[64*j +: 64]);
    return check;
  endfunction

  typedef enum bit [1:0] {ECC_CLEAN, ECC_CORRECTED, ECC_CHECK_BYTE, ECC_UNCORRECTABLE} ecc_result_t;

  function automatic ecc_result_t decode(input bit [63:0] data, input bit [7:0] check,
                                         output bit [63:0] corrected, output bit [7:0] syndrome);
    /*verilator no_inline_task*/
    syndrome = check ^ encode(data);
    corrected = data;
    if (syndrome == 0)
      return ECC_CLEAN;
    for (int i = 0; i < 64; i++)
      if (H_COLUMNS[8*i +: 8] == syndrome) begin
        corrected[i] = ~data[i];
        return ECC_CORRECTED;
      end
    if (popcount8(syndrome) == 1)
      return ECC_CHECK_BYTE;
    return ECC_UNCORRECTABLE;
  endfunction

  // Check word of a whole line, poisoned words written as encode ^ 0x03.
  function automatic bit [63:0] line_check_word(bit [511:0] data, bit [7:0] poison);
    /*verilator no_inline_task*/
    bit [63:0] word;
    for (int k = 0; k < 8; k++)
      word[8*k +: 8] = encode(data[64*k +: 64]) ^ (poison[k] ? 8'h03 : 8'h00);
    return word;
  endfunction

  // Bytes of data where mask is clear, old bytes elsewhere.
  function automatic bit [511:0] merge_bytes(bit [511:0] old, bit [511:0] data, bit [63:0] mask);
    /*verilator no_inline_task*/
    bit [511:0] value;
    value = old;
    for (int k = 0; k < 64; k++)
      if (!mask[k])
        value[8*k +: 8] = data[8*k +: 8];
    return value;
  endfunction

  // PARITY

  function automatic bit [31:0] byte_parity(bit [255:0] data);
    /*verilator no_inline_task*/
    bit [31:0] parity;
    for (int k = 0; k < 32; k++)
      parity[k] = ~^data[8*k +: 8];
    return parity;
  endfunction

  function automatic bit [3:0] byte_parity32(bit [31:0] data);
    /*verilator no_inline_task*/
    bit [3:0] parity;
    for (int k = 0; k < 4; k++)
      parity[k] = ~^data[8*k +: 8];
    return parity;
  endfunction

  // REGION TABLE

  typedef struct packed {
    bit        valid;
    bit        protect;
    bit [5:0]  size_log2;
    bit [35:0] axi_base;
    bit [35:0] dram_base;
  } region_t;

  region_t [7:0] regions;

  typedef enum bit [1:0] {MAP_PROTECTED, MAP_UNPROTECTED, MAP_DECODE} map_kind_t;

  typedef struct packed {
    map_kind_t kind;
    bit [2:0]  region;
    bit [29:0] data_line;
    bit [29:0] check_line;
    bit [2:0]  check_word;
  } map_t;

  function automatic void clear_regions();
    regions = '0;
  endfunction

  function automatic longint unsigned size_of(region_t entry);
    return 64'd1 << entry.size_log2;
  endfunction

  // Line ranges of an entry's DRAM window: data from first, carve-out from carve.
  function automatic void window(region_t entry, output longint unsigned first,
                                 output longint unsigned carve, output longint unsigned last);
    first = {28'h0, entry.dram_base} >> 6;
    last = first + (size_of(entry) >> 6);
    carve = entry.protect ? last - (size_of(entry) >> 9) : last;
  endfunction

  function automatic map_t translate_in(region_t [7:0] entries, bit [35:0] address);
    /*verilator no_inline_task*/
    map_t result;
    result = '0;
    result.kind = MAP_DECODE;
    for (int r = 0; r < 8; r++) begin
      longint unsigned size;
      longint unsigned offset;
      if (!entries[r].valid)
        continue;
      size = size_of(entries[r]);
      if (({28'h0, address} & ~(size - 1)) != {28'h0, entries[r].axi_base})
        continue;
      offset = {28'h0, address} - {28'h0, entries[r].axi_base};
      result.region = r[2:0];
      if (entries[r].protect) begin
        if (offset >= size - size / 8)
          return result;
        result.kind = MAP_PROTECTED;
        result.data_line = 30'(({28'h0, entries[r].dram_base} + offset) >> 6);
        result.check_line = 30'(({28'h0, entries[r].dram_base} + size - size / 8 + offset / 8) >> 6);
        result.check_word = 3'((offset / 64) % 8);
      end else begin
        result.kind = MAP_UNPROTECTED;
        result.data_line = 30'(({28'h0, entries[r].dram_base} + offset) >> 6);
      end
      return result;
    end
    return result;
  endfunction

  function automatic map_t translate(bit [35:0] address);
    return translate_in(regions, address);
  endfunction

  // What a DRAM line is: 0 outside every window, 1 protected data,
  // 2 unprotected data, 3 check line.
  function automatic int line_kind_in(region_t [7:0] entries, bit [29:0] line);
    /*verilator no_inline_task*/
    for (int r = 0; r < 8; r++) begin
      longint unsigned first;
      longint unsigned carve;
      longint unsigned last;
      if (!entries[r].valid)
        continue;
      window(entries[r], first, carve, last);
      if ({34'h0, line} >= first && {34'h0, line} < carve)
        return entries[r].protect ? 1 : 2;
      if ({34'h0, line} >= carve && {34'h0, line} < last)
        return 3;
    end
    return 0;
  endfunction

  function automatic bit dram_line_mapped(bit [29:0] line);
    return line_kind_in(regions, line) != 0;
  endfunction

  function automatic bit dram_line_protected(bit [29:0] line);
    return line_kind_in(regions, line) == 1;
  endfunction

  function automatic bit dram_line_is_check(bit [29:0] line);
    return line_kind_in(regions, line) == 3;
  endfunction

  // Data line whose check word is word w of a check line, or all ones.
  function automatic bit [29:0] check_to_data_in(region_t [7:0] entries, bit [29:0] line, int w);
    /*verilator no_inline_task*/
    for (int r = 0; r < 8; r++) begin
      longint unsigned first;
      longint unsigned carve;
      longint unsigned last;
      if (!entries[r].valid || !entries[r].protect)
        continue;
      window(entries[r], first, carve, last);
      if ({34'h0, line} >= carve && {34'h0, line} < last)
        return 30'(first + ({34'h0, line} - carve) * 8 + w);
    end
    return '1;
  endfunction

  function automatic bit [29:0] check_to_data_line(bit [29:0] line, int w);
    return check_to_data_in(regions, line, w);
  endfunction

  // Check line and word that hold the check word of a protected data line.
  function automatic bit data_to_check_in(region_t [7:0] entries, input bit [29:0] line,
                                          output bit [29:0] check_line, output int word);
    /*verilator no_inline_task*/
    check_line = 0;
    word = 0;
    for (int r = 0; r < 8; r++) begin
      longint unsigned first;
      longint unsigned carve;
      longint unsigned unused_last;
      if (!entries[r].valid || !entries[r].protect)
        continue;
      window(entries[r], first, carve, unused_last);
      if ({34'h0, line} < first || {34'h0, line} >= carve)
        continue;
      check_line = 30'(carve + ({34'h0, line} - first) / 8);
      word = int'(({34'h0, line} - first) % 8);
      return 1;
    end
    return 0;
  endfunction

  function automatic bit data_to_check(input bit [29:0] line, output bit [29:0] check_line, output int word);
    return data_to_check_in(regions, line, check_line, word);
  endfunction

  // Read poison that a returned beat's parity error requires or allows.
  bit [7:0] poison_must [bit [29:0]];
  bit [7:0] poison_may  [bit [29:0]];

  // DRAM

  // Sparse memory of 64-byte lines; a line never written reads as zero.
  bit [511:0] dram [bit [29:0]];
  bit         dram_written [bit [29:0]];

  function automatic bit [511:0] dram_read(bit [29:0] line);
    if (dram.exists(line))
      return dram[line];
    return '0;
  endfunction

  function automatic void dram_write(bit [29:0] line, bit [511:0] data, bit [63:0] mask);
    dram[line] = merge_bytes(dram_read(line), data, mask);
    dram_written[line] = 1;
  endfunction

  function automatic bit [63:0] dram_check_word(map_t map);
    bit [511:0] line;
    line = dram_read(map.check_line);
    return line[64*map.check_word +: 64];
  endfunction

  function automatic void dram_set_check_word(map_t map, bit [63:0] word);
    bit [511:0] line;
    line = dram_read(map.check_line);
    line[64*map.check_word +: 64] = word;
    dram[map.check_line] = line;
  endfunction

  // AXI-LEVEL IMAGE

  typedef struct packed {
    bit [511:0] data;
    bit [7:0]   poison;
    bit         unknown;
    bit         protect;
  } image_t;

  image_t image [bit [29:0]];

  // Lines that the bench changed in DRAM behind the block's back.
  bit tampered [bit [29:0]];

  function automatic image_t image_read(bit [29:0] line, bit protect);
    image_t value;
    if (image.exists(line))
      return image[line];
    value = '0;
    value.protect = protect;
    return value;
  endfunction

  // A line written straight into DRAM with a valid check word, as if by an
  // earlier owner of the memory.
  function automatic void preload(bit [35:0] address, bit [511:0] data);
    map_t map;
    image_t value;
    map = translate(address);
    if (map.kind == MAP_DECODE)
      return;
    dram[map.data_line] = data;
    value = '0;
    value.data = data;
    value.protect = (map.kind == MAP_PROTECTED);
    image[map.data_line] = value;
    if (map.kind == MAP_PROTECTED)
      dram_set_check_word(map, line_check_word(data, 8'h00));
  endfunction

  // WRITE RECORDS

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  typedef struct packed {
    bit [29:0]  line;
    bit         protect;
    longint     aw_cycle;
    longint     done_cycle;
    bit [511:0] data;
    bit [63:0]  strobe;
    bit [7:0]   wpoison;
    int         prev;
  } wrec_t;

  wrec_t wrecs [int];
  int    line_head [bit [29:0]];
  int    uncommitted [$];
  int    next_wrec = 0;

  function automatic image_t apply_write(image_t base, wrec_t rec);
    /*verilator no_inline_task*/
    image_t value;
    value = base;
    value.protect = rec.protect;
    if (rec.strobe == '1)
      value.unknown = 0;
    value.data = merge_bytes(base.data, rec.data, ~rec.strobe);
    for (int w = 0; w < 8; w++) begin
      if (!rec.protect)
        value.poison[w] = 0;
      else if (rec.strobe[8*w +: 8] == 8'hFF)
        value.poison[w] = rec.wpoison[w];
      else if (rec.strobe[8*w +: 8] != 0)
        value.poison[w] = base.poison[w] | rec.wpoison[w];
    end
    return value;
  endfunction

  function automatic int add_write(bit [29:0] line, bit protect, longint aw_cycle,
                                   bit [511:0] data, bit [63:0] strobe, bit [7:0] wpoison);
    wrec_t rec;
    int number;
    number = next_wrec;
    next_wrec++;
    rec.line = line;
    rec.protect = protect;
    rec.aw_cycle = aw_cycle;
    rec.done_cycle = NEVER;
    rec.data = data;
    rec.strobe = strobe;
    rec.wpoison = wpoison;
    rec.prev = line_head.exists(line) ? line_head[line] : -1;
    wrecs[number] = rec;
    line_head[line] = number;
    uncommitted.push_back(number);
    return number;
  endfunction

  function automatic void write_done(int number, longint cycle);
    if (wrecs.exists(number))
      wrecs[number].done_cycle = cycle;
  endfunction

  // Fold finished writes into the image once no outstanding read can still
  // see the line without them.
  function automatic void commit_writes(longint oldest_read_cycle);
    while (uncommitted.size() > 0) begin
      int number;
      wrec_t rec;
      number = uncommitted[0];
      rec = wrecs[number];
      if (rec.done_cycle == NEVER)
        break;
      if (rec.done_cycle >= oldest_read_cycle || rec.aw_cycle >= oldest_read_cycle)
        break;
      image[rec.line] = apply_write(image_read(rec.line, rec.protect), rec);
      wrecs.delete(number);
      if (line_head.exists(rec.line) && line_head[rec.line] == number)
        line_head.delete(rec.line);
      void'(uncommitted.pop_front());
    end
  endfunction

  // Every line value that a read accepted in cycle ar_cycle may return.
  image_t candidates [$];

  function automatic void build_candidates(bit [29:0] line, bit protect, longint ar_cycle);
    int chain [$];
    bit optional [$];
    int number;
    int optional_count;
    image_t base;
    candidates.delete();
    number = line_head.exists(line) ? line_head[line] : -1;
    while (number >= 0 && wrecs.exists(number)) begin
      wrec_t rec;
      rec = wrecs[number];
      if (rec.aw_cycle <= ar_cycle) begin
        chain.push_front(number);
        optional.push_front(!(rec.aw_cycle < ar_cycle && rec.done_cycle < ar_cycle));
      end
      number = rec.prev;
    end
    base = image_read(line, protect);
    optional_count = 0;
    foreach (optional[i])
      optional_count += optional[i];
    if (optional_count > 5) begin
      // Too many open writes for every subset: take the prefixes only.
      for (int stop = 0; stop <= chain.size(); stop++) begin
        image_t value;
        value = base;
        for (int i = 0; i < chain.size(); i++)
          if (i < stop)
            value = apply_write(value, wrecs[chain[i]]);
          else if (!optional[i])
            value = apply_write(value, wrecs[chain[i]]);
        candidates.push_back(value);
      end
      return;
    end
    for (int choice = 0; choice < (1 << optional_count); choice++) begin
      image_t value;
      int bit_index;
      value = base;
      bit_index = 0;
      for (int i = 0; i < chain.size(); i++) begin
        if (!optional[i])
          value = apply_write(value, wrecs[chain[i]]);
        else begin
          if (choice[bit_index])
            value = apply_write(value, wrecs[chain[i]]);
          bit_index++;
        end
      end
      candidates.push_back(value);
    end
  endfunction

  // After an unplanned core reset every known line is unknown until rewritten.
  function automatic void forget_all();
    bit [29:0] line;
    commit_writes(NEVER);
    if (image.first(line))
      do
        image[line].unknown = 1;
      while (image.next(line));
    foreach (wrecs[number]) begin
      image_t value;
      value = '0;
      value.unknown = 1;
      value.protect = wrecs[number].protect;
      image[wrecs[number].line] = value;
    end
    wrecs.delete();
    line_head.delete();
    uncommitted.delete();
  endfunction

  // A full known line value from now on, for lines written again after a reset.
  function automatic void mark_known(bit [29:0] line);
    if (image.exists(line))
      image[line].unknown = 0;
  endfunction

endpackage
