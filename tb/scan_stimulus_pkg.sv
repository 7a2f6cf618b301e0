// ============================================================================
// scan_stimulus_pkg.sv    Random source, pages and configurations
// ============================================================================

package scan_stimulus_pkg;

  import scan_reference_pkg::*;

  typedef enum int {
    TLAST_NORMAL,
    TLAST_EARLY,
    TLAST_LATE
  } tlast_mode_t;

  // Methods rather than package functions, so that Verilator compiles each once
  class scan_stimulus;

    // ========================================================================
    // Random source
    // ========================================================================

    // Own generator, so that a seed gives the same traffic in both simulators
    longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

    function void random_seed(int unsigned seed);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (random_state == 0)
        random_state = 64'd1;
      repeat (8) void'(random32());
    endfunction

    function logic [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32];
    endfunction

    function int random_range(int minimum, int maximum);
      if (maximum <= minimum)
        return minimum;
      return minimum + int'(random32() % 32'(maximum - minimum + 1));
    endfunction

    function bit chance(int percent);
      return int'(random32() % 32'd100) < percent;
    endfunction

    function logic [255:0] random256();
      logic [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32 * i +: 32] = random32();
      return value;
    endfunction

    function logic [127:0] random128();
      return {random32(), random32(), random32(), random32()};
    endfunction

    // ========================================================================
    // Values and pages
    // ========================================================================

    function logic [31:0] width_mask(int width);
      return (width == 32) ? 32'hFFFF_FFFF : ((32'd1 << width) - 32'd1);
    endfunction

    // Mix of small, full-range and clustered values
    function logic [31:0] random_value(int width);
      logic [31:0] value;
      case (random_range(0, 3))
        0:       value = random32();
        1:       value = 32'(random_range(0, 300));
        2:       value = random32() >> random_range(0, 31);
        default: value = 32'(random_range(90, 140));
      endcase
      return value & width_mask(width);
    endfunction


    // Page of 512 values; early keeps the first `extra` beats, late adds `extra` surplus beats
    function scan_page build_page(int width, tlast_mode_t mode = TLAST_NORMAL, int extra = 0);
      logic [255:0] data [MAX_PAGE_BEATS + 1];
      logic [511:0] window;
      logic [511:0] field;
      scan_page     page;
      int           page_beats;
      int           sent;
      int           position;
      int           beat;

      page = new();
      for (int b = 0; b <= MAX_PAGE_BEATS; b++)
        data[b] = '0;
      for (int j = 0; j < PAGE_VALUES; j++) begin
        position = j * width;
        beat     = position / BEAT_BITS;
        window   = {data[beat + 1], data[beat]};
        field    = 512'(width_mask(width)) << (position % BEAT_BITS);
        window   = (window & ~field) | (512'(random_value(width)) << (position % BEAT_BITS));
        data[beat]     = window[255:0];
        data[beat + 1] = window[511:256];
      end

      page_beats = 2 * width;
      sent = page_beats;
      if (mode == TLAST_EARLY)
        sent = (extra >= 1 && extra < page_beats) ? extra : 1;

      for (int b = 0; b < sent; b++) begin
        page.beats.push_back(data[b]);
        page.lasts.push_back(b == sent - 1 && mode != TLAST_LATE);
      end
      if (mode == TLAST_LATE) begin
        for (int k = 0; k < (extra < 1 ? 1 : extra); k++) begin
          page.beats.push_back(random256());
          page.lasts.push_back(k == (extra < 1 ? 1 : extra) - 1);
        end
      end
      return page;
    endfunction

    // 32-bit values at and next to the column's range limits, with a random
    // value in every fourth place
    function scan_page limit_page(scan_config cfg, int column);
      scan_page     page;
      logic [255:0] beat;
      logic [31:0]  limit;
      logic [31:0]  value;
      int           range;

      page = new();
      for (int b = 0; b < 64; b++) begin
        for (int k = 0; k < 8; k++) begin
          range = (b + k / 2) % 4;
          limit = k[0] ? cfg.high[column][range] : cfg.low[column][range];
          case ((b / 4 + k) % 4)
            0:       value = limit - 32'd1;
            1:       value = limit;
            2:       value = limit + 32'd1;
            default: value = random32();
          endcase
          beat[32 * k +: 32] = value;
        end
        page.beats.push_back(beat);
        page.lasts.push_back(b == 63);
      end
      return page;
    endfunction

    // ========================================================================
    // Configurations
    // ========================================================================

    function void random_range_pair(output logic [31:0] low, output logic [31:0] high);
      logic [31:0] a;
      logic [31:0] b;
      case (random_range(0, 4))
        0: begin
          a = 32'(random_range(0, 200));
          b = a + 32'(random_range(0, 120));
        end
        1: begin
          a = random32() >> random_range(0, 31);
          b = random32() >> random_range(0, 31);
        end
        2: begin
          a = 32'(random_range(0, 3));
          b = a + 32'(random_range(0, 2));
        end
        3: begin
          a = 32'(random_range(0, 255));
          b = 32'hFFFF_FFFF;
        end
        default: begin
          a = 32'(random_range(100, 130));
          b = 32'(random_range(80, 135));
        end
      endcase
      low  = a;
      high = b;
    endfunction

    function scan_config random_config(int disable_percent);
      scan_config cfg;
      cfg = new();
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++)
          random_range_pair(cfg.low[c][r], cfg.high[c][r]);
      end
      cfg.range_enable = 16'(random32());
      for (int c = 0; c < 4; c++) begin
        if (cfg.range_enable[4 * c +: 4] == 4'b0000 && chance(80))
          cfg.range_enable[4 * c + random_range(0, 3)] = 1'b1;
      end
      cfg.column_enable = '0;
      for (int c = 0; c < 4; c++)
        cfg.column_enable[c] = !chance(disable_percent);
      if (cfg.column_enable == 4'b0000)
        cfg.column_enable[random_range(0, 3)] = 1'b1;
      cfg.combine_table = 16'(random32()) & 16'hFFFE;
      cfg.row_groups = 16'd1;
      return cfg;
    endfunction

    // Header zone map that passes or fails the column's test as asked
    function void zone_for(scan_config cfg, int column, bit pass,
                                     output logic [31:0] minimum, output logic [31:0] maximum);
      logic [31:0] a;
      logic [31:0] b;
      for (int attempt = 0; attempt < 40; attempt++) begin
        case (random_range(0, 3))
          0: begin
            a = 32'(random_range(0, 400));
            b = a + 32'(random_range(0, 100));
          end
          1: begin
            a = random32() >> random_range(0, 31);
            b = a + (random32() >> random_range(0, 31));
            if (b < a)
              b = 32'hFFFF_FFFF;
          end
          2: begin
            a = 32'd0;
            b = 32'hFFFF_FFFF;
          end
          default: begin
            a = random32();
            b = a;
          end
        endcase
        if (cfg.zone_pass(column, a, b) == pass) begin
          minimum = a;
          maximum = b;
          return;
        end
      end
      // Fall back to the widest zone, which passes whenever any range is enabled
      minimum = 32'd0;
      maximum = 32'hFFFF_FFFF;
    endfunction

  endclass

  // ==========================================================================
  // Page in the buffer manager, from fetch to its last beat
  // ==========================================================================

  class page_delivery;
    logic [39:0] address;
    logic [2:0]  tag;
    scan_page    page;
    int          next;
    longint      ready_edge;
    bit          hold;
    int          pause_index;
    int          pause_cycles;
    longint      present_edge;
    longint      transfer_edge;
    int          width;

    function new(logic [39:0] address_in, logic [2:0] tag_in, scan_page page_in);
      address      = address_in;
      tag          = tag_in;
      page         = page_in;
      next         = 0;
      ready_edge   = 0;
      hold         = 1'b0;
      pause_index  = -1;
      pause_cycles = 0;
      present_edge = 0;
      transfer_edge = 0;
      width        = 0;
    endfunction
  endclass

  // ==========================================================================
  // Query: configuration and headers in order
  // ==========================================================================

  class query_plan;
    scan_config   cfg;
    logic [127:0] headers[$];
    bit           needs_close;

    function new(scan_config cfg_in);
      cfg         = cfg_in;
      needs_close = 1'b0;
    endfunction
  endclass

  // ==========================================================================
  // Query building
  // ==========================================================================

  class query_builder;
    scan_reference   model;
    scan_stimulus    stimulus;
    longint unsigned address_serial;

    function new(scan_reference model_in, scan_stimulus stimulus_in);
      model          = model_in;
      stimulus       = stimulus_in;
      address_serial = 1;
    endfunction

    // Each header gets a page of its own at a unique address
    function logic [39:0] add_header(query_plan plan, int row_group, int column, int width, int pass,
                                     tlast_mode_t mode = TLAST_NORMAL, int extra = 0,
                                     logic reserved = 1'b0, scan_page given = null);
      logic [39:0] address;
      logic [31:0] low_bits;
      logic [31:0] minimum;
      logic [31:0] maximum;
      scan_page    page;
      bit          want;

      low_bits = stimulus.random32();
      address  = {address_serial[27:0], low_bits[11:0]};
      address_serial++;
      page = (given != null) ? given : stimulus.build_page(width, mode, extra);
      model.add_page(address, page);
      want = (pass < 0) ? stimulus.chance(50) : (pass != 0);
      stimulus.zone_for(plan.cfg, column, want, minimum, maximum);
      plan.headers.push_back(make_header(16'(row_group), 2'(column), width, address, minimum, maximum, reserved));
      return address;
    endfunction

    // Row groups with every enabled column in a random order
    function int add_groups(query_plan plan, int groups, int first_row_group, int gap_max,
                            int width_min, int width_max, int pass_percent);
      int row_group;
      int order[$];
      int swap;
      int other;

      row_group = first_row_group;
      for (int g = 0; g < groups; g++) begin
        order.delete();
        for (int c = 0; c < 4; c++) begin
          if (plan.cfg.column_enable[c])
            order.push_back(c);
        end
        for (int i = order.size() - 1; i > 0; i--) begin
          other = stimulus.random_range(0, i);
          swap = order[i];
          order[i] = order[other];
          order[other] = swap;
        end
        foreach (order[i])
          void'(add_header(plan, row_group, order[i], stimulus.random_range(width_min, width_max),
                           stimulus.chance(pass_percent)));
        row_group += 1 + stimulus.random_range(0, gap_max);
      end
      return row_group;
    endfunction

    // Every column enabled with at least one enabled range, so the widest zone passes
    function scan_config all_columns_config();
      scan_config cfg;
      cfg = stimulus.random_config(0);
      cfg.column_enable = 4'hF;
      for (int c = 0; c < 4; c++) begin
        if (cfg.range_enable[4 * c +: 4] == 4'b0000)
          cfg.range_enable[4 * c + stimulus.random_range(0, 3)] = 1'b1;
      end
      return cfg;
    endfunction
  endclass

  // ==========================================================================
  // AHB-Lite transfers of one burst
  // ==========================================================================

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          select;
  } ahb_op_t;

  class ahb_program;
    ahb_op_t ops[$];

    function void add(bit write, logic [11:0] address, logic [31:0] data = 32'd0,
                      logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10, bit select = 1'b1);
      ahb_op_t op;
      op.write   = write;
      op.address = address;
      op.data    = data;
      op.size    = size;
      op.trans   = trans;
      op.select  = select;
      ops.push_back(op);
    endfunction
  endclass

endpackage
