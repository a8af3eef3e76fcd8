package dgu_model;

  localparam int LANES = 8;
  localparam int ROWS_PER_BEAT = 16;
  localparam int STREAM_BITS = 256;
  localparam int CODE_BITS = 11;
  localparam int BANKS = 8;
  localparam int MIRRORS = 2;
  localparam int BEAT_VALUES = 8;
  localparam int CODES = 2048;

  // bitmap beats count from 0 within the chunk. source_beat supplies the
  // beat's last value, or is the final bitmap beat for the last beat (-1 when
  // the chunk has no rows).
  typedef struct packed {
    logic [31:0] chunk;
    logic [31:0] source_beat;
    logic [3:0] count;
    logic last;
    logic [BEAT_VALUES*CODE_BITS-1:0] codes;
  } beat_t;

  typedef struct packed {
    logic [31:0] rows;
    logic [31:0] values;
    logic [31:0] retries;
    logic [31:0] stalls;
    logic [31:0] chunks;
    logic [31:0] loads;
  } counters_t;

  class reference;

    logic [63:0] bank_value [CODES];
    logic [63:0] mirror_value [MIRRORS][256];
    logic [7:0] map;
    counters_t expected;

    // every value a code has held, and the oldest one a lookup may still return
    logic [63:0] history [CODES][$];
    int floor [CODES];

    function new();
      map = 8'h00;
      expected = '0;
      for (int c = 0; c < CODES; c++) begin
        bank_value[c] = 64'h0;
        history[c].delete();
        history[c].push_back(64'h0);
        floor[c] = 0;
      end
      for (int m = 0; m < MIRRORS; m++) begin
        for (int a = 0; a < 256; a++) begin
          mirror_value[m][a] = 64'h0;
        end
      end
    endfunction

    // dictionary and mirrors

    function void set_map(logic [7:0] value);
      map = value;
    endfunction

    function int mirror_bank(int m);
      return int'(map[4*m +: 3]);
    endfunction

    function bit mirror_enabled(int m);
      return map[4*m+3];
    endfunction

    function void load(int code, logic [63:0] value);
      int bank;
      bank = code % BANKS;
      bank_value[code] = value;
      history[code].push_back(value);
      for (int m = 0; m < MIRRORS; m++) begin
        if (mirror_bank(m) == bank) begin
          mirror_value[m][code / BANKS] = value;
        end
      end
      expected.loads++;
    endfunction

    // mirrors can go stale only when the host breaks the loading order, which
    // makes the served value depend on the arbiter. The bench avoids that.
    function bit mirror_consistent(int m);
      int bank;
      if (!mirror_enabled(m)) begin
        return 1'b1;
      end
      bank = mirror_bank(m);
      for (int a = 0; a < 256; a++) begin
        if (mirror_value[m][a] !== bank_value[a * BANKS + bank]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // a chunk sees every load accepted before its start
    function void start_chunk();
      for (int c = 0; c < CODES; c++) begin
        floor[c] = history[c].size() - 1;
      end
    endfunction

    // history index that matches, or -1. In ordered mode a code
    // never returns to an older value once a newer one has been seen.
    function int match_value(int code, logic [63:0] value, bit ordered);
      for (int i = floor[code]; i < history[code].size(); i++) begin
        if (history[code][i] === value) begin
          if (ordered) begin
            floor[code] = i;
          end
          return i;
        end
      end
      return -1;
    endfunction

    function logic [63:0] value_of(int code);
      return bank_value[code];
    endfunction

    // column stream

    static function int clamp_width(int width);
      if (width >= 1 && width <= CODE_BITS) begin
        return width;
      end
      return CODE_BITS;
    endfunction

    static function longint beats_needed(longint rows);
      return (rows + ROWS_PER_BEAT - 1) / ROWS_PER_BEAT;
    endfunction

    static function longint words_needed(longint rows, int width);
      return (rows * width + STREAM_BITS - 1) / STREAM_BITS;
    endfunction

    static function bit width_error(const ref logic [3:0] widths[$]);
      if (widths.size() == 0) begin
        return 1'b0;
      end
      foreach (widths[i]) begin
        if (widths[i] < 1 || widths[i] > CODE_BITS || widths[i] != widths[0]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    static function int code_of(const ref logic [STREAM_BITS-1:0] words[$], int width, longint row);
      longint position;
      int code;
      code = 0;
      for (int b = 0; b < width; b++) begin
        position = row * width + b;
        if (words[position / STREAM_BITS][position % STREAM_BITS]) begin
          code = code | (1 << b);
        end
      end
      return code;
    endfunction

    // survivors in row order, with the bitmap beat that supplied each
    static function void survivors(longint rows, const ref logic [15:0] bitmap[$],
                                   const ref logic [STREAM_BITS-1:0] words[$], int width,
                                   ref int codes[$], ref int sources[$]);
      codes.delete();
      sources.delete();
      for (longint r = 0; r < rows; r++) begin
        if (bitmap[r / ROWS_PER_BEAT][r % ROWS_PER_BEAT]) begin
          codes.push_back(code_of(words, width, r));
          sources.push_back(int'(r / ROWS_PER_BEAT));
        end
      end
    endfunction

    // Full beats leave without val_last. The last beat follows the final bitmap
    // beat with the N mod 8 values still staged, so it is empty when N is a
    // multiple of 8, and a chunk with no survivors gives that empty beat alone.
    static function void split(int chunk, longint rows, const ref int codes[$],
                               const ref int sources[$], ref beat_t beats[$]);
      beat_t beat;
      int total;
      int first;
      total = codes.size();
      beats.delete();
      for (first = 0; first + BEAT_VALUES <= total; first += BEAT_VALUES) begin
        beat = '0;
        beat.chunk = chunk;
        beat.count = BEAT_VALUES;
        for (int i = 0; i < BEAT_VALUES; i++) begin
          beat.codes[CODE_BITS*i +: CODE_BITS] = codes[first + i];
        end
        beat.source_beat = sources[first + BEAT_VALUES - 1];
        beats.push_back(beat);
      end
      beat = '0;
      beat.chunk = chunk;
      beat.count = total - first;
      for (int i = 0; i < total - first; i++) begin
        beat.codes[CODE_BITS*i +: CODE_BITS] = codes[first + i];
      end
      beat.last = 1'b1;
      beat.source_beat = (rows == 0) ? -1 : int'(beats_needed(rows)) - 1;
      beats.push_back(beat);
    endfunction

    // arbitration

    // retries of one group, with no load reservations
    function int group_retries(const ref int codes[$], input int first, input int size);
      bit pending [LANES];
      bit served [LANES];
      int retries;
      int left;
      int lowest;
      int highest;
      retries = 0;
      left = size;
      for (int l = 0; l < LANES; l++) begin
        pending[l] = (l < size);
      end
      while (left > 0) begin
        for (int l = 0; l < LANES; l++) begin
          served[l] = 1'b0;
        end
        for (int b = 0; b < BANKS; b++) begin
          lowest = -1;
          highest = -1;
          for (int l = 0; l < size; l++) begin
            if (pending[l] && codes[first + l] % BANKS == b) begin
              if (lowest < 0) begin
                lowest = l;
              end
              highest = l;
            end
          end
          if (lowest >= 0) begin
            for (int l = 0; l < size; l++) begin
              if (pending[l] && codes[first + l] == codes[first + lowest]) begin
                served[l] = 1'b1;
              end
            end
            for (int m = 0; m < MIRRORS; m++) begin
              if (mirror_enabled(m) && mirror_bank(m) == b) begin
                for (int l = 0; l < size; l++) begin
                  if (pending[l] && codes[first + l] == codes[first + highest]) begin
                    served[l] = 1'b1;
                  end
                end
              end
            end
          end
        end
        for (int l = 0; l < size; l++) begin
          if (pending[l] && served[l]) begin
            pending[l] = 1'b0;
            left--;
          end
        end
        retries += left;
      end
      return retries;
    endfunction

    // a group takes the next LANES survivors of the head beat and the beat
    // behind it, so a group that uses up both beats can be short. The count is
    // exact whenever the beat behind the head waits in the skid as each group
    // forms, as in a dense stream or a chunk whose beats all wait before its
    // start, and whenever every beat has a multiple of LANES survivors.
    function int chunk_retries(const ref int codes[$], const ref int sources[$], input longint beats);
      int left[$];
      int retries;
      int head;
      int first;
      int available;
      int size;
      for (longint b = 0; b < beats; b++) begin
        left.push_back(0);
      end
      foreach (sources[i]) begin
        left[sources[i]]++;
      end
      retries = 0;
      first = 0;
      head = 0;
      while (head < beats) begin
        available = left[head] + ((head + 1 < beats) ? left[head + 1] : 0);
        size = (available > LANES) ? LANES : available;
        retries += group_retries(codes, first, size);
        first += size;
        if (left[head] > LANES) begin
          left[head] -= LANES;
        end else if (available <= LANES) begin
          head += 2;
        end else begin
          left[head + 1] -= size - left[head];
          head++;
        end
      end
      return retries;
    endfunction

    // whole chunk

    function void build_chunk(int chunk, longint rows, const ref logic [15:0] bitmap[$],
                              const ref logic [STREAM_BITS-1:0] words[$],
                              const ref logic [3:0] widths[$], ref beat_t beats[$],
                              ref int codes[$], ref int sources[$]);
      int width;
      width = (widths.size() > 0) ? clamp_width(int'(widths[0])) : CODE_BITS;
      survivors(rows, bitmap, words, width, codes, sources);
      split(chunk, rows, codes, sources, beats);
    endfunction

    // counters after a chunk's last beat has been accepted
    function void chunk_done(longint rows, int values, int retries);
      expected.rows += rows;
      expected.values += values;
      expected.retries += retries;
      expected.chunks++;
    endfunction

    function void clear_counters();
      expected = '0;
    endfunction

  endclass

endpackage
