// ============================================================================
// scan_reference_pkg.sv    Reference model of the zone-map scan
// ============================================================================

package scan_reference_pkg;

  // ==========================================================================
  // Formats
  // ==========================================================================

  localparam int BEAT_BITS      = 256;
  localparam int PAGE_VALUES    = 512;
  localparam int GROUP_BEATS    = 8;
  localparam int MAX_PAGE_BEATS = 64;

  // Register offsets
  localparam logic [11:0] REG_CONTROL          = 12'h000;
  localparam logic [11:0] REG_STATUS           = 12'h004;
  localparam logic [11:0] REG_COLUMN_ENABLE    = 12'h008;
  localparam logic [11:0] REG_COMBINE_TABLE    = 12'h00C;
  localparam logic [11:0] REG_RANGE_ENABLE     = 12'h010;
  localparam logic [11:0] REG_ROW_GROUPS       = 12'h014;
  localparam logic [11:0] REG_PAGES_FETCHED    = 12'h020;
  localparam logic [11:0] REG_PAGES_DROPPED    = 12'h024;
  localparam logic [11:0] REG_ROW_GROUPS_SENT  = 12'h028;
  localparam logic [11:0] REG_HEADERS_REJECTED = 12'h02C;
  localparam logic [11:0] REG_STALE_BEATS      = 12'h030;
  localparam logic [11:0] REG_RANGE_BASE       = 12'h100;

  // Status bits
  localparam int STATUS_BUSY          = 0;
  localparam int STATUS_START_REFUSED = 8;
  localparam int STATUS_WRITE_IGNORED = 9;
  localparam int STATUS_HEADER_ERROR  = 16;
  localparam int STATUS_PAGE_ERROR    = 17;
  localparam int STATUS_STALE_DATA    = 18;

  typedef struct packed {
    logic [63:0] data;
    logic [24:0] user;
    logic        last;
    logic [15:0] rows;
  } expected_beat_t;

  typedef struct packed {
    logic [39:0] address;
    logic [6:0]  beats;
    logic [15:0] group;
  } expected_fetch_t;

  function automatic logic [127:0] make_header(logic [15:0] row_group, logic [1:0] column,
                                               int width, logic [39:0] address,
                                               logic [31:0] minimum, logic [31:0] maximum,
                                               logic reserved = 1'b0);
    logic [4:0] width_minus_one;
    width_minus_one = 5'(width - 1);
    return {row_group, reserved, column, width_minus_one, address, maximum, minimum};
  endfunction

  function automatic int header_width(logic [127:0] header);
    return int'(header[108:104]) + 1;
  endfunction

  function automatic logic [11:0] range_low_offset(int column, int range);
    return REG_RANGE_BASE + 12'(8 * (4 * column + range));
  endfunction

  function automatic logic [11:0] range_high_offset(int column, int range);
    return REG_RANGE_BASE + 12'(8 * (4 * column + range) + 4);
  endfunction

  // ==========================================================================
  // Configuration
  // ==========================================================================

  class scan_config;
    logic [31:0] low [4][4];
    logic [31:0] high [4][4];
    logic [15:0] range_enable;
    logic [3:0]  column_enable;
    logic [15:0] combine_table;
    logic [15:0] row_groups;

    function new();
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) begin
          low[c][r]  = '0;
          high[c][r] = '0;
        end
      end
      range_enable  = '0;
      column_enable = '0;
      combine_table = '0;
      row_groups    = 16'd1;
    endfunction

    function scan_config copy();
      scan_config other;
      other = new();
      other.low           = low;
      other.high          = high;
      other.range_enable  = range_enable;
      other.column_enable = column_enable;
      other.combine_table = combine_table;
      other.row_groups    = row_groups;
      return other;
    endfunction

    function bit start_allowed();
      return combine_table[0] == 1'b0 && row_groups != 16'd0;
    endfunction

    function bit zone_pass(int column, logic [31:0] minimum, logic [31:0] maximum);
      for (int r = 0; r < 4; r++) begin
        if (range_enable[4 * column + r] && low[column][r] <= maximum && minimum <= high[column][r])
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit row_bit(int column, logic [31:0] value);
      for (int r = 0; r < 4; r++) begin
        if (range_enable[4 * column + r] && low[column][r] <= value && value <= high[column][r])
          return 1'b1;
      end
      return 1'b0;
    endfunction
  endclass

  // ==========================================================================
  // Page as the buffer manager returns it
  // ==========================================================================

  class scan_page;
    logic [255:0] beats[$];
    bit           lasts[$];
  endclass

  // ==========================================================================
  // Reference model
  // ==========================================================================

  class scan_reference;
    scan_config cfg;

    // Query state
    bit active;
    bit input_closed;
    bit closed_by_command;
    bit have_group;
    bit group_open;
    logic [15:0] current_row_group;
    logic [3:0]  seen;
    logic [3:0]  live;
    int          widths[4];
    scan_page    open_pages[4];
    int          groups_opened;

    // Counters and flags
    int pages_fetched;
    int pages_dropped;
    int row_groups_sent;
    int headers_rejected;
    int stale_beats;
    bit header_error;
    bit page_error;
    bit stale_data;

    // Expectations
    expected_fetch_t expected_fetches[$];
    expected_beat_t  expected_beats[$];
    scan_page        pages[logic [39:0]];

    // Headers transferred after the input closed, held for the next query
    logic [127:0]    pending[$];

    // Starts and aborts so far, so that a check can tell one query from the next
    int              epoch;

    // First stimulus fault found, empty while none
    string fault;
    bit    verbose;

    function new();
      cfg   = new();
      fault = "";
      epoch = 0;
      active = 1'b0;
      clear_query();
    endfunction

    function void clear_query();
      input_closed      = 1'b0;
      closed_by_command = 1'b0;
      have_group        = 1'b0;
      group_open        = 1'b0;
      current_row_group = '0;
      seen              = '0;
      live              = '0;
      groups_opened     = 0;
      pages_fetched     = 0;
      pages_dropped     = 0;
      row_groups_sent   = 0;
      headers_rejected  = 0;
      stale_beats       = 0;
      header_error      = 1'b0;
      page_error        = 1'b0;
      stale_data        = 1'b0;
      expected_fetches.delete();
      expected_beats.delete();
    endfunction

    // Start and abort
    function void start(scan_config config_in);
      logic [127:0] held[$];
      cfg = config_in.copy();
      clear_query();
      epoch++;
      active = 1'b1;
      held = pending;
      pending.delete();
      foreach (held[i])
        void'(header(held[i]));
    endfunction

    // A core reset loses every header not yet processed
    function void abort();
      epoch++;
      active = 1'b0;
      pending.delete();
      clear_query();
    endfunction

    function void finish();
      active = 1'b0;
    endfunction

    function bit header_input_open();
      return active && !input_closed;
    endfunction

    function void add_page(logic [39:0] address, scan_page page);
      pages[address] = page;
    endfunction

    function void add_stale(int count);
      stale_beats += count;
      if (count > 0)
        stale_data = 1'b1;
    endfunction

    // Header acceptance, returning 1 when the header closes the input. Every
    // path returns its own constant, because Verilator 5.046 dropped a flag
    // that was cleared on entry and set on one path.
    function bit header(logic [127:0] value);
      int          column;
      logic [15:0] row_group;

      column    = int'(value[110:109]);
      row_group = value[127:112];

      if (!active) begin
        if (fault == "")
          fault = $sformatf("header (row group %0d) accepted with no query loaded", row_group);
        return 1'b0;
      end
      if (input_closed) begin
        if (closed_by_command && fault == "")
          fault = $sformatf("header (row group %0d) accepted after CLOSE took effect", row_group);
        pending.push_back(value);
        return 1'b0;
      end

      if (!cfg.column_enable[column]) begin
        reject();
        return 1'b0;
      end

      if (have_group && row_group < current_row_group) begin
        reject();
        return 1'b0;
      end

      if (have_group && row_group == current_row_group) begin
        if (!group_open || seen[column]) begin
          reject();
          return 1'b0;
        end
        return add_column(column, value);
      end

      // A header that would open row group ROW_GROUPS + 1 closes the input and waits
      if (group_open)
        close_group();
      if (groups_opened >= int'(cfg.row_groups)) begin
        input_closed = 1'b1;
        pending.push_back(value);
        return 1'b1;
      end
      open_group(row_group);
      return add_column(column, value);
    endfunction

    function void reject();
      headers_rejected++;
      header_error = 1'b1;
    endfunction

    function void open_group(logic [15:0] row_group);
      have_group        = 1'b1;
      group_open        = 1'b1;
      current_row_group = row_group;
      seen              = '0;
      live              = '0;
      groups_opened++;
    endfunction

    function bit add_column(int column, logic [127:0] value);
      logic [39:0] address;
      int          width;

      address = value[103:64];
      width   = header_width(value);
      seen[column] = 1'b1;

      if (cfg.zone_pass(column, value[31:0], value[63:32])) begin
        if (!pages.exists(address)) begin
          if (fault == "")
            fault = $sformatf("stimulus: no page for address %010h", address);
          return 1'b0;
        end
        live[column]       = 1'b1;
        widths[column]     = width;
        open_pages[column] = pages[address];
        pages_fetched++;
        expected_fetches.push_back({address, 7'(2 * width), 16'(groups_opened)});
      end
      else begin
        pages_dropped++;
      end

      // A complete group closes at once: any further header of it is rejected anyway
      if (seen == cfg.column_enable) begin
        close_group();
        if (groups_opened >= int'(cfg.row_groups)) begin
          input_closed = 1'b1;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // CLOSE command
    function void close_command();
      if (!active || input_closed)
        return;
      if (group_open)
        close_group();
      input_closed      = 1'b1;
      closed_by_command = 1'b1;
    endfunction

    // Row bits of one page, with the early and late tlast rules. A short page
    // sets PAGE_ERROR and its row group's flag, an overlong one PAGE_ERROR only.
    function logic [511:0] page_rows(int column, scan_page page, int width, output bit error,
                                     output bit flagged, output logic [511:0] written_rows);
      logic [255:0] data [MAX_PAGE_BEATS + 1];
      logic [511:0] window;
      logic [511:0] rows;
      logic [31:0]  value;
      logic [31:0]  mask;
      int           first_last;
      int           written;
      int           page_beats;
      int           position;

      page_beats = 2 * width;
      first_last = -1;
      foreach (page.lasts[i]) begin
        if (page.lasts[i]) begin
          first_last = i;
          break;
        end
      end
      if (first_last < 0 || first_last != page.beats.size() - 1) begin
        if (fault == "")
          fault = "stimulus: page without a single final tlast";
        first_last = page.beats.size() - 1;
      end

      if (first_last + 1 < page_beats) begin
        written = first_last + 1;
        error   = 1'b1;
        flagged = 1'b1;
      end
      else if (first_last + 1 == page_beats) begin
        written = page_beats;
        error   = 1'b0;
        flagged = 1'b0;
      end
      else begin
        written = page_beats;
        error   = 1'b1;
        flagged = 1'b0;
      end

      for (int b = 0; b <= MAX_PAGE_BEATS; b++)
        data[b] = (b < written) ? page.beats[b] : '0;

      mask = (width == 32) ? 32'hFFFF_FFFF : ((32'd1 << width) - 32'd1);
      rows = '0;
      written_rows = '0;
      for (int j = 0; j < PAGE_VALUES; j++) begin
        if ((j + 1) * width <= written * BEAT_BITS) begin
          written_rows[j] = 1'b1;
          position = j * width;
          window   = {data[position / BEAT_BITS + 1], data[position / BEAT_BITS]};
          value    = 32'(window >> (position % BEAT_BITS)) & mask;
          rows[j]  = cfg.row_bit(column, value);
        end
      end
      return rows;
    endfunction

    // Group close: the bitmap of the row group
    function void close_group();
      logic [511:0] column_rows [4];
      logic [511:0] column_written;
      logic [511:0] all_written;
      logic [511:0] combined;
      logic [3:0]   index;
      bit           error;
      bit           this_error;
      bit           this_flagged;
      int           live_count;
      expected_beat_t beat;

      group_open = 1'b0;
      error      = 1'b0;
      if (seen != cfg.column_enable)
        error = 1'b1;

      // A row that a truncated page never wrote is not selected
      all_written = '1;
      live_count  = 0;
      for (int c = 0; c < 4; c++) begin
        column_rows[c] = '0;
        if (live[c]) begin
          column_rows[c] = page_rows(c, open_pages[c], widths[c], this_error, this_flagged, column_written);
          all_written    = all_written & column_written;
          if (verbose)
            $display("model: row group %0d column %0d width %0d beats %0d of %0d, rows written %0d",
                     current_row_group, c, widths[c], open_pages[c].beats.size(), 2 * widths[c],
                     $countones(column_written));
          if (this_error)
            page_error = 1'b1;
          if (this_flagged)
            error = 1'b1;
          live_count++;
        end
      end

      row_groups_sent++;

      if (verbose)
        $display("model: row group %0d seen %04b live %04b error %0b table %04h rows[63:0] %016h %016h %016h %016h written %016h",
                 current_row_group, seen, live, error, cfg.combine_table, column_rows[3][63:0], column_rows[2][63:0],
                 column_rows[1][63:0], column_rows[0][63:0], all_written[63:0]);

      if (live == 4'b0000) begin
        beat.data = '0;
        beat.user = {error, 1'b1, 7'd0, current_row_group};
        beat.last = 1'b1;
        beat.rows = '0;
        expected_beats.push_back(beat);
        return;
      end

      for (int j = 0; j < PAGE_VALUES; j++) begin
        index = {column_rows[3][j], column_rows[2][j], column_rows[1][j], column_rows[0][j]};
        combined[j] = cfg.combine_table[index] & all_written[j];
      end

      for (int k = 0; k < GROUP_BEATS; k++) begin
        beat.data = combined[64 * k +: 64];
        beat.user = {error, 1'b0, 7'($countones(beat.data)), current_row_group};
        beat.last = (k == GROUP_BEATS - 1);
        beat.rows = (k == GROUP_BEATS - 1) ? 16'(PAGE_VALUES * live_count) : 16'd0;
        expected_beats.push_back(beat);
      end
    endfunction

    // Query end and registers
    function bit done();
      return active && input_closed && expected_beats.size() == 0;
    endfunction

    function logic [31:0] core_status();
      logic [31:0] status;
      status = '0;
      status[STATUS_HEADER_ERROR] = header_error;
      status[STATUS_PAGE_ERROR]   = page_error;
      status[STATUS_STALE_DATA]   = stale_data;
      return status;
    endfunction

    function logic [31:0] counter(logic [11:0] offset);
      case (offset)
        REG_PAGES_FETCHED:    return 32'(pages_fetched[15:0]);
        REG_PAGES_DROPPED:    return 32'(pages_dropped[15:0]);
        REG_ROW_GROUPS_SENT:  return 32'(row_groups_sent[15:0]);
        REG_HEADERS_REJECTED: return 32'(headers_rejected[15:0]);
        REG_STALE_BEATS:      return 32'(stale_beats[15:0]);
        default:              return 32'd0;
      endcase
    endfunction
  endclass

endpackage
