// Reference of the bank's behaviour, one command at a time in acceptance order
package lopburi_ref_pkg;

  localparam int POSITIONS = 20;
  localparam int CODEWORDS = 4;
  localparam int SETS = 64;
  localparam int WAYS = 8;
  localparam int ROWS = 256;

  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_FILL = 3'd2;
  localparam logic [2:0] OP_INVAL = 3'd3;

  localparam logic [1:0] RESULT_CLEAN = 2'd0;
  localparam logic [1:0] RESULT_CORRECTED = 2'd1;
  localparam logic [1:0] RESULT_ERASURE = 2'd2;
  localparam logic [1:0] RESULT_UNCORRECTABLE = 2'd3;

  // IRQ_STATUS bits
  localparam int IRQ_CORRECTED = 0;
  localparam int IRQ_UNCORRECTABLE = 1;
  localparam int IRQ_MARK_SET = 2;
  localparam int IRQ_MARKED_ROW_ERROR = 3;
  localparam int IRQ_TAG_CORRECTED = 4;
  localparam int IRQ_TAG_UNCORRECTABLE = 5;
  localparam int IRQ_MAP_ERROR = 6;
  localparam int IRQ_COUNT_DROPPED = 7;

  typedef logic [7:0] symbols_t [POSITIONS];

  typedef logic [7:0] syndromes_t [4];

  typedef struct {
    logic [1:0] result;
    symbols_t   corrected;
    int         position;     // first located error (log position), -1 when clean
    int         error_count;  // symbols changed
    logic [31:0] syndrome;    // {S3, S2, S1, S0}
  } decode_t;

  typedef struct {
    logic [25:0] data;
    logic [1:0]  status;   // 0 clean, 1 corrected, 2 uncorrectable
  } secded_t;

  // map entry {zero, check, count, cand_pos, mark_pos, mark_valid}
  typedef struct packed {
    logic       mark_valid;
    logic [4:0] mark_pos;
    logic [4:0] cand_pos;
    logic [7:0] count;
  } map_entry_t;

  typedef struct {
    logic [5:0]   id;
    logic [2:0]   op;
    logic         hit;
    logic [2:0]   way;
    logic         valid;
    logic         dirty;
    logic         data_valid;
    logic [7:0]   result;       // codeword k at [2k+1:2k]
    logic [1:0]   tag_ecc;
    logic [23:0]  victim_tag;
    logic [511:0] data;
    // for the bench, not seen at the ports
    logic         checked;
    logic [7:0]   row;
    logic         any_correction;
    logic         marked_row_error;
    logic         mark_set;
  } response_t;

  typedef struct {
    logic [23:0] tag [WAYS];
    logic        valid [WAYS];
    logic        dirty [WAYS];
    logic [1:0]  status [WAYS];
    logic [31:0] raw [WAYS];
    logic [1:0]  summary;
  } tag_row_t;

  class lopburi_ref_bank;

    // -------------------------------------------------------------------------------------------------------------
    // GF(2^8), polynomial 0x11D

    // tables, filled by build_tables()
    logic [7:0] exp_table [512];
    int         log_table [256];
    logic [5:0] column_table [26];
    logic       tables_built = 1'b0;

    function automatic logic [7:0] gf_mul_slow(logic [7:0] a, logic [7:0] b);
      logic [7:0] product;
      logic [7:0] shifted;
      product = '0;
      shifted = a;
      for (int i = 0; i < 8; i++) begin
        if (b[i]) begin
          product = product ^ shifted;
        end
        shifted = shifted[7] ? ((shifted << 1) ^ 8'h1D) : (shifted << 1);
      end
      return product;
    endfunction

    function automatic void build_tables();
      logic [7:0] value;
      value = 8'h01;
      for (int i = 0; i < 512; i++) begin
        exp_table[i] = value;
        if (i < 255) begin
          log_table[value] = i;
        end
        value = gf_mul_slow(value, 8'h02);
      end
      log_table[0] = -1;
      for (int d = 0; d < 26; d++) begin
        column_table[d] = hsiao_column_slow(d);
      end
      tables_built = 1'b1;
    endfunction

    function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
      if (a == 0 || b == 0) begin
        return 8'h00;
      end
      return exp_table[log_table[a] + log_table[b]];
    endfunction

    function automatic logic [7:0] alpha_pow(int n);
      int reduced;
      reduced = n % 255;
      if (reduced < 0) begin
        reduced += 255;
      end
      return exp_table[reduced];
    endfunction

    function automatic logic [7:0] gf_inv(logic [7:0] a);
      return exp_table[(255 - log_table[a]) % 255];
    endfunction

    function automatic logic [7:0] gf_div(logic [7:0] a, logic [7:0] b);
      return gf_mul(a, gf_inv(b));
    endfunction

    // position whose locator is x, or -1
    function automatic int locator_position(logic [7:0] x);
      if (x == 0 || log_table[x] >= POSITIONS) begin
        return -1;
      end
      return log_table[x];
    endfunction

    // -------------------------------------------------------------------------------------------------------------
    // RS(20,16)

    function automatic syndromes_t syndromes(symbols_t received);
      syndromes_t s;
      for (int i = 0; i < 4; i++) begin
        s[i] = '0;
        for (int p = 0; p < POSITIONS; p++) begin
          s[i] = s[i] ^ gf_mul(received[p], alpha_pow(i * p));
        end
      end
      return s;
    endfunction

    // Check symbols: the remainder of d(x) by g(x) = (x + 1)(x + a)(x + a^2)(x + a^3), where position p is the
    // coefficient of x^p. The result is then checked against the syndromes rather than trusted.
    function automatic symbols_t encode(logic [7:0] data [16]);
      logic [7:0] generator [5];
      logic [7:0] remainder [POSITIONS];
      logic [7:0] next [5];
      symbols_t codeword;
      syndromes_t s;
      logic [7:0] factor;

      generator[0] = 8'h01;
      for (int i = 1; i < 5; i++) begin
        generator[i] = '0;
      end
      for (int root = 0; root < 4; root++) begin
        for (int i = 0; i < 5; i++) begin
          next[i] = gf_mul(generator[i], alpha_pow(root));
          if (i > 0) begin
            next[i] = next[i] ^ generator[i - 1];
          end
        end
        generator = next;
      end

      for (int p = 0; p < POSITIONS; p++) begin
        remainder[p] = (p >= 4) ? data[p - 4] : 8'h00;
      end
      for (int p = POSITIONS - 1; p >= 4; p--) begin
        factor = remainder[p];
        for (int i = 0; i < 5; i++) begin
          remainder[p - 4 + i] = remainder[p - 4 + i] ^ gf_mul(factor, generator[i]);
        end
      end

      for (int p = 0; p < POSITIONS; p++) begin
        codeword[p] = (p >= 4) ? data[p - 4] : remainder[p];
      end
      s = syndromes(codeword);
      if (s[0] != 0 || s[1] != 0 || s[2] != 0 || s[3] != 0) begin
        $fatal(1, "reference encoder gives a non-zero syndrome");
      end
      return codeword;
    endfunction

    function automatic logic single_test(syndromes_t s, int p);
      logic [7:0] x;
      x = alpha_pow(p);
      return (s[0] != 0) && (s[1] == gf_mul(x, s[0])) && (s[2] == gf_mul(x, s[1])) && (s[3] == gf_mul(x, s[2]));
    endfunction

    function automatic decode_t decode(symbols_t received, logic mark_valid, int mark_pos);
      decode_t d;
      syndromes_t s;
      int single_count;
      int single_pos;
      logic [7:0] det;
      logic [7:0] n1;
      logic [7:0] n2;
      logic [7:0] xm;
      logic [7:0] xp;
      logic [7:0] e_p;
      logic [7:0] e_m;
      int p;

      s = syndromes(received);
      d.corrected = received;
      d.position = -1;
      d.error_count = 0;
      d.syndrome = {s[3], s[2], s[1], s[0]};

      if (s[0] == 0 && s[1] == 0 && s[2] == 0 && s[3] == 0) begin
        d.result = RESULT_CLEAN;
        return d;
      end

      single_count = 0;
      single_pos = -1;
      for (int q = 0; q < POSITIONS; q++) begin
        if (single_test(s, q)) begin
          single_count++;
          single_pos = q;
        end
      end

      if (single_count == 1) begin
        d.corrected[single_pos] = received[single_pos] ^ s[0];
        d.position = single_pos;
        d.error_count = 1;
        d.result = (mark_valid && single_pos == mark_pos) ? RESULT_ERASURE : RESULT_CORRECTED;
        return d;
      end

      if (!mark_valid) begin
        d.result = RESULT_UNCORRECTABLE;
        return d;
      end

      // erasure at the mark plus one located error
      det = gf_mul(s[1], s[1]) ^ gf_mul(s[0], s[2]);
      n1 = gf_mul(s[0], s[3]) ^ gf_mul(s[1], s[2]);
      n2 = gf_mul(s[1], s[3]) ^ gf_mul(s[2], s[2]);
      xm = alpha_pow(mark_pos);
      if (det == 0 || (gf_mul(det, gf_mul(xm, xm)) ^ gf_mul(n1, xm) ^ n2) != 0) begin
        d.result = RESULT_UNCORRECTABLE;
        return d;
      end
      xp = xm ^ gf_div(n1, det);
      p = locator_position(xp);
      if (p < 0 || p == mark_pos) begin
        d.result = RESULT_UNCORRECTABLE;
        return d;
      end
      e_p = gf_div(s[1] ^ gf_mul(xm, s[0]), xp ^ xm);
      e_m = s[0] ^ e_p;
      d.corrected[p] = received[p] ^ e_p;
      d.corrected[mark_pos] = received[mark_pos] ^ e_m;
      d.position = p;
      d.error_count = 2;
      d.result = RESULT_ERASURE;
      return d;
    endfunction

    // -------------------------------------------------------------------------------------------------------------
    // Hsiao SEC-DED

    // column of data bit d: weight-3 vectors in increasing order, then weight-5 ones
    function automatic logic [5:0] hsiao_column(int d);
      return column_table[d];
    endfunction

    function automatic logic [5:0] hsiao_column_slow(int d);
      int index;
      index = 0;
      for (int v = 0; v < 64; v++) begin
        if ($countones(v[5:0]) == 3) begin
          if (index == d) begin
            return v[5:0];
          end
          index++;
        end
      end
      for (int v = 0; v < 64; v++) begin
        if ($countones(v[5:0]) == 5) begin
          if (index == d) begin
            return v[5:0];
          end
          index++;
        end
      end
      $fatal(1, "hsiao_column_slow: no column %0d", d);
      return '0;
    endfunction

    function automatic logic [5:0] hsiao_check(logic [25:0] data, int width);
      logic [5:0] check;
      check = '0;
      for (int d = 0; d < width; d++) begin
        if (data[d]) begin
          check = check ^ hsiao_column(d);
        end
      end
      return check;
    endfunction

    function automatic secded_t hsiao_decode(logic [25:0] data, logic [5:0] check, int width);
      secded_t r;
      logic [5:0] syndrome;
      r.data = data;
      syndrome = check ^ hsiao_check(data, width);
      if (syndrome == 0) begin
        r.status = 2'd0;
        return r;
      end
      if ($countones(syndrome) == 1) begin
        r.status = 2'd1;
        return r;
      end
      for (int d = 0; d < width; d++) begin
        if (hsiao_column(d) == syndrome) begin
          r.data[d] = ~r.data[d];
          r.status = 2'd1;
          return r;
        end
      end
      r.status = 2'd2;
      return r;
    endfunction

    // tag entry {check, dirty, valid, tag}
    function automatic logic [31:0] tag_encode(logic [23:0] tag, logic valid, logic dirty);
      logic [25:0] data;
      data = {dirty, valid, tag};
      return {hsiao_check(data, 26), data};
    endfunction

    function automatic logic [18:0] map_fields(map_entry_t e);
      return {e.count, e.cand_pos, e.mark_pos, e.mark_valid};
    endfunction

    function automatic map_entry_t map_from_fields(logic [18:0] f);
      map_entry_t e;
      e.mark_valid = f[0];
      e.mark_pos = f[5:1];
      e.cand_pos = f[10:6];
      e.count = f[18:11];
      return e;
    endfunction

    function automatic logic [31:0] map_encode(map_entry_t e);
      logic [18:0] f;
      f = map_fields(e);
      return {7'b0, hsiao_check({7'b0, f}, 19), f};
    endfunction

    // MAP_DATA layout
    function automatic logic [31:0] map_register(map_entry_t e);
      return {13'b0, map_fields(e)};
    endfunction

    // -------------------------------------------------------------------------------------------------------------
    // Bank state

    function automatic logic [49:0] status_word(response_t r);
      return {r.victim_tag, r.tag_ecc, r.result, r.data_valid, r.dirty, r.valid, r.way, r.hit, r.op, r.id};
    endfunction

    // stored macro contents as the bank wrote them, and which halves were ever written
    logic [63:0] data_mem [POSITIONS][ROWS];
    logic [1:0]  data_written [ROWS];
    logic [31:0] tag_mem [SETS][WAYS];
    logic [31:0] map_mem [ROWS];
    logic [6:0]  plru [SETS];

    // registers
    logic [7:0]  threshold;
    logic [7:0]  irq_status;
    longint unsigned count_corrected;
    longint unsigned count_uncorrectable;
    longint unsigned count_marks;
    longint unsigned count_tag_corrected;
    longint unsigned count_tag_uncorrectable;
    logic [31:0] first_info;
    logic [31:0] first_syndrome;
    logic [31:0] last_info;
    logic [31:0] last_syndrome;

    function automatic void core_reset();
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          tag_mem[s][w] = tag_encode('0, 1'b0, 1'b0);
        end
        plru[s] = '0;
      end
      for (int r = 0; r < ROWS; r++) begin
        map_mem[r] = map_encode('0);
      end
      threshold = 8'd16;
      irq_status = '0;
      count_corrected = 0;
      count_uncorrectable = 0;
      count_marks = 0;
      count_tag_corrected = 0;
      count_tag_uncorrectable = 0;
      first_info = '0;
      first_syndrome = '0;
      last_info = '0;
      last_syndrome = '0;
    endfunction

    function automatic void power_up();
      if (!tables_built) begin
        build_tables();
      end
      for (int p = 0; p < POSITIONS; p++) begin
        for (int r = 0; r < ROWS; r++) begin
          data_mem[p][r] = '0;
        end
      end
      for (int r = 0; r < ROWS; r++) begin
        data_written[r] = '0;
      end
      core_reset();
    endfunction

    // -------------------------------------------------------------------------------------------------------------
    // PLRU: node 0 is the root, nodes 1 and 2 cover ways 0-3 and 4-7, nodes 3 to 6 the pairs. A node bit of 0
    // points to its lower half as the next victim.

    function automatic logic [2:0] plru_victim(logic [6:0] state);
      logic [2:0] way;
      way[2] = state[0];
      way[1] = state[1 + way[2]];
      way[0] = state[3 + {way[2], way[1]}];
      return way;
    endfunction

    function automatic logic [6:0] plru_touch(logic [6:0] state, logic [2:0] way);
      logic [6:0] next;
      next = state;
      next[0] = ~way[2];
      next[1 + way[2]] = ~way[1];
      next[3 + {way[2], way[1]}] = ~way[0];
      return next;
    endfunction

    // -------------------------------------------------------------------------------------------------------------
    // tag row

    function automatic tag_row_t read_tag_row(logic [5:0] set);
      tag_row_t t;
      logic [255:0] mask;
      secded_t entry;
      logic any_corrected;
      logic any_uncorrectable;
      mask = lopburi_fault_pkg::tag_read_mask(set);
      any_corrected = 1'b0;
      any_uncorrectable = 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        t.raw[w] = tag_mem[set][w] ^ mask[32 * w +: 32];
        entry = hsiao_decode(t.raw[w][25:0], t.raw[w][31:26], 26);
        t.tag[w] = entry.data[23:0];
        t.valid[w] = entry.data[24];
        t.dirty[w] = entry.data[25];
        t.status[w] = entry.status;
        if (entry.status == 2'd1) begin
          any_corrected = 1'b1;
        end
        if (entry.status == 2'd2) begin
          any_uncorrectable = 1'b1;
        end
      end
      t.summary = any_uncorrectable ? 2'd2 : (any_corrected ? 2'd1 : 2'd0);
      return t;
    endfunction

    // Written row: fresh check bits from the corrected row. An uncorrectable entry is written back as it was read,
    // read mask included, so it stays uncorrectable until a FILL replaces it.
    function automatic void write_tag_row(logic [5:0] set, tag_row_t t);
      for (int w = 0; w < WAYS; w++) begin
        if (t.status[w] == 2'd2) begin
          tag_mem[set][w] = t.raw[w];
        end
        else begin
          tag_mem[set][w] = tag_encode(t.tag[w], t.valid[w], t.dirty[w]);
        end
      end
    endfunction

    // -------------------------------------------------------------------------------------------------------------
    // data rows

    function automatic logic [7:0] data_row(logic [5:0] set, logic [2:0] way);
      return {set, way[2:1]};
    endfunction

    function automatic symbols_t read_codeword(logic [5:0] set, logic [2:0] way, int codeword);
      symbols_t r;
      logic [7:0] row;
      logic [63:0] word;
      row = data_row(set, way);
      for (int p = 0; p < POSITIONS; p++) begin
        word = data_mem[p][row] ^ lopburi_fault_pkg::data_read_mask(p, row);
        r[p] = word[32 * way[0] + 8 * codeword +: 8];
      end
      return r;
    endfunction

    // The partner half is written back as it was read, masks included.
    function automatic void write_sector(logic [5:0] set, logic [2:0] way, logic [511:0] sector);
      logic [7:0] row;
      logic [7:0] data [16];
      symbols_t codeword;
      logic [63:0] mask;
      row = data_row(set, way);
      for (int p = 0; p < POSITIONS; p++) begin
        mask = lopburi_fault_pkg::data_read_mask(p, row);
        data_mem[p][row][32 * (1 - way[0]) +: 32] = data_mem[p][row][32 * (1 - way[0]) +: 32]
                                                    ^ mask[32 * (1 - way[0]) +: 32];
      end
      for (int k = 0; k < CODEWORDS; k++) begin
        for (int j = 0; j < 16; j++) begin
          data[j] = sector[8 * (16 * k + j) +: 8];
        end
        codeword = encode(data);
        for (int p = 0; p < POSITIONS; p++) begin
          data_mem[p][row][32 * way[0] + 8 * k +: 8] = codeword[p];
        end
      end
      data_written[row][way[0]] = 1'b1;
    endfunction

    // -------------------------------------------------------------------------------------------------------------
    // erasure map

    function automatic map_entry_t read_map_entry(logic [7:0] row);
      logic [31:0] raw;
      secded_t entry;
      raw = map_mem[row] ^ lopburi_fault_pkg::map_read_mask(row);
      entry = hsiao_decode({7'b0, raw[18:0]}, raw[24:19], 19);
      if (entry.status == 2'd2) begin
        irq_status[IRQ_MAP_ERROR] = 1'b1;
        map_mem[row] = map_encode('0);
        return '0;
      end
      return map_from_fields(entry.data[18:0]);
    endfunction

    function automatic void write_map_entry(logic [7:0] row, map_entry_t e);
      map_mem[row] = map_encode(e);
    endfunction

    // firmware commands: 0 read, 1 set mark, 2 clear
    function automatic map_entry_t map_command(logic [1:0] op, logic [7:0] row, logic [4:0] position);
      map_entry_t e;
      e = read_map_entry(row);
      if (op == 2'd1) begin
        e.mark_valid = 1'b1;
        e.mark_pos = position;
        e.cand_pos = position;
        write_map_entry(row, e);
      end
      else if (op == 2'd2) begin
        e = '0;
        write_map_entry(row, e);
      end
      return e;
    endfunction

    // -------------------------------------------------------------------------------------------------------------
    // checked read of one sector: decode, map policy, events and logs

    function automatic void checked_read(logic [5:0] set, logic [2:0] way, ref response_t r);
      map_entry_t entry;
      map_entry_t updated;
      decode_t d [CODEWORDS];
      symbols_t received;
      logic any_uncorrectable;
      logic any_correction;
      int agree_pos;
      logic disagree;
      logic [7:0] row;
      int log_codeword;
      logic [31:0] info;

      row = data_row(set, way);
      entry = read_map_entry(row);
      any_uncorrectable = 1'b0;
      any_correction = 1'b0;
      agree_pos = -1;
      disagree = 1'b0;

      for (int k = 0; k < CODEWORDS; k++) begin
        received = read_codeword(set, way, k);
        d[k] = decode(received, entry.mark_valid, int'(entry.mark_pos));
        r.result[2 * k +: 2] = d[k].result;
        for (int j = 0; j < 16; j++) begin
          r.data[8 * (16 * k + j) +: 8] = (d[k].result == RESULT_UNCORRECTABLE) ? received[j + 4]
                                                                                   : d[k].corrected[j + 4];
        end
        if (d[k].result == RESULT_UNCORRECTABLE) begin
          any_uncorrectable = 1'b1;
        end
        if (d[k].result == RESULT_CORRECTED || d[k].result == RESULT_ERASURE) begin
          any_correction = 1'b1;
        end
        if (d[k].result == RESULT_CORRECTED) begin
          if (agree_pos < 0) begin
            agree_pos = d[k].position;
          end
          else if (agree_pos != d[k].position) begin
            disagree = 1'b1;
          end
        end
      end

      r.checked = 1'b1;
      r.row = row;
      r.any_correction = any_correction;
      r.marked_row_error = 1'b0;
      r.mark_set = 1'b0;

      // map policy
      if (!entry.mark_valid) begin
        if (!any_uncorrectable && !disagree && agree_pos >= 0) begin
          updated = entry;
          if (agree_pos == int'(entry.cand_pos) && entry.count > 0) begin
            updated.count = (entry.count == 8'd255) ? 8'd255 : entry.count + 8'd1;
          end
          else begin
            updated.cand_pos = agree_pos[4:0];
            updated.count = 8'd1;
          end
          if (threshold != 0 && updated.count >= threshold) begin
            updated.mark_valid = 1'b1;
            updated.mark_pos = updated.cand_pos;
            r.mark_set = 1'b1;
            count_marks++;
            irq_status[IRQ_MARK_SET] = 1'b1;
          end
          if (updated != entry) begin
            write_map_entry(row, updated);
          end
        end
      end
      else begin
        for (int k = 0; k < CODEWORDS; k++) begin
          if (d[k].result == RESULT_UNCORRECTABLE) begin
            r.marked_row_error = 1'b1;
          end
          // the second symbol of an erasure correction counts too
          if (d[k].result != RESULT_UNCORRECTABLE && d[k].position >= 0
              && d[k].position != int'(entry.mark_pos)) begin
            r.marked_row_error = 1'b1;
          end
        end
        if (r.marked_row_error) begin
          irq_status[IRQ_MARKED_ROW_ERROR] = 1'b1;
        end
      end

      // counters
      if (any_uncorrectable) begin
        count_uncorrectable++;
        irq_status[IRQ_UNCORRECTABLE] = 1'b1;
      end
      else if (any_correction) begin
        count_corrected++;
        irq_status[IRQ_CORRECTED] = 1'b1;
      end

      // logs: the lowest codeword that was not clean
      if (any_uncorrectable || any_correction) begin
        log_codeword = 0;
        while (d[log_codeword].result == RESULT_CLEAN) begin
          log_codeword++;
        end
        info = '0;
        info[7:0] = row;
        info[10:8] = way;
        info[15:11] = (d[log_codeword].result == RESULT_UNCORRECTABLE) ? 5'd31 : d[log_codeword].position[4:0];
        info[17:16] = log_codeword[1:0];
        info[18] = (d[log_codeword].result == RESULT_UNCORRECTABLE);
        info[31] = 1'b1;
        if (!first_info[31]) begin
          first_info = info;
          first_syndrome = d[log_codeword].syndrome;
        end
        last_info = info;
        last_syndrome = d[log_codeword].syndrome;
      end
    endfunction

    // -------------------------------------------------------------------------------------------------------------
    // one command

    function automatic response_t execute(logic [39:0] command, logic [511:0] fill);
      response_t r;
      logic [2:0] op;
      logic [5:0] set;
      logic [23:0] tag;
      logic attr;
      tag_row_t t;
      int hit_way;
      logic [2:0] way;
      int invalid_way;

      op = command[2:0];
      set = command[14:9];
      tag = command[38:15];
      attr = command[39];

      r.id = command[8:3];
      r.op = op;
      r.hit = 1'b0;
      r.way = '0;
      r.valid = 1'b0;
      r.dirty = 1'b0;
      r.data_valid = 1'b0;
      r.result = '0;
      r.tag_ecc = '0;
      r.victim_tag = '0;
      r.data = '0;
      r.checked = 1'b0;
      r.row = '0;
      r.any_correction = 1'b0;
      r.marked_row_error = 1'b0;
      r.mark_set = 1'b0;

      if (op > OP_INVAL) begin
        return r;
      end

      // lookup
      t = read_tag_row(set);
      r.tag_ecc = t.summary;
      if (t.summary == 2'd2) begin
        count_tag_uncorrectable++;
        irq_status[IRQ_TAG_UNCORRECTABLE] = 1'b1;
      end
      for (int w = 0; w < WAYS; w++) begin
        if (t.status[w] == 2'd1) begin
          count_tag_corrected++;
          irq_status[IRQ_TAG_CORRECTED] = 1'b1;
          break;
        end
      end
      hit_way = -1;
      invalid_way = -1;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (t.status[w] != 2'd2 && t.valid[w] && t.tag[w] == tag) begin
          hit_way = w;
        end
        if (t.status[w] == 2'd2 || !t.valid[w]) begin
          invalid_way = w;
        end
      end

      case (op)
        OP_READ: begin
          if (hit_way >= 0) begin
            way = hit_way[2:0];
            r.hit = 1'b1;
            r.way = way;
            r.valid = 1'b1;
            r.dirty = t.dirty[way];
            r.data_valid = 1'b1;
            checked_read(set, way, r);
            if (!attr) begin
              plru[set] = plru_touch(plru[set], way);
            end
          end
        end

        OP_WRITE: begin
          if (hit_way >= 0) begin
            way = hit_way[2:0];
            r.hit = 1'b1;
            r.way = way;
            r.valid = 1'b1;
            r.dirty = 1'b1;
            t.dirty[way] = 1'b1;
            write_tag_row(set, t);
            write_sector(set, way, fill);
            plru[set] = plru_touch(plru[set], way);
          end
        end

        OP_FILL: begin
          if (hit_way >= 0) begin
            way = hit_way[2:0];
            r.hit = 1'b1;
          end
          else if (invalid_way >= 0) begin
            way = invalid_way[2:0];
          end
          else begin
            way = plru_victim(plru[set]);
          end
          r.way = way;
          // an uncorrectable victim is reported all zero
          if (t.status[way] != 2'd2) begin
            r.victim_tag = t.tag[way];
            r.valid = t.valid[way];
            r.dirty = t.dirty[way];
          end
          if (r.valid && r.dirty) begin
            r.data_valid = 1'b1;
            checked_read(set, way, r);
          end
          t.tag[way] = tag;
          t.valid[way] = 1'b1;
          t.dirty[way] = attr;
          t.status[way] = 2'd0;
          write_tag_row(set, t);
          write_sector(set, way, fill);
          plru[set] = plru_touch(plru[set], way);
        end

        OP_INVAL: begin
          if (hit_way >= 0) begin
            way = hit_way[2:0];
            r.hit = 1'b1;
            r.way = way;
            r.valid = 1'b1;
            r.dirty = t.dirty[way];
            if (t.dirty[way]) begin
              r.data_valid = 1'b1;
              checked_read(set, way, r);
            end
            t.valid[way] = 1'b0;
            t.dirty[way] = 1'b0;
            write_tag_row(set, t);
          end
        end

        default: begin
        end
      endcase
      return r;
    endfunction

    // -------------------------------------------------------------------------------------------------------------
    // the specification's worked examples, checked before a run starts

    function automatic int self_test();
      logic [7:0] data [16];
      symbols_t word;
      symbols_t received;
      syndromes_t s;
      decode_t d;
      map_entry_t e;
      int failures;
      build_tables();
      failures = 0;
      for (int j = 0; j < 16; j++) begin
        data[j] = 8'(j + 1);
      end
      word = encode(data);
      if ({word[0], word[1], word[2], word[3]} != 32'hDBCA0908) begin
        $display("reference: check symbols %h %h %h %h, expected DB CA 09 08", word[0], word[1], word[2], word[3]);
        failures++;
      end
      received = word;
      received[9] = received[9] ^ 8'h5A;
      s = syndromes(received);
      d = decode(received, 1'b0, 0);
      if ({s[0], s[1], s[2], s[3]} != 32'h5A184A9F || d.result != RESULT_CORRECTED || d.position != 9
          || d.corrected[9] != word[9]) begin
        $display("reference: single-error example fails");
        failures++;
      end
      received = word;
      received[7] = received[7] ^ 8'hFF;
      received[15] = received[15] ^ 8'h21;
      s = syndromes(received);
      d = decode(received, 1'b1, 7);
      if ({s[0], s[1], s[2], s[3]} != 32'hDEF0AB0C || d.result != RESULT_ERASURE || d.position != 15
          || d.corrected[7] != word[7] || d.corrected[15] != word[15]) begin
        $display("reference: erasure example fails");
        failures++;
      end
      d = decode(received, 1'b0, 0);
      if (d.result != RESULT_UNCORRECTABLE) begin
        $display("reference: unmarked two-symbol example fails");
        failures++;
      end
      if ({column_table[0], column_table[9], column_table[10], column_table[19], column_table[20], column_table[25]}
          != {6'h07, 6'h1C, 6'h23, 6'h38, 6'h1F, 6'h3E}) begin
        $display("reference: Hsiao columns differ from the specification's table");
        failures++;
      end
      if (tag_encode(24'h000001, 1'b1, 1'b0) != 32'hE9000001) begin
        $display("reference: tag entry example %h", tag_encode(24'h000001, 1'b1, 1'b0));
        failures++;
      end
      e.mark_valid = 1'b1;
      e.mark_pos = 5'd7;
      e.cand_pos = 5'd7;
      e.count = 8'd16;
      if (map_register(e) != 32'h000081CF) begin
        $display("reference: map entry example %h", map_register(e));
        failures++;
      end
      return failures;
    endfunction

    function new();
      build_tables();
      power_up();
    endfunction

  endclass

endpackage
